Clock tree and repair effort
============================

Run 8 (commit ``90f6e53``) routes the frozen RTL again with four changes to
the flow and none to the RTL. Run 7 missed setup by 27.8 ps at SS and the
insertion budget by 239 ps, and its clock paths showed why the two go
together. A register pair in one lane launched at 578 ps and captured at
492 ps plus 38 ps of common-path credit, so 5% derates on a 580 ps tree cost
the path about 47 ps. Shortening the tree is worth setup as well as insertion.

Tree
----

The tree builder makes a binary tree: 15 to 18 levels of buffers over 30,631
sinks, with 1,589 buffers that drive one load. Ahead of it the clock
controller's ICGx1 and OR2x2 took 42 ps, and each RTL and inferred clock gate
on the way took 30 to 37 ps. The builder's options were tried on run 7's
placement, one tree stage each (latency as the builder reports it, SS, from
the ``clk`` pin):

================================================  ===============  ======  =======
tree                                              latency (ps)     levels  buffers
================================================  ===============  ======  =======
LVT buffers, as in run 7                          558.1 to 599.4   18      7,597
LVT, clock slew aimed at 55 ps                    569.2 to 613.8   20      7,433
SLVT buffers                                      493.8 to 541.2   18      8,041
SLVT, buffers at most 100 um apart                491.2 to 537.9   18      5,823
SLVT, skew limit 45 ps                            471.0 to 522.3   18      5,164
SLVT, faster gates on the clock path              422.1 to 462.7   18      5,388
same, clusters of 40 sinks within 50 um           423.2 to 469.6   17      4,908
same, clusters of 64 sinks within 80 um           427.0 to 475.2   17      5,298
================================================  ===============  ======  =======

Cluster size, slew and buffer distance leave the depth where it is. What
helps is a faster cell at every level: SLVT buffers, and before the tree is
built the controller's gate and OR as ICGx4 and OR2x6 in SLVT, the RTL's
ICGx1 gates as ICGx4 and the inferred ICGx2 gates in SLVT (1,552 cells).
Run 8 takes both. Its tree reads 422.9 to 462.5 ps at the tree stage, and
the own check reads 481.1 ps of insertion and 55.6 ps of skew at SS on the
final layout (317.0 and 45.8 ps at FF). That is still 101 ps over the
budget. The budget in the floorplan counts a trunk of few levels, and the
builder's binary tree spends about 25 ps on each of its levels.

Repair
------

Repair at normal effort takes much of the target as out of reach and stops
early. On run 7's placement a second call at the same effort ended at -49.4
ps, and at the layout tool's high effort with area priced low it ended at
+5.0 ps for 0.2% more area in 221 s. Run 8 sets this in every stage that
repairs (``tools/layout_settings.tcl``).

Two smaller changes came from run 6's whole sign-off run. Every switching port
now gets a buffer at placement, which the repairs keep, since evt_valid and
win_tvalid had none. The ECO repairs slew with a 5% margin first, since 20
repair buffers were up to 2.9 ps over the limit. A second ECO round in shift
mode repairs the hold of the chains alone. The functional ports are taken out
of its hold repair, because shift times them against ``test_clk``. It mended
one scan input that missed hold by 1.9 ps at FF after routing.

Results
-------

Setup at the slow corner in func (capture and bist read the same), by the
flow's report with one corner loaded:

=========  ==========================  ==========================
stage      run 7 WNS / TNS             run 8 WNS / TNS
=========  ==========================  ==========================
place      -136.4 ps / -6.76 ns        -53.1 ps / -0.77 ns
cts        -82.4 ps / -11.51 ns        -26.3 ps / -0.35 ns
groute     -29.6 ps / -3.01 ns         -3.0 ps / -0.00 ns
droute     -33.2 ps / -2.08 ns         +5.6 ps / 0
eco        -27.8 ps / -1.79 ns         +4.9 ps / 0
=========  ==========================  ==========================

Hold after the ECO is met in every mode at both corners: +3.4 ps at FF in
the at-speed modes, +7.2 ps in shift. The router left no violation, and
global routing overflowed by 222 tracks on 221 edges (265 on 260 in run 7),
all with free tracks nearby. Own checks on run 8: SLVT 17.0% of 146,806
cells (9.5% in run 7), hold buffers 4.43% of cell area, utilization 67.2%,
the reset structure passes.

The placed stage still misses the 5% bar (-34 ps). Its worst ends are the
allocator's search for the lowest word with a free bit, which synthesis
builds as a chain of 14 OA331 cells, and the blend's partial products from
``blend_complement``. A second high-effort repair of the placement reached
-48.0 ps (TNS -0.16 ns), so the bar needs the RTL or synthesis to change
these two structures. The repairs after the tree close them.

Sign-off on run 8
-----------------

``signoff run --only slack,electrical,clocks,macros`` on run 8: slack passes
every item, setup and hold in every mode at every corner. macros passes.
electrical fails on 25 pins over the slew limit at SS, up to 0.391 ns at the
scan-enable pins of lane 0's divider registers, and the port buffers pass.
The clocks check had not ended when this was written. ``--only gatesim``
with the bench of commit ``70ae211`` passes 22 of 24 items: the backpressure
run fails from random start 2 on both netlists, which is not yet understood.
The whole run on run 8 had not finished (see the README).
