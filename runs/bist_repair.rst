BIST entry and status repair (run 17)
=====================================

The RTL changed at commit ``e2581f2``, after the freeze, for two faults of
memory BIST, so the block was laid out again. Run 17 is the new design of
record. Timing is at SS with ideal clocks for placed figures and with the
built tree and extracted parasitics for routed ones, as in the runs table.

Faults
------

Pixels taken on the ports just before BIST was selected were lost. The
registered hold closed the ports, but it also stopped the window buffer's
writes and reads and the intake's window reads and configuration beats, and
the quiet condition counted none of what these kept back. The controller
then found the engine quiet with pixels inside, took the macros, and the
exit's engine reset discarded them (for example 467 of 472 pixels appended
over four selects at full rate). The hold now closes the ports alone, and
BIST's ownership of the macros stops the window buffer's accesses. The
window buffer counts as busy while a window in its port buffer can be
written, and the intake while a configuration beat waits or a measurement
beat can be paired with a window in the buffer. A beat whose partner was
never taken does not count, so BIST never waits for it.

BIST_STATUS read done 1 over cleared results for the first two tck edges
after a core reset, because the TAP's synchronized done lagged the
controller's. The synchronized core reset now clears the TAP's two done
stages at once, a core cycle before done and two before the results are
cleared. The crossing configuration lists the new clear.

Tests
-----

The top-level testbench checks both. The ``bist`` run selects BIST with a
window taken three, two and one edges before the readies fall, with a pixel
and a map-manager load taken at the last edges, with a configuration beat
waiting behind 30 appends, with the intake full, four times in full-rate
traffic, and with an unpaired beat inside. The ``faults`` run polls
BIST_STATUS through a core reset placed at nine offsets, with macro 0
stuck at 0. On the RTL before the repair they fail with these lines, among
others::

    BENCH FAIL [bist] cycle 29110, 125337410: window taken 1 edges before the readies fell: 0 of 1 pixels taken before the hold appended when BIST was active
    BENCH FAIL [bist] cycle 45848, 255737410: select 0 in traffic: 167 of 172 pixels taken before the hold appended when BIST was active
    BENCH FAIL [faults] cycle 50060, 272094930: capture 5.45 ns after the reset reached the BIST controller: BIST_STATUS read done 1 active 0 fails (macro 0 address 0), expected done 0 or macro 0 failing at 77

After it all twelve runs pass. The unpaired-beat case passes on both, since
it only guards against a repair that waits for the missing partner. The
sign-off limit of twelve runs is reached, so the new cases run inside the
``bist`` and ``faults`` runs, which now take 3.2 and 4.9 s of CPU time
(0.9 and 2.6 s before), and about 200 and 290 s each on the final netlist.

Layout
------

Synthesis gives 107,023 cells (107,845 before). Run 17a took the flow as
it stood: placement drew the clock controller and the ``clk`` port buffer
70 um west of the pins, the port buffer's output came 25 ps later than on
run 15, and the tree read 395.3 ps. The placement stage now moves the
controller's cells and the buffers of ``clk`` and ``test_clk`` to the pin
before repair and legalization (commit ``63b9ca5``), which gave run 17.
Three more trials started from it:

=================================  =========  =========  =========  ==========  =========
run                                placed     insertion  skew       skew FF     clock
                                   WNS (ps)   SS (ps)    SS (ps)    (ps)        root (um)
=================================  =========  =========  =========  ==========  =========
17a, flow as it stood              -4.6       395.3      58.9       48.9        69.6
17, controller beside the pins     +2.5       384.7      60.8       53.9        21.3
17c, with southwest blockage       -36.8      397.1      60.8       62.2        19.9
17d, 17c with a leaf round         -36.8      397.1      55.1       60.2        19.9
17e, 17 with a leaf round          +2.5       389.9      61.2       51.4        21.3
=================================  =========  =========  =========  ==========  =========

Soft placement blockages in 5 um bands over the intake channel's part of
the southwest zone (17c) cleared the zone of registers, but the registers
they moved north in the channel became the tree's latest sinks, and the
lane paths from the read crossbar to ``sum_low`` lost 39 ps at placement.
A leaf round, a BUFx4f ahead of each leaf cell 10 ps or more earlier than
the latest below its branch cell, narrowed the skew on 17c but on 17 moved a
lockup latch to 389.9 ps. Neither went into the flow.

On run 17 the sinks after 380 ps are window macro 1's clock pin (384.7 ps)
and the word gates below one tap at the west edge of the intake channel
(x 4 to 22 um, y 75 to 96 um), about 480 um of path from the root. Of the
capture clock path of a setup report to that macro (early derate), about
100 ps pass before the first long trunk run (the pin's wire, the port
buffer, the controller's gate and OR and two trunk buffers), and 175 ps in
the four trunk runs down to the tap.

Two more trials changed only the tree stage on run 17's placement. Run 18
leaves out the root buffer, so the controller's OR drives the four quarter
buffers itself: every sink came 13.8 ps earlier (370.9 ps) and the skew
stayed (60.5 ps). The earliest sinks were then registers on leaf buffers
with two to five loads, 10 to 20 ps ahead of the latest sink below their
branch cell. Run 19 adds a leaf round after the scan stitch, so that the
lockup latches' load is counted: each leaf cell 10 ps or more ahead of its
branch's latest gets a BUFx4f ahead of it (180 on run 19).

=================================  =========  =========  ==========  ==========  ==========
run                                insertion  skew       insertion   skew FF     setup,
                                   SS (ps)    SS (ps)    FF (ps)     (ps)        routed (ps)
=================================  =========  =========  ==========  ==========  ==========
17                                 384.7      60.8       273.5       53.9        +18.5
18, no root buffer                 370.9      60.5       263.4       51.3        +18.2
19, no root buffer, leaf round     370.5      56.1       262.2       49.5        +9.9
=================================  =========  =========  ==========  ==========  ==========

Run 19 meets both limits at both corners, with hold at +7.8 ps, 0 router
violations, 156,252 cells, 14.5% SLVT, 6.04% hold-buffer area and 68.8%
utilization. It came after the whole sign-off run on run 17 had started,
and a whole run takes about three hours, so run 17 stays the design of
record for now and the change stands in ``runs/tree19.patch`` (the tree
stage of ``flow/cts.tcl``), not in the flow. Of sign-off, only the ir
check has run on run 19 (``--only ir``, ``-j 4``): VDD 2.18% and VSS 1.97%,
where run 17 read 2.13% and 2.42%.

The change went into the flow with run 20, together with placement
blockages over the southwest zone and a take-out of leaf pads that set a
later sink (:doc:`southwest_zone`). ``runs/tree19.patch`` applies to
``flow/cts.tcl`` at commit ``56c7418``.

Run 17, routed (flow reports and own checks):

====================================  ==============  ==============
figure                                run 15          run 17
====================================  ==============  ==============
cells after routing                   154,028         154,413
setup, func/capture/bist, SS          +6.5 ps         +18.5 ps
hold, every mode, FF                  +8.4 ps         +8.1 ps
global route overflow                 230             234
router violations after fill          0               0
insertion / skew at SS                379.9 / 57.7    384.7 / 60.8
insertion / skew at FF                271.1 / 51.6    273.5 / 53.9
SLVT share                            16.2%           16.0%
hold-buffer area                      5.60%           6.13%
utilization after routing             68.5%           68.7%
====================================  ==============  ==============

Not run: the tree trials 17a, 17c to 17e and 18 went through the ECO and
the own checks only, and run 19 through those and sign-off's ir check.
