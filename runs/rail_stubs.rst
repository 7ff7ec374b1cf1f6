Tree cells off the rail stubs, and input budgets priced later in the ECO
========================================================================

Run 15 (commit ``4fd59a6``) takes run 14's placement through the clock tree
stage again with one change there and one in the ECO. Figures are at eight
threads, as the flow runs in CI.

Causes
------

Drop. On run 14 sign-off's drop analysis read 2.45% on VSS against 2.4%
and 2.34% on VDD. Its per-pin voltages (``ir/VSS.voltage.csv`` of S14) put
the worst pins of both nets on cells of the clock tree:

==========================  ==================  ========  =======
pin                         place (um)          net       drop
==========================  ==================  ========  =======
clkdelay_2041               (323.0, 256.5)      VSS       17.2 mV
clktrunk_1934               (274.7, 193.9)      VSS       16.9 mV
clktrunk_1917               (267.6, 191.2)      VSS       16.7 mV
clkdelay_2025               (267.5, 253.5)      VDD       16.4 mV
next worst pin, any cell    (133.8, 241.4)      VSS       14.1 mV
==========================  ==================  ========  =======

Each stands in a 14 um channel between two banks, on a rail stub: rows end
at a macro's halo, the M5 straps over a halo meet no row, so between a
row's last strap of a net and the halo the rail is fed from one side only.
In the row of clkdelay_2041 the VSS rail read 12.8 mV at the last strap
(x = 320.2) and 17.2 mV over the 4 um stub beyond it, while the rows above
and below, which carry no tree cell there, read 9 to 11 mV. In the channel
between banks 4 and 5 the row holds a single VSS strap (x = 271.6), so that
rail is a stub on both sides of it. Run 14's 6.5 um clearance from the halo
could not hold in these channels, and the tree's delay chains and quarter
buffers, the cells with the largest currents, landed on the stubs.

Setup. On run 14 sign-off failed two window inputs by 2.1 ps where the
flow read +8.5 ps (:doc:`node_spacing`): sign-off's extraction puts the
clock's mean arrival, which the input budgets count from, about 10 ps later
than the flow's.

Change
------

* ``flow/cts.tcl``: after each legalization in the tree stage, a tree cell
  that stands on a stub of either net moves along its row to the nearest
  place between two straps of both nets, or at the strap of a net that has
  only one in the row; then the stage legalizes again. The first pass moved
  292 of 3,429 tree cells, the later ones 55 to 125.
* ``flow/eco.tcl``: in the func and capture rounds the repair prices every
  input delay against the core clock 15 ps later than the constraints give
  it (838 inputs). The constraints are written out and their input delays
  read back with the guard added, so the budgets stay in the constraint
  files alone, and the reports after each round read them unchanged.

Results
-------

Own checks and the flow's reports, routed (R15)::

   PASS insertion slow         379.9 ps from clk at u_winbuf.port_fields[398]$_DFFE_PP_/CLK, limit 380 ps
   PASS skew slow              57.7 ps over 33142 sinks (26 macro pins), limit 60 ps
   PASS insertion fast         271.1 ps from clk at u_winbuf.port_fields[372]$_DFFE_PP_/CLK, limit 380 ps
   PASS skew fast              51.6 ps over 33142 sinks (26 macro pins), limit 60 ps
   PASS slvt share             16.2% of 154028 cells (LVT 22128, RVT 106898, SLVT 25002), limit 25%
   PASS hold buffers           16607 buffers, 1380.2 um2, 5.60% of 24632 um2 of cells, limit under 7%
   PASS utilization            68.5% of the 87718 um2 core (cells 24632, taps 336, macros 35155 um2; fill 22586 um2), limit 70%

==========================  ===============  ===============
figure                      run 14           run 15
==========================  ===============  ===============
insertion, SS / FF          376.5 / 268.6    379.9 / 271.1
skew, SS / FF               55.4 / 47.7      57.7 / 51.6
delay buffers               906              918
cts setup (SS)              +0.6 ps          +1.4 ps
groute setup (SS)           +6.9 ps          +4.6 ps
droute setup (SS)           -4.7 ps          +1.0 ps
eco setup (SS), flow        +6.2 ps          +6.5 ps
eco hold (FF), flow         +8.5 ps          +8.4 ps
shift setup (SS)            +396.4 ps        +397.0 ps
global-route overflow       203 tracks       230 tracks
router violations           0                0
SLVT share                  18.6%            16.2%
hold-buffer area            5.53%            5.60%
utilization, routed         69.1%            68.5%
cells after routing         156,264          154,028
ECO cells, func/capture/    385 / 38 / 22    490 / 93 / 17
shift
==========================  ===============  ===============

The ECO's priced repair alone was first tried on run 14's routed database
(run 14 with only ``flow/eco.tcl`` changed, "run 14e"; ECO from run 14's
detailed route). The flow then read +21.3 ps in every at-speed mode, and
sign-off's slack and electrical checks (``--only slack,electrical``,
``-j 6``, S14e) read::

   PASS  electrical   25 of 25 items passed, 2667 s
   FAIL  slack        84 of 87 items passed, 2674 s
         fail pending/setup/func/SS: nothing fails under the pending row sfu:slack:setup/func/SS: remove the row
         fail pending/setup/capture/SS: nothing fails under the pending row sfu:slack:setup/capture/SS: remove the row
         fail pending/setup/bist/SS: nothing fails under the pending row sfu:slack:setup/bist/SS: remove the row

with setup +17.1 ps at SS in func and bist, +17.2 ps in capture, and hold
+8.4 ps at FF, against -2.1 ps before. The rows went from
``signoff/pending`` with commit ``79f6041``.

Sign-off ran whole on run 15 (W15, commit ``ba4f640``, ``-j 6``,
``--record``; :doc:`whole_signoff`). Its drop analysis reads 1.97% on VDD
(13.8 mV at clktrunk_1828, (176.9, 253.5)) and 2.08% on VSS (14.6 mV at
clktrunk_1806, (318.5, 256.5)), both under 2.4%, against 2.34% and 2.45%
on run 14. Setup at SS is +13.5 ps in func, capture and bist (the flow
read +6.5 ps), hold +8.1 ps at FF, and the clock check passes 32 of 32::

   PASS  slack        84 of 84 items passed, 3182 s
   PASS  clocks       32 of 32 items passed, 9927 s
   PASS  ir           2 of 2 items passed, 10161 s
   SIGNOFF OPEN sfu (not signed off): 27 passed; open: crossings; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drop row left ``signoff/pending`` with commit ``ba4f640``, before
W15 started.

What failed or went unchecked
-----------------------------

* Insertion at SS rose by 3.4 ps to 379.9 ps, 0.1 ps under the limit, and
  skew at SS by 2.3 ps to 57.7 ps. Moving tree cells by up to 5 um along
  their rows lengthens the wires of the padded paths near the root, which
  set the insertion; the delay rounds' 15 ps of margin was not changed.
  CI on a clean clone rebuilt the same 379.9 ps. There is no margin left on
  this limit.
* A cell that moves off a stub is legalized again and can land back on it
  where the row is full; the moves were counted, not the cells left on
  stubs afterwards.
* Channels whose rows hold no strap of a net are left as they were.
