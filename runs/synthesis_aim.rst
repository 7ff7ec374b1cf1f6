Synthesis aimed at the clock (run 16, not taken up)
===================================================

Run 16 changes only the synthesis settings (commit ``473aa46``) to close the
placed-timing bar, which runs 11 to 15 missed at -44.7 ps. Placement then
meets it, but the clock tree built on the new placement misses its insertion
and skew limits, so the change was reverted on the main branch (commit
``4d269a3``). The layout changes of 16d to 16g were made on branch
``tree16`` (commits ``cc271ab``, ``a5844eb`` and ``d3654fe``), which was not
kept in the repository; run 17 takes up the controller move and the spot
clamp of 16d (:doc:`bist_repair`). Timing is at SS with ideal clocks for placed figures and
with the built tree and extracted parasitics for routed ones, as in the
runs table.

Cause
-----

The synthesis log of run 15 reports the clock missed by 114 ps by its
layout estimate, at the map-manager outputs (``u_event_port.out_valid`` to
``evt_valid``), and that it therefore aims at what is in reach: its own
estimate of the design is timed at about 900 ps, and the datapaths are
built for that. The port budgets are taken against the layout's mean clock
arrival, so a port path has the clock tree on both of its sides, but the
estimate puts the tree on the launching register alone. The constraints'
5% late derate is not in the estimate either.

Change
------

``tools/synth.tcl`` gives every clock an ideal latency of 300 ps in the
synthesis run only, which the estimate then counts on both sides of a port
path and leaves the tree's extra depth behind clock gates, and adds the 5%
late derate to the estimate. The constraint files are unchanged.

Placement trials
----------------

Each trial ran synthesis and the flow through placement, at 7 threads.

===========================  ==========  =========  =========  ==========================================
synthesis                    cells       WNS (ps)   TNS (ps)   worst path
===========================  ==========  =========  =========  ==========================================
run 15                       107,845     -44.7      -514.4     blend ``delta`` to ``delta_low_low``
latency                      108,766     -101.4     -219.7     allocator ``has_free`` to ``scan_word``
latency, high effort         109,441     -35.4      -339.0     ``mm_check_asked_index`` to map-manager state
latency, derate, high        108,297     -8.2       -26.1      sweeper ``index`` to ``acc_write``
latency, derate              109,704     +1.6       0          none failing
===========================  ==========  =========  =========  ==========================================

With the latency alone, synthesis built the 64-bit lowest-free-word search
of the allocator's refill as a ripple of a dozen AO331 cells, which no repair
can shorten; every other path was within 4.3 ps. The last setting was taken
into run 16.

Run 16
------

At 8 threads the placement read +1.6 ps in func, capture and bist, as in
the trial. The tree did not close:

==================================  ==========  =========  ==========  ==========  ==========
step                                placed WNS  eco WNS    insertion   skew SS     insertion
                                                           SS (ps)     (ps)        FF (ps)
==================================  ==========  =========  ==========  ==========  ==========
run 15 (design of record)           -44.7       +6.5       379.9       57.7        271.1
16a: new netlist                    +1.6        +5.8       443.7       44.6        299.5
16d: controller moved, spots fixed  -10.9       +17.7      396.4       64.7        283.8
==================================  ==========  =========  ==========  ==========  ==========

16a. Timing-driven placement drew the clock controller 160 um west, to the
middle of the north edge, towards the test controls. The clock port's net
then ran 160 um (164 ps slew at the port, 54.5 ps), and the trunk started in
the middle of the edge, so every sink came 60 to 70 ps later. The
architecture places the controller within 10 um of ``clk`` and
``test_clk``, and no step of the flow held it there; on run 15 it had
landed 25.5 um from the pins by chance. Bank 7 fills the northeast corner,
so the nearest rows are in the bank 6/7 pin channel, about 20 um away. The
floorplan check now has a rule for this, which fails on run 15 (25.5 um) and
stands in ``signoff/pending``.

16b to 16d. The placement stage moved the controller's cells beside the
clock pins after global placement (legalized 20.1 um away), at a cost of
12.5 ps at placement on two blend paths. The tree stage then put two
quarter buffers of the trunk's first node 92 um south: the node stood on
the top row, its 1.5 um spread asked for spots above the core, and the step
that clears spots out of macro keep-outs rejects every edge outside the core
and took the far south edge of bank 6. Drawing such spots back into the
core first removed that detour. Insertion and skew still miss:

* The latest sinks, about 500 registers and the window macros' clock pins,
  lie in the west strip beside the window columns and are reached by the
  longest trunk run. On 16d 371 registers stand within 60 um (Manhattan) of
  the southwest corner, where the architecture keeps none (188 on run 15).
* The root takes 83 ps from the pin to the first trunk split (port wire
  11.4 ps, port buffer 20.0, controller gate 15.6, OR 17.8, root buffer
  18.2) against the specification's 40 ps.
* Taps drive eight branch cells over up to 40 um, 41 to 47 ps a stage.

Two tree variants were judged at global route (estimate, SS):

==================================  ===========  ===========  ==========
variant                             latest (ps)  earliest     skew (ps)
==================================  ===========  ===========  ==========
16d                                 420.1        356.9        63.3
root buffer removed                 417.5        346.0        71.5
and BUFx24 taps                     411.4        346.9        64.5
==================================  ===========  ===========  ==========

Routed, 16d came out 23.7 ps earlier than its global-route estimate at the
latest sink, so neither variant would have met 380 ps and 60 ps. Neither
was taken further.

16e (commit ``a5844eb`` on ``tree16``) adds what the floorplan document asks
for and the flow lacked: soft placement blockages in 5 um steps over the
intake channel's part of the zone within 60 um of the southwest corner. The
zone empties, and the tree improves, but the placement moved enough that two
of lane 1's blend paths miss the placed bar:

==========================  ==========  =========  ==========  ==========
run                         placed WNS  eco WNS    insertion   skew SS
                                                   SS (ps)     (ps)
==========================  ==========  =========  ==========  ==========
16d                         -10.9       +17.7      396.4       64.7
16e: corner blockage        -55.7       +19.8      386.6       63.9
16f: and a leaf round       -55.7       +20.0      382.2       52.4
16g: leaf round alone       -10.9       +20.1      399.3       63.5
==========================  ==========  =========  ==========  ==========

On 16e the earliest sink is a lockup latch (322.7 ps) on a leaf buffer that
drives three pins, whose stage takes 14.8 ps against about 25 ps for a leaf
of 16, since the delay rounds pad branch cells and not leaves. 16f (commit
``d3654fe`` on ``tree16``) adds a leaf round after them: a leaf buffer, word
gate or macro buffer whose latest sink comes 10 ps or more before the latest
below its branch cell gets a BUFx4f ahead of it (190 on 16f). Skew falls to
52.4 ps at SS (43.8 ps at FF), and insertion to 382.2 ps, 2.2 ps over the
limit (269.1 ps at FF).

On 16d's placement (16g) the leaf round alone helps neither figure, so the
gain of 16f comes mostly with the corner blockage. The tree nearly closes on
run 16's netlist with both, and the placed bar is what the blockage lost. Not tried: smaller tap groups on the far side,
rows in the northeast corner for the controller, and a placement that keeps
lane 1's blend paths together with the blockage in.

Unchecked: the run 16 layouts had no sign-off run, and the equivalence,
gate-level and IR checks were not run on them.
