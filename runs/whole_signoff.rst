Whole sign-off runs on runs 10 and 11
=====================================

``signoff run signoff/sfu.toml -j 5 --record`` ran whole on the routed design
of run 10 (commit ``87834fd``), and again on run 11 (commit ``97d8800``,
``-D flow=build/flow11``).

Run 10
------

The run on run 10 was stopped after 68 minutes, once slack had failed, so
that the run on run 11 could start. The checks that had ended:

==========  =======  ==========================================================
check       verdict  notes
==========  =======  ==========================================================
lock        PASS
size        PASS
design      PASS
structure   PASS
bench       PASS     twelve runs
coverage    PASS
placement   PASS
equiv       PASS     final netlist against the synthesized one
lvs         PASS
crossings   FAIL     the BIST select synchronizer's first stage fed a lockup
                     latch; reset/rst_n on its ``tool:`` row
gatesim     FAIL     every run passed, and the stale ``sfu:gatesim`` row
                     failed as nothing was left under it
power       PASS
grid        PASS
rtl         PASS
macros      PASS
drc         PASS     no marker in the rules it judges (M9 width and V0 to M1,
                     which failed on run 8, pass)
mutants     PASS     28 of 30 and 18 of 20 caught; 4, 15, 108 and 109 survive
parasitics  PASS
electrical  FAIL     no buffer at the ``clk`` port, and the stale slew row
corners     PASS
slack       FAIL     setup -12.9 ps at SS on 28 map-manager inputs into
                     ``u_mm_port``
==========  =======  ==========================================================

ir, goals, faults, clocks, routing, sdc, constrained, exceptions and record
had not ended. The three failures and their fixes are in
:doc:`port_reference`.

Run 11
------

The run on run 11 started from an empty output folder with the pending
rows of commit ``97d8800``. These checks had ended when this record was
written:

==========  =======  ==========================================================
check       verdict  notes
==========  =======  ==========================================================
lock        PASS
size        PASS
design      PASS
structure   PASS     3,746 lockup latches and 56 unread input bits listed
bench       PASS     twelve runs
coverage    PASS
placement   PASS
crossings   OPEN     11 of 12; reset/rst_n on its ``tool:`` row, tried again
                     on version 1.6d with the same result; the BIST select
                     synchronizer passes
lvs         PASS     no ASAP7 deck: metal and vias traced to the cells' pins
equiv       PASS     final netlist against the synthesized one, scan_en = 0
power       PASS
gatesim     PASS     24 of 24: every run on both netlists from every start
grid        PASS
rtl         PASS     732 of 98,666 compare points rest on 20,000 random
                     cycles (the blend's confidence products)
parasitics  PASS
electrical  PASS     25 of 25, port buffers included
slack       PASS     setup +8.6 ps and hold +7.3 ps, every mode and corner
corners     PASS
drc         PASS     on 182 of the die's 910 windows, as sign-off samples them
mutants     PASS     28 of 30 and 18 of 20 with the bench of that commit
==========  =======  ==========================================================

After 2 h 15 min ir, goals, faults, clocks, routing, sdc, constrained,
exceptions, levels and record had not ended. Two single-thread timing audits
(func and shift at SS) had run for over an hour and held the rest, so the run
has no verdict and ``runs/signoff.csv`` is not written. The CI run on the
same layout passes sdc, constrained and exceptions on the placed design in
every mode, and grid, macros and slack on the routed design.

The bench of commit ``e3a3bae`` came after this run. With it, sign-off's
bench, coverage, gatesim and mutant checks on run 11 (``--only``) pass:
coverage 99.79% of lines and 99.30% of branches, 30 of 30 and 19 of 20
mutants caught, and every gate-level run on both netlists from every start.

Drop analysis
-------------

Since the whole run had not reached it, the drop analysis ran alone on run 11
(``--only ir``, commit ``45f96d0``). VSS passed. VDD stopped::

    error drop/VDD: power.sources: ['M9', 23.971, 23.33] lies on no wire of VDD

The power-grid stage lays the M9 pattern in two stripe calls, one pair each,
for VDD, VSS, VDD, VSS under every bump column. The grid keeps only three
straps per column (x = 16.371, 20.171 and 27.771 um in the first): the second
call's VDD strap, 2 um from the first call's VSS strap, is dropped. The feed
points are written from the intended pattern, so six VDD points of every VDD
pad lie on nothing. Neither the CI run nor the own checks run the drop
analysis, and the whole runs since run 9 had not reached it. The row stands
in ``signoff/pending``; the fix (feed points from the grid's own shapes, and
the strap restored or the pattern changed) is not yet made.
