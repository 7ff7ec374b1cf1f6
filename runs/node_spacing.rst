Tree nodes beside macros, and the capture ECO round
===================================================

Run 14 (commit ``a9944e1``) takes run 13's placement, which is run 12's,
through the clock tree stage again with two changes, and adds a capture
round to the ECO. Figures are at eight threads, as the flow runs in CI.

Cause
-----

Sign-off's static drop analysis on run 13 read 3.01% on VDD and 3.32% on VSS
against 2.4%. The per-pin voltages of that run (``ir/VDD.voltage.csv``)
put only 17 pins over the limit, in two spots, at (267.5, 192.0) and
(267.5, 255.2). Both stand 1 um past the halo of a surfel bank's east edge
(bank 4 ends at x = 264.9), where the tree's placement had moved a node:
four BUFx16f quarter buffers and a chain of BUFx12f delay buffers, 0.31 mW
within 12 x 6 um. The next worst spots of both nets (2.0 to 2.3%) were tree
nodes beside macros too: at the west edge of bank 0 and the east edge of
the window-buffer macros.

The core grid's M5 straps stand 5.4 um apart for each net and cross the
macros, but the strap over a halo meets no row. The rails of a row that
starts at a halo's edge are then fed from one side only, up to one pitch
in, and the nodes sat at the end of such a stub. A rail 0.27 um away that
reaches a strap on both sides read 10 mV less.

Setup on run 13 missed by 0.19 ps in capture mode on a window input that the
flow read at +2.0 ps; the ECO repaired setup in func mode only.

Change
------

* ``flow/cts.tcl``: a spot of the tree that falls in a macro or its halo
  moves to 6.5 um past the halo instead of 1 um, so that at least one strap
  of each net lies between it and the macro.
* ``flow/cts.tcl``: a node's four quarter buffers stand 1.5 um apart towards
  their quarters instead of on one spot; their delay chains follow them.
* ``flow/eco.tcl`` and the Makefile: the ECO repairs setup to 5 ps instead
  of 0, and has a round in capture mode between the func and shift rounds.

Results
-------

Own checks and the flow's reports, routed (R14)::

   PASS insertion slow         376.5 ps from clk at scan_lockup_1312/CLK, limit 380 ps
   PASS skew slow              55.4 ps over 33142 sinks (26 macro pins), limit 60 ps
   PASS insertion fast         268.6 ps from clk at scan_lockup_1312/CLK, limit 380 ps
   PASS skew fast              47.7 ps over 33142 sinks (26 macro pins), limit 60 ps
   PASS hold buffers           16990 buffers, 1387.9 um2, 5.53% of 25101 um2 of cells, limit under 7%
   PASS utilization            69.1% of the 87718 um2 core (cells 25101, taps 336, macros 35155 um2; fill 22117 um2), limit 70%
   PASS slvt share             18.6% of 156264 cells (LVT 18447, RVT 108718, SLVT 29099), limit 25%

==========================  ===============  ===============
figure                      run 13           run 14
==========================  ===============  ===============
insertion, SS / FF          373.7 / 266.6    376.5 / 268.6
skew, SS / FF               50.1 / 47.8      55.4 / 47.7
delay buffers               910              906
cts setup (SS)              +2.6 ps          +0.6 ps
groute setup (SS)           +1.9 ps          +6.9 ps
droute setup (SS)           0.0 ps           -4.7 ps
eco setup (SS), flow        +2.0 ps          +6.2 ps
eco hold (FF), flow         +8.0 ps          +8.5 ps
shift setup (SS)            +282.6 ps        +396.4 ps
global-route overflow       249 tracks       203 tracks
router violations           0                0
SLVT share                  17.3%            18.6%
hold-buffer area            5.56%            5.53%
utilization, routed         68.7%            69.1%
cells after routing         155,321          156,264
==========================  ===============  ===============

The ECO rounds added 385 cells in func, 38 in capture and 22 in shift.

Sign-off on run 14 (``--only slack,ir,electrical,power,clocks``, ``-j 6``,
commit ``a9944e1``; S14)::

   PASS  electrical   25 of 25 items passed, 1984 s
   FAIL  slack        81 of 84 items passed, 1988 s
         fail setup/func/SS: -0.002077 ns (at least 0), win_tdata[21] to u_winbuf.port_fields[482]$_DFFE_PP_/D; 2 of 69810 endpoints miss, by 0.003951 ns in all
         fail setup/bist/SS: -0.002077 ns (at least 0), win_tdata[21] to u_winbuf.port_fields[482]$_DFFE_PP_/D; 2 of 69810 endpoints miss, by 0.003951 ns in all
         fail setup/capture/SS: -0.001671 ns (at least 0), win_tdata[21] to u_winbuf.port_fields[482]$_DFFE_PP_/D; 2 of 69810 endpoints miss, by 0.003139 ns in all

Setup still misses, now by 2.1 ps in every at-speed mode. On the worst
path the flow reads +8.5 ps (its own report on the ECO's database and
parasitics) where sign-off reads -2.1 ps:

==============================  ==========  ==========
part of the path                flow        sign-off
==============================  ==========  ==========
budget's reference arrival      350.5 ps    360.3 ps
data from the port to D         307.3 ps    311.3 ps
capture clock arrival           313.0 ps    318.7 ps
library setup                   34.7 ps     37.2 ps
slack                           +8.5 ps     -2.1 ps
==============================  ==========  ==========

The input's budget starts at the core clock's mean arrival, which sign-off
reads 9.8 ps later on its own extraction, while the capture register's
clock comes only 5.7 ps later. Every input path thus loses about 4 ps
against the flow's view, and the last net of this one, a BUFx2 driving
15 fF, another 4 ps. The ECO's 5 ps of margin does not cover that. The
next step is an ECO round that prices the port budgets about 10 ps later
than the flow's estimate; it was not run.

The same run, later checks::

   PASS  power        3 of 3 items passed, 5892 s
   PASS  clocks       32 of 32 items passed, 9306 s
   FAIL  ir           1 of 3 items passed, 9559 s
         fail pending/drop/VDD: nothing fails under the pending row sfu:ir:drop/VDD: remove the row
         fail drop/VSS: 2.4529 % (at most 2.4), 17.2 mV at clkdelay_2041 (322.974, 256.5)

The drop falls from 3.01% to 2.34% on VDD, which passes, and from 3.32% to
2.45% on VSS, which still misses. The worst VDD pins are again at a node
beside bank 4 (267.5, 253.5). The worst VSS pins, 30 over the limit, are a
delay chain in the top row at x = 323.0, 1.4 um from the row's end beside
bank 7. The channels between banks are 14 um wide, so a spot there cannot
stand 6.5 um past both halos, and a quarter buffer's 1.5 um step can take
it back towards a macro. Spots in a channel at its centre, or straps at the
halos' edges, are the next step; neither was run.

What failed or went unchecked
-----------------------------

* Insertion rose by 2.8 ps to 376.5 ps, 3.5 ps under the limit, and skew at
  SS by 5.3 ps to 55.4 ps, 4.6 ps under it. The nodes beside macros are now
  farther from their sinks, and the estimate's 15 ps of margin for routing
  is the same.
* A denser M5 grid, or straps at the halo's edges, would feed the rails
  beside every macro; they were not tried, since they would rebuild the
  flow from the power grid.
