Whole sign-off runs
===================

``signoff run signoff/sfu.toml --record`` ran whole on the routed design of
run 20 (commit ``e0f52aa``, ``-j 6``), of run 17 (commit ``56c7418``,
``-j 6``), of run 15 (commit ``ba4f640``,
``-j 6``) and of run 12 (commit ``7ecde4a``, ``-j 8``), and ended each
time. A first run on run 15 at commit ``4fd59a6`` was stopped after 1 h 7
min, once its slack check had failed only on the setup rows that
``signoff/pending`` still held when it started. Earlier runs on run 10
(commit ``87834fd``) and run 11 (commit ``97d8800``), both at ``-j 5``,
were stopped before they ended.

Run 20
------

The run on run 20 (commit ``e0f52aa``, whose layout code is that of
``9b4da4b``; ``-j 6``, ``--record``) took 3 h 18 min, beside the CI run on the
same commit for its first 85 minutes, and ended with::

    SIGNOFF OPEN sfu (not signed off): 27 passed; open: crossings; not applicable: frozen, antenna, rebuilt, levels, faults, record

===========  =======  ==========================================================
check        verdict  notes
===========  =======  ==========================================================
lock         PASS
size         PASS     106,998 synthesized cells
design       PASS
structure    PASS     3,982 latches and 56 unread input bits listed
bench        PASS     twelve runs
coverage     PASS     99.79% of lines, 99.30% of branches
placement    PASS
grid         PASS
equiv        PASS     final netlist against the synthesized one
gatesim      PASS     24 of 24
crossings    OPEN     12 of 13; reset/rst_n on its ``tool:`` row (94 points,
                      the BIST controller's clock-gate enables first)
rtl          PASS     737 of 101,097 compare points rest on random cycles
lvs          PASS
macros       PASS
drc          PASS     on 182 of the die's 910 windows
mutants      PASS     30 of 30, and 19 of 20 control mutants (109 survives)
power        PASS     161.4 mW
parasitics   PASS
electrical   PASS     25 of 25
slack        PASS     84 of 84; setup +21.2 ps (func, capture and bist, SS),
                      hold +7.8 ps (FF), shift setup +311.0 ps
corners      PASS
ir           PASS     VDD 2.34% (16.4 mV), VSS 1.94%, against 2.4%
clocks       PASS     32 of 32
sdc          PASS
constrained  PASS
exceptions   PASS
routing      PASS     every net routed, no open or short
goals        PASS
===========  =======  ==========================================================

The drop on VDD is highest at two trunk buffers of the tree
(``clktrunk_1815`` and ``clktrunk_1830``) in the top row of the core at
x 177 um, where the tree's first quarter buffers stand; the margin is
0.06% of the supply. The crossings item is the ``tool:`` row tried again
on version 1.6d. The run wrote its figures to ``runs/signoff.csv`` in
place of run 17's.

Run 17
------

The run on run 17 (commit ``56c7418``, whose layout code is that of
``63b9ca5``; ``-j 6``, ``--record``) took 3 h 58 min, beside the CI run on the
same commit for its first 85 minutes, and ended with::

    SIGNOFF FAIL sfu (not signed off): 26 passed; failed: ir; open: crossings; not applicable: frozen, antenna, rebuilt, levels, faults, record

===========  =======  ==========================================================
check        verdict  notes
===========  =======  ==========================================================
lock         PASS
size         PASS     107,023 synthesized cells
design       PASS
structure    PASS     3,844 latches and 56 unread input bits listed
bench        PASS     twelve runs, with the BIST entry and status cases
coverage     PASS     99.79% of lines, 99.30% of branches (figures of the CI
                      run on the same RTL and bench)
placement    PASS
grid         PASS
equiv        PASS     final netlist against the synthesized one
gatesim      PASS     24 of 24
crossings    OPEN     12 of 13; reset/rst_n on its ``tool:`` row (96 points)
rtl          PASS     729 of 100,706 compare points rest on random cycles
lvs          PASS
macros       PASS
drc          PASS     on 182 of the die's 910 windows
mutants      PASS     30 of 30, and 19 of 20 control mutants (109 survives)
power        PASS     158.3 mW
parasitics   PASS
electrical   PASS     25 of 25
slack        PASS     84 of 84; setup +18.4 ps (capture, SS), hold +7.7 ps
                      (FF), shift setup +306.0 ps
corners      PASS
ir           FAIL     VSS 2.4204% (16.9 mV) against 2.4% at rebuffer25208
                      (276.6, 188.5); VDD 2.13%
clocks       PASS     32 of 32
sdc          PASS
constrained  PASS
exceptions   PASS
routing      PASS     every net routed, no open or short
goals        PASS
===========  =======  ==========================================================

The drop on VSS is highest at the east end of one row of the band, beside
a macro's halo, where a trunk buffer and a delay buffer of the tree stand
among hold and repair buffers; sixteen cells there are over the limit by
at most 0.14 mV. The row ``sfu:ir:drop/VSS`` was added to
``signoff/pending`` while the run was still in its timing audits, after
the ir check had failed. Run 15 read 2.08% on VSS. The crossings item is
the ``tool:`` row tried again on version 1.6d. The run wrote its figures to
``runs/signoff.csv`` in place of run 15's.

Run 15
------

The run on run 15 (commit ``ba4f640``, whose code is that of ``4fd59a6``;
``-j 6``, ``--record``) took 3 h 4 min and ended with::

    SIGNOFF OPEN sfu (not signed off): 27 passed; open: crossings; not applicable: frozen, antenna, rebuilt, levels, faults, record

===========  =======  ==========================================================
check        verdict  notes
===========  =======  ==========================================================
lock         PASS
size         PASS     107,820 synthesized cells
design       PASS
structure    PASS     4,012 latches and 56 unread input bits listed
bench        PASS     twelve runs; 499 pixels per 1,000 cycles at two lanes,
                      BIST 5,236 cycles
coverage     PASS     99.787% of lines, 99.303% of branches
mutants      PASS     100% of the mutants, 95% of the control mutants (109
                      survives)
gatesim      PASS     24 of 24
placement    PASS     154,028 cells, 68.5% utilization
crossings    OPEN     11 of 12; reset/rst_n on its ``tool:`` row
equiv        PASS     final netlist against the synthesized one
rtl          PASS     733 of 101,164 compare points rest on random cycles
grid         PASS
lvs          PASS
power        PASS     159.2 mW (macros 66.3 mW, clock 44.9 mW)
drc          PASS     on 182 of the die's 910 windows
macros       PASS
ir           PASS     VDD 1.97%, VSS 2.08% (:doc:`rail_stubs`)
parasitics   PASS
electrical   PASS     25 of 25
slack        PASS     setup +13.5 ps (func, capture and bist, SS), hold +8.1 ps
                      (FF), shift setup +401.7 ps
corners      PASS
clocks       PASS     32 of 32
sdc          PASS
constrained  PASS
exceptions   PASS
routing      PASS
goals        PASS
===========  =======  ==========================================================

The run wrote its figures to ``runs/signoff.csv`` in place of run 12's.

Run 12
------

The run took 3 h 28 min and ended with::

    SIGNOFF FAIL sfu (not signed off): 26 passed; failed: clocks; open: crossings; not applicable: frozen, antenna, rebuilt, levels, faults, record

===========  =======  ==========================================================
check        verdict  notes
===========  =======  ==========================================================
lock         PASS
size         PASS
design       PASS
structure    PASS     3,746 lockup latches and 56 unread input bits listed
bench        PASS     twelve runs; 499 pixels per 1,000 cycles at two lanes,
                      BIST 5,236 cycles
coverage     PASS     99.79% of lines, 99.30% of branches
mutants      PASS     30 of 30, and 19 of 20 control mutants (109 survives)
gatesim      PASS     24 of 24
placement    PASS
crossings    OPEN     11 of 12; reset/rst_n on its ``tool:`` row
grid         PASS
lvs          PASS
equiv        PASS     final netlist against the synthesized one
rtl          PASS     732 of 98,666 compare points rest on random cycles
power        PASS     142.3 mW
drc          PASS     on 182 of the die's 910 windows
macros       PASS
ir           PASS     VDD 1.79%, VSS 1.72% (:doc:`power_grid_straps`)
parasitics   PASS
electrical   PASS     25 of 25
slack        PASS     setup +1.0 ps (capture, SS), hold +7.2 ps (FF)
corners      PASS
clocks       FAIL     28 of 32: "clk: drives 4 registers with no tree
                      between" in every mode; port skew and clock slew pass
sdc          PASS
constrained  PASS
exceptions   PASS     23 exceptions
routing      PASS
goals        PASS     249.5 pixels per 1,000 cycles per lane against 245
===========  =======  ==========================================================

The four registers are the clock controller's capture synchronizer and
pulse counter, which the tree stage kept on the port's own net beside the
controller's gate. Run 13 moves them behind the port's buffer
(commit ``25eee8c``); sign-off's clock check on run 13 is below. The four
timing audits (one a mode, at SS, single-threaded) took about an hour each
and ran two at a time, so sdc, constrained and exceptions ended after
3 h 14 min. The run wrote its figures to ``runs/signoff.csv``; record had no
earlier figures to compare.

Run 13 (checks again, ``--only``)
---------------------------------

Sign-off's layout, timing, electrical, gate-level and drop checks ran again
on run 13 (``--only``, ``-j 5``, with the tree stage of commit ``25eee8c``).
Bench, coverage, mutants, rtl, sdc, constrained, exceptions and goals were
left out, since the tree changes none of them.

===========  =======  ==========================================================
check        verdict  notes
===========  =======  ==========================================================
structure    PASS
placement    PASS
lvs          PASS
crossings    OPEN     11 of 12; reset/rst_n on its ``tool:`` row
equiv        PASS
gatesim      PASS     24 of 24
grid         PASS
power        PASS
macros       PASS
drc          PASS     on the windows it samples
parasitics   PASS
electrical   PASS     25 of 25
corners      PASS
slack        FAIL     83 of 84: setup -0.19 ps in capture at SS, win_tdata[510]
                      to u_winbuf.port_fields[462]; hold +7.9 ps at FF
ir           FAIL     VDD 3.01% (21.1 mV), VSS 3.32% (23.2 mV) at
                      clkdelay_2003 (267.5, 192.0), against 2.4%
clocks       --       not ended: it waits for the four timing audits
routing      --       not ended
===========  =======  ==========================================================

The drop has moved to the root of the new tree, where 910 BUFx12f delay
buffers stand in chains close together and switch every cycle. The slack
miss is an input budget: the port budgets follow the arrival at their
reference register, and the new tree changed it. Both items stand in
``signoff/pending``. In the final netlist of run 13 the clock port drives
the port's buffer alone, which is what the failing clock item of run 12
asked for; sign-off has not yet judged it.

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
