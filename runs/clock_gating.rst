Clock gating in synthesis
=========================

At LANES = 2 the synthesized netlist held 30,151 registers and 132,862
cells. ASAP7 has no flip-flop with an enable pin, so every register with an
enable took a hold multiplexer, mostly AO32x1 (18,725) and AO221x1 (5,126).
Synthesis now turns enables shared by eight bits or more into integrated
clock gates (ICGx2), commit ``a635395``. Synthesis ties their test pins low,
and the clock-gate stage of the layout connects each of them to ``scan_en``
(commit ``7638034``), so their registers shift, and capture uses the
functional enables. The clock controller's own gate keeps its test pin tied
low.

============================  ==============  ==============
figure                        before          after
============================  ==============  ==============
synthesized cells             132,862         109,285
registers                     30,151          30,151
clock gates                   7 (RTL)         7 + 1,657
cell area (um2)               53,814          51,745
placed WNS func (ps)          -649.5          -247.3
placed TNS func (ns)          -385.5          -245.7
failing endpoints             3,280           3,719
placed hold (ps)              +18.7           -5.2
shift WNS (ps)                +347.7          +386.1
============================  ==============  ==============

The window buffer's read select, at -649.5 ps before, fell to -112 ps: its
512 loads were hold multiplexers behind the read-data enable, and the gates
took them over. The worst paths are now the map-manager request inputs into
``u_mm_port`` (-247 ps), the lane blend's arithmetic (-214 to -164 ps) and the
configuration fan-out from ``u_intake.cfg`` into the lanes (-198 ps).
Placement still runs without setup repair, and hold is not repaired before
the clock tree.

The first try connected every tied test pin, the clock controller's included;
shift timing then failed by 5 ns because ``clk`` reached the core in shift.
The stage now touches only the gates that synthesis inferred.

The scan stitch puts a lockup latch at each change of clock-gate domain along
a chain: 1,641 latches in 16 chains of 1,866 and 1,867 flops. The placed
design holds 129,435 cells and 11,525 taps.
