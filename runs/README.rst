Runs
====

Each row is one run of the flow that decided something. Timing is at the slow
corner with scan flops, clock gates, 5% OCV derates and the locked
uncertainties, as ``flow/report_modes.tcl`` reports it (func, capture and bist
time the same core clock and agree): with ideal clocks for placed runs, with
the built tree and extracted parasitics for routed ones, whose hold is the
worst over every mode at both corners. Overflow is the placer's final density
overflow for placed runs and the global router's track overflow for routed
ones; DRC is the router's count after fill. Area is the synthesized cell area
without the 35,155 um2 of macros.

=====  ============  =====  ==========  ========  =========  ============  ======  ========  ==============  ===============
run    commit        LANES  stage       cells     WNS (ps)   TNS (ns)      hold    overflow  DRC             area (um2)
=====  ============  =====  ==========  ========  =========  ============  ======  ========  ==============  ===============
1      before        4      synthesis   229,114   -294 est.  --            --      --        --              67,134
       ``8ac3957``
2      ``8ac3957``   1-3    synthesis   104,587   --         --            --      --        --              49,492 / 53,758
       to                                133,060                                                             / 58,216
       ``4c1b2e3``                       164,468
3      ``57fabd1``   4      placement   197,038   -291.4     -508.4        +19.8   0.099     not routed      62,864
4      ``0034199``   2      placement   132,862   -649.5     -385.5        +18.7   0.098     not routed      53,814
5      ``7638034``   2      placement   109,285   -247.3     -245.7        -5.2    0.099     not routed      51,745
6      ``4488b30``   2      ECO         107,350   -54.3      -3.58         -2.2    424       0               51,410
7      ``885c1d3``   2      ECO         107,845   -27.8      -1.79         +6.0    265       0               51,500
8      ``90f6e53``   2      ECO         107,845   +4.9       0             +3.4    222       0               51,500
9      ``0db100a``   2      ECO         107,845   +7.4       0             +7.6    252       0               51,500
10     ``2283771``   2      ECO         107,845   +4.8       0             +8.0    236       0               51,500
11     ``cb82e35``   2      ECO         107,845   +6.3       0             +7.5    241       0               51,500
12     ``ad3669c``   2      ECO         107,845   +5.3       0             +7.4    252       0               51,500
13     ``25eee8c``   2      ECO         107,845   +2.0       0             +8.0    249       0               51,500
14     ``a9944e1``   2      ECO         107,845   +6.2       0             +8.5    203       0               51,500
15     ``4fd59a6``   2      ECO         107,845   +6.5       0             +8.4    230       0               51,500
16     ``cc271ab``   2      ECO         109,704   +17.7      0             +7.8    142       0               51,681
17     ``63b9ca5``   2      ECO         107,023   +18.5      0             +8.1    234       0               51,427
20     ``9b4da4b``   2      ECO         107,023   +16.6      0             +8.0    241       0               51,427
=====  ============  =====  ==========  ========  =========  ============  ======  ========  ==============  ===============

Run 20 is the design of record. Run 10 changed only the clock tree stage
from run 9; it was first made on a branch (commit ``2114d6a``) and rebuilt
from an empty build folder at commit ``2283771``, with the same figures.
Run 11 times the port budgets as sign-off does, keeps a buffer at the clock
port and keeps the BIST select synchronizer's stages together in its chain.
Run 12 keeps every M9 strap under the bumps, so that sign-off's drop
analysis can run, and carries the whole sign-off run. Run 13 builds the tree
of ``clk`` with the flow's own script from run 12's placement.
Run 14 keeps the tree's nodes clear of the one-sided rails beside macros
and adds a capture round to the ECO (:doc:`node_spacing`).
Run 15 moves the tree's cells off the one-sided rail stubs beside macros and
has the ECO price the input budgets 15 ps later (:doc:`rail_stubs`).
Run 16 aims synthesis at the clock and meets the placed bar (+1.6 ps), but
its tree misses insertion (396.4 ps) and skew (64.7 ps) at SS, so it was not
taken up (:doc:`synthesis_aim`; its row is the last of three tries, with
the clock controller moved beside the clock pins, at placed -10.9 ps).
Run 17 lays out the RTL after the BIST entry and status repair (commit
``e2581f2``), with the clock controller moved beside the clock pins after
global placement. It meets the placed bar (+2.5 ps) and misses the tree's
limits at SS (384.7 ps insertion, 60.8 ps skew); four tree trials on the same
netlist did no better (:doc:`bist_repair`).
Run 20 puts placement blockages over the intake channel within 48 um of
the southwest corner (154 registers in the zone), leaves out the root
buffer and pads early leaves after the scan stitch, taking out a pad that
sets a later sink. It meets the tree's limits at both corners (374.3 ps and
54.0 ps at SS); its placed WNS is -63.9 ps, on a lane path in the band
(:doc:`southwest_zone`, with trials A to H; runs 18 and 19 are tree trials
in :doc:`bist_repair`).

A placement trial on the same netlist (commit ``f6b4fb5`` with one setting
of the layout tool's own added to ``tools/layout_settings.tcl``, which lets
timing-driven placement also swap pins and rebuild cones of logic;
placement stage only, not committed) read -46.6 ps at SS in func, capture and bist
(TNS -185.1 ps, 46 endpoints), against -44.7 ps without it. It was not
taken up.

Records: :doc:`first_synthesis`, :doc:`lanes_setting`, :doc:`first_placement`,
:doc:`clock_gating`, :doc:`first_route`, :doc:`first_signoff`,
:doc:`tree_and_repair`, :doc:`rule_markers`, :doc:`clock_gate_copies`,
:doc:`port_reference`, :doc:`tree_trials`, :doc:`whole_signoff`,
:doc:`power_grid_straps`, :doc:`clock_trunk`, :doc:`node_spacing`,
:doc:`rail_stubs`, :doc:`synthesis_aim`, :doc:`bist_repair`,
:doc:`southwest_zone`.

Equivalence
-----------

The first tries ran on the flow's flat synthesized netlist at LANES = 2. At
commit ``57e74b8`` the checker ended after 540 s without an answer (exit 2),
with no relation for 518 registers until the reset was named. At commit
``bd964ca``, with ``rst_n`` and ``trst_n`` named, it ran out of its 1,800 s
budget. With clock gating (commit ``7638034``) four more tries on the flat
netlist ended the same way: free registers with the clock-gate hints ran out
of 900 s with 128,012 compare points open, paired registers failed to pair
beside the gates' latches (twice), and a try with the RTL's x as don't-care ran
out of 1,203 s.

A second synthesis keeps the 19 units of the top as modules, and the check
runs one job for each unit and parameter set and one for the top with the
units as boxes (``make equivalence``, commit ``d3872ce``). On commit
``84c8718`` all 21 jobs were proved in 2 min 27 s, and a copy of the netlist
with one gate of the clear unit changed failed that unit's job. On the frozen
RTL (commit ``108b086``) both lane jobs ended undecided after their 595 s
budget (exit 2).

The lane's four parts are now kept as units too (commit ``7edcef4``). The lane
job sees them as boxes, and each part, and each parameter set of the queue,
has a job of its own. The points that stayed open were in the blend, not in
the match test. With the lane synthesized with all four parts flattened again,
both lane jobs stayed undecided after 300 s, with 178 compare points open
in the blend's partial product ``u_blend.delta_low_high`` (bits 11 to 18) and
in the append data. Synthesis drops the low ten bits of
``u_blend.delta_low_low``, because no carry leaves them in the rounding sum,
so the checker has no register to pair them with. With a single part
flattened into the lane and the other three boxed, the lane was proved in 4 s
(match test flattened) and in 13 s (blend flattened). The blend alone is
proved in 10 s in the netlist below (8,556 cells). In a trial synthesis that
kept only the blend, divider and queues it came out with 8,482 cells and took
81 s.

==============================  ======  ======  =========  ===========
units netlist                   jobs    proved  undecided  wall time
==============================  ======  ======  =========  ===========
19 units (``108b086``)          21      19      2 lanes    over 20 min
19 units and the lane's parts   26      26      none       1 min 34 s
==============================  ======  ======  =========  ===========

Times are at 3 threads, and the 1 min 34 s include the synthesis (10 s). The
slowest jobs were the blend (10 s), the depth gate and the window buffer (8 s
each). A job may now take 300 s and the whole check 780 s, so it stays within
15 minutes in CI.

Two copies of the netlist with one gate changed were checked. In the match
test, a NAND2 in the compressor rows before ``compare_sum[5]`` was made a NOR2,
and the test's job failed after 93 s (exit 1). In the blend, an AO21 in the
carries of ``delta_low_high`` was made an OA21, and the blend's job failed
after 5 s. Both times the checker named the changed gate, and every other job
passed.

The flow's own flat netlist stayed unproved for a long time. With the stages
of its synthesis as hints, the checker used up its 1,800 s budget in the
search for a relation between the registers, with 2,110 registers left
without partner (exit 2 after 1,436 s on the netlist of run 11), and a
3,600 s budget ended the same way after 2,502 s. A check against the units
netlist ended undecided after 803 s, and pairing the registers by name left
60,488 registers unpaired.

Flat netlist
~~~~~~~~~~~~

The 2,110 registers were never the fault. They are 566 register bits of the
RTL that synthesis removed (546 that nothing reads, such as bits of the
intake's ``entry_data`` and the window buffer's ``read_data``, and the low ten
bits of each blend's ``delta_low_low``), and the latches of the 1,544 clock
gates that synthesis put in. The equivalence checker lets both go in this
mode. What failed was its proof step by step through the synthesis stages,
which was refuted at the registers behind the instantiated clock gates of the
lanes, the BIST controller, the sweeper and the window buffer. Those gates
take ``core_clk``, which leaves the clock controller through the OR of its
shift and functional branches, and the checker takes a clock gate for an
enable only where its clock comes from a clock input. A model of 40
registers with the controller, one instantiated gate and eight-bit enables
behind it failed the same way, and passed the stages when either the
controller or the gate was left out. Without the stages the checker falls
back to a search over all 60,000 registers of both designs, which no budget
finished.

The flat check now cuts the root OR (``u_occ.u_root_or``) out of the
reference, the netlist copy and each stage, so that ``core_clk`` is an input
of both designs, and proves the cone of that gate in the netlist against the
clock controller in a job of its own. The reset rounds tick every clock, so
that a difference can be traced from a known state. ``make equivalence-flat``
runs it, and ``make ci`` too. The netlist that the layout takes stays as
synthesis wrote it (the same sha256 before and after the check).

=====================================  =======  ==============  ========
flat netlist                           exit     verdict         time
=====================================  =======  ==============  ========
run 11's, stages as hints (before)     2        undecided       1,436 s
run 16's (109,704 cells), root job     0        equivalent      1 s
run 16's, whole job, root cut          0        equivalent      42 s
run 15's (107,845 cells), root job     0        equivalent      0 s
run 15's, whole job, root cut          0        equivalent      43 s
=====================================  =======  ==============  ========

Times are at 4 threads, and the whole job stayed under 4 GB. Run 15's
netlist, which the design of record lays out, was checked with the stages of
its own synthesis.

Four copies of run 16's netlist and one of run 15's with one gate changed
were checked, each with the stages as hints (run 15's through ``make
equivalence EQUIV_NETLIST=... EQUIV_HINTS=build/flow12/synth/stages`` with
``EQUIV_WHOLE_BUDGET=600``). In each of run 16's copies the changed gate
broke the step from the last stage to the netlist; three of the five ended
in exit 1.

==================================================  ====  ==============  =====
changed gate                                        exit  verdict         time
==================================================  ====  ==============  =====
AO32 into the TAP's ``tdo`` flop, made an AOI32     1     not equivalent  286 s
INV at the ``mm_rsp_status[0]`` port, made a BUF    1     not equivalent  288 s
AO32 into ``u_mm_port.rsp_index[2]``, an AOI32      2     undecided       600 s
AO21 in the ``delta_high_high`` carries, an OA21    2     undecided       900 s
run 15's INV at ``mm_rsp_status[0]``, made a BUF    1     not equivalent  263 s
==================================================  ====  ==============  =====

A difference ends in exit 1 only where a short run from the reset carries it
to a port. The two undecided copies ran out of their whole budget, and the
port inverter was checked at a budget of 300 s. Before the reset rounds
ticked every clock, the port inverter, the response index and the blend gate
all ended undecided. So an undecided flat check must be taken as a failure.

The final layout database of run 15 (with scan flops, the clock tree and
repair buffers) was also checked directly against the RTL, without stages.
The clock root job passed in 3 s, and the whole job ended undecided (exit 2)
after 1,523 s of its 1,800 s, with 26,713 registers without partner, in
3.6 GB. The layout's netlist is tied to the RTL through the synthesized one
instead: sign-off's equiv check proves the final netlist equal to the
synthesized netlist (W15), and the flat check proves that netlist equal to
the RTL.
