Run 12: every M9 strap under the bumps
======================================

Sign-off's drop analysis on run 11 stopped on VDD::

    error drop/VDD: power.sources: ['M9', 23.971, 23.33] lies on no wire of VDD

The power-grid stage laid the M9 pattern under each bump column (VDD, VSS,
VDD, VSS, 1.8 um wide with 2 um between them) as two stripe calls of one
pair each. The grid kept the first call's pair and the second call's VSS
strap, and dropped the second call's first strap in every column. Laying the
pattern in other ways on the floorplan database showed the same thing: with
the second call starting on VSS its first strap went, and with one call per
strap only the first call of each adjacent pair stood. A single call that
names the nets ``VDD VSS VDD VSS`` keeps all four straps, 14 of each net.

The feed points were written from the intended pattern, so each VDD pad had
three points on a strap that did not exist. They are now read from the
grid's own M9 shapes that lie within each pad, three points on each strap
of the pad's net (210 points), and the stage stops if a pad covers fewer
than two straps of its net. On the old two-call pattern it stops with::

    power grid: the VDD pad at (22.071, 29.33) covers 1 M9 straps of its net, not 2

Run 12 is run 11 with this stage changed (commit ``ad3669c``). Placement is
unchanged (-44.7 ps placed in func, capture and bist), as are the tree
stage (-42.4 ps) and the global router's overflow (252 tracks). The repair
after global routing and the detailed routes came out slightly different;
the cause was not traced, since no signal or clock wire runs on M8 or M9:

==========================  =================  =================
figure                      run 11             run 12
==========================  =================  =================
setup after ECO, SS         +6.3 ps            +5.3 ps
hold after ECO, worst       +7.5 ps            +7.4 ps
shift setup                 +401.3 ps          +392.3 ps
insertion SS / FF           440.9 / 287.1 ps   440.6 / 287.1 ps
skew SS / FF                44.7 / 36.0 ps     45.1 / 36.1 ps
router violations           0                  0
cells                       154,095            154,016
==========================  =================  =================

Sign-off's drop analysis in the whole run on run 12 (commit ``7ecde4a``)
passes with 108 VDD and 102 VSS feed points (six on each of the 18 VDD and
17 VSS pads):

=====  ==============  ==============  =====
net    worst drop      average drop    limit
=====  ==============  ==============  =====
VDD    12.5 mV, 1.79%  5.07 mV         2.4%
VSS    12.0 mV, 1.72%  4.52 mV         2.4%
=====  ==============  ==============  =====
