Rule markers and scan-enable slew
=================================

The whole sign-off run on run 8 (commit ``c10dd59``, ``-j 4``) was stopped
at the end of its session after 8,490 s, with drc, mutants and most other
checks ended. Besides the items already listed, its drc check failed on two
rules that stock blocks do not break::

    fail rule/M9.W.5: 14 of 'Max. width of M9 : 2000nm' at (276.07, 129.33) in sfu, ...
    fail rule/V0.M1.AUX.3: 5 of 'V0 must exactly be the same width as M1 along the
        direction perpendicular to the M1 length' at (230.34, 145.94) in sfu, ...

and its electrical check on 25 pins over the 0.32 ns slew limit at SS, all
scan-enable pins.

Causes
------

M9 width. The power grid put one 6 um VDD strap and one 6 um VSS strap under
every bump column. The kit allows M9 to be 2 um wide at most, and every one
of the 14 straps carried a marker.

V0 to M1. The five markers sat on V0 cuts inside AO21x1 and OAI21x1 cells.
The router had run short wires on M1 over those cells' M1 pins (for example
net ``_037159_`` at x = 230.337 um, over pin A1 of ``_187756_``), a few
nanometres off the pin's own centre line. The merged M1 is then wider than
the V0 cut under it, which the rule forbids. Stock blocks route signals from
M2 up and have none.

Slew. The 25 pins hung on inverters of the scan-enable tree, such as an
INVx1 driving 13 SE pins and two buffers (0.391 ns at its loads). The
placement stage frees ``scan_en`` from case analysis for its electrical
repair, but the ECO round repaired with ``scan_en`` held at 0, and the
repair leaves nets under case analysis alone. Routing had lengthened those
nets since placement.

Fixes (run 9, commit ``0db100a``)
---------------------------------

* M9: four straps of 1.8 um under each bump column, VDD, VSS, VDD, VSS from
  the west, 2 um apart, all within the 16 um pad. The drop analysis is fed
  at three points on each of the two straps of a pad's own net.
* The router's signal layers are M2 to M7. The cells keep their pins and
  wiring on M1, so signals stay within M1 to M7.
* The ECO round frees ``scan_en`` and ``test_mode`` for its electrical repair
  and holds them again before timing repair.
* The stage stamps write to a temporary file of their own. The CI target
  runs sub-makes side by side, and one of them had found the shared
  temporary stamp gone and stopped CI at the clock tree stage.

Results
-------

The RTL and the synthesized netlist are those of run 8 (the netlist is
identical byte for byte). Slow-corner setup, func, from the flow's reports:

=========  ==========================  ==========================
stage      run 8                       run 9
=========  ==========================  ==========================
place      -53.1 ps / -0.77 ns         -76.3 ps / -2.79 ns
cts        -26.3 ps / -0.35 ns         -0.5 ps / -0.00 ns
groute     -3.0 ps / -0.00 ns          +11.1 ps / 0
droute     +5.6 ps / 0                 +8.6 ps / 0
eco        +4.9 ps / 0                 +7.4 ps / 0
=========  ==========================  ==========================

Without M1 the placement estimate reads worse (-76.3 ps), and after the
tree every stage reads better than run 8. Global routing ends with 252 tracks
over on 252 edges (222 on 221 in run 8), all with free tracks nearby, and the
router leaves no violation. Hold after the ECO is +7.6 ps at FF in every
mode.

Own checks on run 9:

=========================  ==============  ==============
check                      run 8           run 9
=========================  ==============  ==============
insertion, SS / FF         481.1 / 317.0   471.9 / 307.9
skew, SS / FF              55.6 / 45.8     49.9 / 36.4
SLVT share                 17.0%           18.7%
hold-buffer area           4.43%           4.86%
utilization, routed        67.2%           67.6%
cells after routing        146,806         150,263
=========================  ==============  ==============

The gate-level reset, shift, capture and BIST runs pass on run 9's netlist
(BIST done 5,144 core cycles after the select). A clean clone's CI run on
commit ``0db100a`` rebuilt run 9 exactly (the same cell counts and clock
figures).
