Clock tree built by the flow
============================

Run 13 (commit ``25eee8c``) takes run 12's placement through a new clock
tree stage to the ECO. ``flow/cts.tcl`` now builds the tree of ``clk``
itself, and the tree builder only builds the TAP's ``tck``. The trials
behind it ran at four threads on run 11's placement, which is the same as
run 12's; the figures below are from run 13 at eight threads, as the flow
runs in CI.

Cause
-----

Run 12 read 440.6 ps of insertion at SS. Every sink passed 12 or 13 cells
below the controller's gate, because the builder joins its clusters in twos
to fours and balances every branch to the slowest (:doc:`tree_trials`).

Change
------

Every register passes two cells below a tap, and the taps hang on a trunk
of few levels:

* Leaf stage. Word gates (up to 16 register loads) are ICGx4 and get a copy
  for each 25 um tile of their loads. The other registers of the root net
  and of each region gate go in groups of 16 within 20 um under a BUFx6f,
  and each SRAM clock pin gets a BUFx12f of its own.
* Branch stage. Up to eight leaf cells within 40 um hang on a stage buffer
  (root net) or on a copy of their region gate (lanes, window-buffer sides,
  BIST, sweeper), which is ICGx8DC. Run 13 has 679 branch cells.
* Trunk. A BUFx16f beside the controller's OR drives a tree that quarters
  the box of the branch cells three times, down to taps of up to eight
  branch cells. Each quarter gets its own buffer, and a branch longer than
  150 um a repeater. A node stands at the point of its box nearest to the
  node above, so every path runs straight towards its sinks.

The paths near the root are then too fast. Chains of BUFx12f fill their gap
to the latest sink on the placement's estimate, first at the quarters'
buffers and then at the branch cells, 910 in all. The estimate of this stage
prices the trunk on M6 and M7, where the router puts 97% of its wire.

Results
-------

Own checks and the flow's reports, routed, both runs from the same
placement::

   PASS insertion slow         373.7 ps from clk at u_winbuf.g_macro[4].u_wrap.macro_data[9]$_DFF_P_/CLK, limit 380 ps
   PASS skew slow              50.1 ps over 33141 sinks (26 macro pins), limit 60 ps
   PASS insertion fast         266.6 ps from clk at u_winbuf.g_macro[0].u_wrap.macro_data[94]$_DFF_P_/CLK, limit 380 ps
   PASS skew fast              47.8 ps over 33141 sinks (26 macro pins), limit 60 ps

==========================  ===============  ===============
figure                      run 12           run 13
==========================  ===============  ===============
insertion, SS / FF          440.6 / 287.1    373.7 / 266.6
skew, SS / FF               45.1 / 36.1      50.1 / 47.8
cts setup (SS)              -42.4 ps         +2.6 ps
eco setup (SS)              +5.3 ps          +2.0 ps
eco hold (FF)               +7.4 ps          +8.0 ps
shift setup (SS)            +392.3 ps        +282.6 ps
global-route overflow       252 tracks       249 tracks
router violations           0                0
SLVT share                  17.2%            17.3%
hold-buffer area            4.83%            5.56%
utilization, routed         68.0%            68.7%
cells after routing         154,016          155,321
==========================  ===============  ===============

Insertion falls by 67 ps and meets the 380 ps limit with 6.3 ps to spare.
The latest sinks are registers of the window buffer's west side, about
500 um of wire from the root. In the trial run at four threads (385.2 ps)
the path to one of them at (23, 45) read root buffer 82 ps, centre node
196 ps, quarter node 252 ps, tap 301 ps, region gate 336 ps, leaf buffer
360 ps, register 385 ps.

The first build of run 13 (commit ``dbe658c``) read 383.6 ps. It left the
clock controller's four registers on the port's own net, and sign-off's
clock check on run 12 failed them ("clk: drives 4 registers with no tree
between", in every mode). Commit ``25eee8c`` moves them behind the port's
buffer with the controller's gate, and the tree of that build came out
10 ps faster; the cause was not traced.

Sign-off on run 13 (:doc:`whole_signoff`) found two new misses. The
drop analysis reads 3.01% on VDD and 3.32% on VSS, against 2.4%, at the
delay-buffer chains near the root, which switch every cycle in a small area;
run 12 read 1.79% and 1.72%. Setup misses by 0.19 ps on one window input in
capture mode, against a port budget that follows the new arrival at its
reference register. Smaller delay cells, or chains spread along their
branches, should take the drop back; that was not tried.

What failed or went unchecked
-----------------------------

* An H-tree from the centre of the box balanced itself but made every path
  as long as the longest (575 um), and routed at 440.7 ps.
* A rule of double width and spacing on the trunk is not kept: the router
  writes all of it as taper, since the kit's cuts cannot take the wide
  metal. The stage's estimate had priced it wide and read 35 ps too early.
* Branch cells straight on the trunk's last nets, without taps, were slower
  (471 to 498 ps on the estimate).
* BUFx2 as delay buffers left 61 ps of skew at FF on the estimate, since
  they lose more of their delay at FF than the far paths, which are mostly
  wire. BUFx12f keep 0.61 of their SS delay against 0.56.
* Routed, the far paths came about 20 ps earlier than the estimate had them
  and the padded ones did not, so the chains fill the gaps to 15 ps short of
  the latest sink. That margin comes from this placement alone.
* The hold buffers rose from 4.89% to 5.55% of the cell area.

Sign-off's checks on run 13 are in :doc:`whole_signoff`. The whole run
was made on run 12, which differs from run 13 only in the tree stage and
what follows it.
