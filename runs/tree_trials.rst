Clock tree trials at the tree stage
===================================

These trials tried to bring run 10's insertion under 380 ps by changing only the tree
stage, on run 10's placement (commit ``87834fd``). Every trial ran the tree
stage alone and measured all sinks of ``clk`` at SS as the own clock check
does, with derates, on the placement's parasitic estimate. That estimate
reads run 10 at 432.9 ps against 409.6 ps routed. No trial beat run 10 by
enough to be worth routing, so none was routed and none is in the flow. The
trial scripts were kept out of the repository.

Where the time goes
-------------------

* The root is a chain of three buffers that each drive one load, from the
  controller's OR gate (reached at 60 ps) over 238 um to the sinks' centroid,
  reached at 165 ps. That is about 0.44 ps/um, on budget.
* From the centroid the builder spends eight to ten more stages of 20 to
  40 ps, since it joins its clusters in twos to fours. Every sink passes 12 or
  13 cells below the controller's gate, so depth follows the number of
  clusters, not distance.
* Padding does not set the insertion. 17,437 of 30,658 register sinks pass no
  buffer that drives a single load, apart from the root chain, and still reach
  427 ps. The 1,330 single-load buffers sit on the faster branches, such as the
  flops right behind a lane's gate copy, which are padded by about one gate
  delay to match the word-gated flops beside them.
* Gates whose loads spread less than 25 um keep the placer's spot, which can be
  far from the loads (``clockgate$_1004`` at (190, 171), its 12 flops at
  (307, 130)).
* Each macro's clock buffer adds about 30 ps, against 15 to 20 ps for the
  flops' leaf buffers beside it, so macros are often the latest sinks.

Trials
------

======================================================  =================  ===============================
trial                                                   insertion / skew   result
======================================================  =================  ===============================
run 10's tree stage                                     432.9 / 54.5       reference
every register-only gate a leaf of the tree             911 / 508          the five RTL gates' copies
                                                                           drive over 1,000 flops
gates of at most 16 registers as leaves                 426.2 / 49.8       one far gate at 321 ps slew
the same, and tightly loaded gates moved to their       433.4 / 48.2       a macro sets the maximum
loads' centre
the same, and stacked single-load buffers removed       425.6 / 40.4       maximum set by unpadded paths
where no sink falls before the earliest
the same, 10 um tiles for the RTL gates                 424.3 / 57.6       best, 8.6 ps under run 10
no timing-driven clustering                             460.6 / 53.1       worse
skew target 51 ps                                       435.8 / 61.5       worse
word gates as ICGx4                                     431.5 / 37.7       larger clock pins load leaves
scripted trunks over the builder's lower levels         526 to 587         the subtrees below keep 120 to
                                                                           190 ps
scripted fishbone with own two lowest stages            475 / 191          not balanced; far paths still
                                                                           pass ten cells
======================================================  =================  ===============================

The best trial would give about 401 ps once routed, still about 20 ps over.

What the target needs
---------------------

Under the estimate a large buffer stage costs 20 to 30 ps whatever it drives.
About 60 ps of root, 180 ps of repeated wire over the 500 um to the farthest
sinks and 65 ps for two cells and the register give a floor near 305 ps,
against the builder's 425. Getting there needs a trunk with few loads per
repeater on M6 and M7, as the floorplan assumes, no more than two cells below
the trunk for every register, gates that take about 20 ps (an ICGx2 driving
12 flops took 39), and balancing by delay buffers at each tap from measured
arrivals. That balancing step was written but never ran.

Not run for any trial: the fast corner, routing, hold repair, setup after the
ECO, router checks and the own layout checks.
