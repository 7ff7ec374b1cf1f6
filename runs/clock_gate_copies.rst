Clock gates copied by region
============================

Run 10 takes run 9's placement (commit ``0db100a``) through a changed clock
tree stage to the ECO. It was first run on a branch (commit ``2114d6a``) and
then rebuilt from an empty build folder at commit ``2283771``, which gave the
same figures. It is the design of record.

Cause
-----

The tree stage of run 8's placement was measured with the own clock check on
the placement's parasitic estimate: 500.2 ps of insertion at SS against
481.1 ps once routed. Three causes add up:

* Five RTL clock gates (the two lanes, the BIST controller and the two
  window-buffer sides) sit near the die's centre while their loads span most
  of it. Each lane gate also drives 273 inferred gates. The clock runs from
  the northeast corner to the centre and out again, and behind each gate the
  tree builder makes a subtree of up to six levels. About 80 inferred gates
  drive one register word whose bits were placed beside their consumers, up
  to 266 um apart. The builder then pads every other sink to the slowest
  branch (1,609 buffers that drive one load).
* Above the gates the builder spends 8 to 9 mostly binary levels at 22 to
  47 ps, about 0.65 ps/um over the run from the corner, where the
  floorplan budgets 0.45.
* A root buffer ahead of the controller's gate, its only load, costs about
  21 ps at every sink.

The builder's options (clustering, buffer distance, slew and skew targets,
larger buffers, M6 and M7 with wide wires) moved the result by about 10 ps
either way on these placements.

Change
------

Before the tree is built, every clock gate outside the controller whose
loads spread over more than 25 um gets a copy for each 25 um tile of its
loads, with the same enable, test and clock nets, placed at the centre of
its tile (nested gates first, so their copies share out among the tiles of
the gate above). After the tree, the root buffer goes and the controller's
gate hangs on the ``clk`` port's net. The macros' clock buffers look for the
nearest leaf among the copies' nets too. Run 10 makes 635 copies.

Results
-------

Own checks and the flow's reports, routed, both runs from the same
placement:

=========================  ==============  ==============
figure                     run 9           run 10
=========================  ==============  ==============
insertion, SS / FF         471.9 / 307.9   409.6 / 264.3
skew, SS / FF              49.9 / 36.4     53.9 / 40.8
setup at SS, cts           -0.5 ps         +8.8 ps
setup at SS, eco           +7.4 ps         +4.8 ps
hold after the ECO (FF)    +7.6 ps         +8.0 ps
global-route overflow      252 tracks      236 tracks
router violations          0               0
SLVT share                 18.7%           15.4%
hold-buffer area           4.86%           5.06%
utilization                67.6%           67.5%
=========================  ==============  ==============

Insertion falls by 62 ps and still misses 380 ps by 30. A tree stage with a
trunk placed by the script (twelve region buffers on the root net, the
builder run on the region and gate nets) balanced nothing across the regions
and read the registers 470 ps apart, so a trunk needs its balance done by
the script. Flattening the lanes' nested gating in synthesis would take one
gate stage off about 6,400 flops.

The whole sign-off run on run 10 is in :doc:`whole_signoff`.
