Floorplan, clock tree and power
===============================

The block is a rectangle in a 4:3 aspect with its long side east-west, and
the data flows across it from west to east. The pixel streams enter on the
west edge into the intake channel. Next to it the window buffer stands in two
macro columns on the south edge, with the TAP and BIST controller above them.
The depth-gate column follows, and the east part holds the sixteen surfel
banks in a north and a south row with the band of lane logic between them.
The clock enters at the northeast corner, and power comes down from bumps
spread over the whole block.

The kit gives the SRAM macros a typical Liberty view only, so every figure on
this page that depends on a macro (read delay, macro power, IR drop) is an
estimate. Figures from a run name the run; the others are the budgets that
the floorplan was drawn to.

Outline
-------

The core is sized for 62% utilization, counted as the standard cells that
enter placement plus the macros, over the core area. Every flop counts as its
scan twin, because the scan flops replace the synthesized ones only after the
floorplan. Well taps and end caps are not counted. For a cell area *A* in
um2 the core is::

   core area = (A + 35,155) / 0.62
   height    = sqrt(0.75 x core area), rounded to whole rows (0.27 um)
   width     = 4/3 x height, rounded to whole sites (0.054 um)

The die adds a margin of four rows (1.08 um) on every side. The outline is
fixed on the frozen netlist at commit ``885c1d3``, whose 19,239 um2 of cells
give 950 rows and 6,333 sites. ``flow/settings.tcl`` holds these two numbers,
and the floorplan script takes them in place of the formula.

==============================  ==============  ===============  ===============
case                            cells (um2)     core (um)        die (um)
==============================  ==============  ===============  ===============
planned estimate, LANES = 4     about 11,000    315 x 236        317 x 238
first synthesis, LANES = 4      34,791          387.72 x 290.79  389.88 x 292.95
frozen netlist, LANES = 2       19,239          341.98 x 256.50  344.14 x 258.66
==============================  ==============  ===============  ===============

The first synthesis gave 220,171 cells, nearly three times the planned
80,000. The clock budget below caps the cell area at about 27,000 um2.

Macros
~~~~~~

=====================  ================  =====  ============  ==========  ==========
macro                  use               count  size (um)     each (um2)  all (um2)
=====================  ================  =====  ============  ==========  ==========
``fakeram_256x128``    surfel bank       16     16.72 x 84.0  1,404.5     22,471.7
``fakeram7_64x256``    window buffer     8      33.25 x 46.8  1,556.1     12,448.8
``fakeregfile_64x64``  occupancy bitmap  1      8.36 x 28.0   234.1       234.1
total                                    25                               35,154.6
=====================  ================  =====  ============  ==========  ==========

Every macro has all its pins on one long edge on M4, with the clock pin at
one end, and obstructions on M1 to M4, so M5 to M7 route over it. Macros have
a 2 um halo, and no standard cell sits in a halo or over a macro. Macros that
stand back to back abut.

Regions
~~~~~~~

The floorplan script derives every region from the core size *W* x *H*:

* The bank rows stand against the east edge, each four pairs of
  2 x 16.72 + 14 = 47.44 um, so 189.76 um wide and 84 um tall. The banks of a
  pair face each other across a 14 um pin channel (10 um of rows between the
  halos), and every bank turns its clock pin towards the band. Banks 0 to 7
  form the north row and 8 to 15 the south row, west to east.
* The band between the rows is *H* - 168 um tall, 4 um less clear of the
  halos, with the bitmap macro in its middle beside the allocator.
* The window columns, 2 x 33.25 = 66.5 um wide and 4 x 46.8 = 187.2 um tall,
  stand back to back on the south edge. Side 0 (W0) faces west towards the
  intake and side 1 (W1) east towards the depth gate. Their clock pins are at
  the north end of each pin edge, and the TAP and BIST region lies above them.
* The width left over, *W* - 256.26 um, is shared between the intake channel
  and the depth-gate column as 0.345 to 0.655, the ratio of their cell areas
  at the start.

The script stops when the intake channel would be under 18 um, the
depth-gate column under 30 um or the band under 56 um. The macros alone
therefore need a core of about 304 x 228 um, which 62% reaches at about
7,900 um2 of cells.

No clock sink may lie within 60 um (Manhattan) of the southwest corner, the
far end of the clock tree. East of the intake channel only the window macros'
bodies lie in that zone, and the intake channel must carry a placement
blockage over its own part of it. The lowest W0 macro has its read-data pins
in its southern 12.3 um, so the blockage moves their registers north of the
pins. The floorplan script covers the channel with soft blockages in 5 um
bands out to 48 um from the corner. On run 20, 154 registers of window macro
0's read-data wrapper stand between 48 and 60 um from the corner, which the
floorplan check reports as an open rule. Blockages out to 60 um clear the
zone, but the registers they move north in the channel lengthen the far
paths of the tree, which then misses its limits (383.8 ps insertion and
64.6 ps skew at SS in a trial).

===================  =============  ===============  =======  ===============
region               planned (um)   first synthesis  planned  first placement
===================  =============  ===============  =======  ===============
intake channel       20 x 236       45.4 x 290.8     21%      28.0%
window columns       67 x 187       66.5 x 187.2     macros   macros
TAP and BIST         67 x 49        66.5 x 103.6     9%       58.0%
depth-gate column    38 x 236       86.1 x 290.8     20%      56.6%
bank pin channels    8 of 14 x 84   8 of 14 x 84     28%      48.0%, 44.9%
band                 190 x 64       189.8 x 118.8    44%      58.6%
===================  =============  ===============  =======  ===============

The planned figures are the cell area at the start over the region. The
placed ones are the cells after placement and repair over the rows of each
region (north and south channels apart). Regions are not fences, so the
placer spills logic from the depth gate and intake into the TAP and BIST
region. About 60% local utilization after repair is taken as the most a region
holds without congestion, which is why the band starts at 44% (design review
finding 10 in :doc:`design_review`).

Pins
~~~~

Pins on the west edge are on M4, those on the north and south edges on M5.
The bits of a bus are placed in bit order, and every port goes straight to
or from a register within 20 um of its pin.

==========================  =====  ============================  ============================================
interface (pins)            edge   span                          order
==========================  =====  ============================  ============================================
streams (679)               west   northern 180 um               ``meas_*`` then ``win_*``, north to south
map manager, events (354)   south  die centre to core east end   ``mm_req_*``, ``mm_rsp_*``, ``evt_*``, west
                                                                 to east
TAP and test (8)            north  over the TAP and BIST region  ``tck trst_n tms tdi tdo tdo_en test_mode
                                                                 scan_en``
scan (32)                   north  depth gate to 10 um short of  ``scan_in[k]`` beside ``scan_out[k]``
                                   the east end
clock and reset (3)         north  last 5 um before the corner   ``rst_n``, ``test_clk``, ``clk`` easternmost
==========================  =====  ============================  ============================================

On the west edge that is a pitch of 0.265 um. The streams keep to the north
part so that no port register sits near the southwest corner.

Clock tree
----------

``clk`` enters within 10 um of the northeast corner with ``test_clk`` beside
it. Bank 7 fills that corner, so the nearest rows to the pins are at the
north end of the pin channel between banks 6 and 7, about 20 um away. The
clock controller (see :doc:`plan`, Clock root) and the buffers of both
clock pins are moved to the ``clk`` pin after global placement and
legalized there, 19.9 um from the pins on run 20. Left to placement, they
were drawn up to 160 um west, towards the test controls, and the tree's
insertion grew by 11 to 64 ps. The architecture asks for the clock root
within 10 um of the pins, which this floorplan cannot give, so the
floorplan check fails that rule and the item is open. Shift, capture and BIST use the same tree behind the controller, and
the macros' clock pins hang on the tree of the flops. The first synthesis has
about 43,500 register sinks and 25 macro sinks.

The tree is budgeted by distance, because its trunk and branches together
must cover the Manhattan distance from the corner to the farthest sink. With
no sink within 60 um of the southwest corner, that run is *L* = *W* + *H* -
60 um, about 490 um for the planned core. The trunk runs on M6 and M7 under a
double-width rule, with large LVT buffers every 100 to 150 um, which costs
about 0.45 ps/um at SS. Clock routing is allowed on M4 to M7.

====================================  ============
part                                  delay (ps)
====================================  ============
root (pin, controller, first buffer)  40
trunk and branches, 490 um            220
last buffer and clock gate            60
total at SS                           320
with the 5% late derate               336
limit                                 380
====================================  ============

In general the insertion delay is 1.05 x (0.45 x *L* + 100) ps, which meets
380 ps up to *L* = 582 um. That is *W* + *H* up to about 642 um, a core of
about 367 x 275 um, or about 27,000 um2 of cells at 62%. The first synthesis
at LANES = 4 (core 387.72 x 290.79 um) gives *L* = 619 um and about 397 ps,
17 ps over the limit, so the design must shrink or the trunk must be faster
than 0.45 ps/um.

The flow builds this tree itself (run 13 in ``runs/``). A trunk of three
levels of quarters, with a repeater every 150 um, ends in taps, and below
each tap a region gate copy or a stage buffer drives the word gates and leaf
buffers of its registers. The router does not keep a double-width rule in
this kit, so the trunk runs at single width on M6 and M7.
The controller's OR drives the first quarters itself. Delay buffers ahead of
the quarters and branch cells pad the paths near the root, and after the
scan stitch a BUFx4f goes ahead of each leaf cell 10 ps or more ahead of the
latest sink below its branch cell, unless it makes that leaf later still.
The layout handed off, run 20, reads 374.3 ps of insertion and 54.0 ps of
skew at SS, and 265.4 ps and 51.5 ps at FF. The 40 ps of the root are about
70 ps there, since the port's buffer, the controller's gate and its OR come
first, and the last buffer and gates take about 80 ps.

Clock gates sit at the taps of the tree, where each replaces a buffer level
rather than adding one, so gating costs nothing beyond the last-stage 60 ps.
Skew over all sinks, macros included, is at most 60 ps. In shift the same
tree carries ``test_clk`` at 10 ns, where only hold matters, and a lockup
latch is inserted wherever a chain passes from one tree branch or gating
domain to another.

Power grid
----------

Bumps sit on a 50 um pitch, centred on the die, in a VDD and VSS
checkerboard, and each lands on a 16 um pad on M9. A die of width *D* has
floor((*D* - 16) / 50) + 1 bump columns, and rows likewise. The first
synthesis's die has 8 x 6 bumps, 24 of each net, and the planned die 7 x 5,
with 18 VDD.

========  =================================  ===========  ===============
layer     use                                width (um)   pitch (um)
========  =================================  ===========  ===============
M9        two VDD and VSS pairs per column   1.8, 2 gap   50
M8        VDD and VSS alternating            1.6          12.5
M7        straps                             0.544        10.8
M6        straps                             0.288        5.4
M5        straps, over the macros' M4 pins   0.12         5.4
M1, M2    rails along the rows               0.018        0.27
========  =================================  ===========  ===============

The limit is 3% static drop per rail at 1.25 times the power of sustained
full-rate fusion. Static drop scales with current, so it is 2.4% at the
workload's own power, which is the figure sign-off checks. The budget gives 1.2%
(8.4 mV of a 0.7 V rail) to the spread from the pads through M9 and M8, 0.6%
to M7 to M5, and 0.6% to the rails and the vias below.

M9 may be at most 2 um wide, so each bump column has four straps,
alternating VDD and VSS from the west, all within the 16 um pad. Whichever
net a pad carries, two of the straps under it are its own.

Sign-off feeds each rail at points on its straps under each pad, from the
bump map that the power-grid script writes.

The router's signal wires run on M2 to M7. M1 carries the cells' own pins
and wiring, since a router wire on M1 merges with a pin above a V0 cut and
breaks the rule that the cut and its M1 be of one width.

The macros draw 16 x 3 + 8 x 2 + 1 = 65 mW, and the logic about 80 mW at
the typical corner at the planned size, about 145 mW in all. That is about
0.21 A at 0.7 V, 11.5 mA for each of the 18 VDD bumps of the planned die, or
8.6 mA for each of the 24 of the first synthesis's die. The logic figure
scales roughly with cell area, so at the first synthesis's 34,791 um2 it
would be about 250 mW, 0.46 A in all and 19 mA a bump. Sign-off takes the
logic power from the workload's activity, which replaces these estimates.

The kit's macro views carry a placeholder clock energy of 1.345 pJ an edge,
about 4 mW a macro at 1.47 GHz, and sign-off adds each macro's Liberty power
to the specification's figure. The flow therefore writes run-time copies of
the three views without their power groups, and sign-off must name these
copies for the macros, so that the analysis counts exactly 3, 2 and 1 mW
(design review finding 9).

Timing budgets
--------------

The core clock is 680 ps at SS (0.63 V, 100 C) with 5% OCV on cells and
nets, 10% on the SRAM macros' own delays, 20 ps setup and 10 ps hold
uncertainty, and hold also at FF. ``test_clk`` is 10 ns in shift and ``tck``
40 ns.

Port budgets are external delays against the mean clock arrival at the port
registers, so the insertion delay does not eat into them, but the spread of
arrival among the port registers does. The constraints take the register
nearest the mean as the reference when they are read, so every stage after
the clock tree reads them again once its parasitics are read or estimated.

==========================  ==============  ==========================
ports                       external delay  left inside
==========================  ==============  ==========================
``meas_*``, ``win_*``       272 ps          388 ps
``mm_*``, ``evt_*``         340 ps          320 ps
``tms``, ``tdi``, ``tdo*``  16 ns           24 ns
``scan_*`` in shift         4 ns            6 ns
==========================  ==============  ==========================

The inside figure is the period less the delay and the setup uncertainty.
It covers the register's setup or clock-to-output time and at most 20 um of
wire between the pin and the register.

An SRAM read gives data 218 ps after the clock in the typical view, 240 ps
with the 10% derate. Each read output is registered beside its macro before
any logic, which leaves about 420 ps for the wire to that register and its
setup. Address and write data are registered beside the macro as well.

The in-flight check must decide a stall in one cycle. At four lanes it
compares 138 entries with six request indices (the pixel's four, the
sweeper's and the map-manager port's), 828 comparisons of 12 bits, plus nine
between the requesters, and reduces them to three stalls. The check sits in
the band beside dispatch. The read-modify-write loop uses 22 of its 24
cycles, so two cycles are spare.

Scan shifts at 100 MHz. The first placement run made 43,238 scan flops,
about 2,703 a chain, so one load takes about 27 us.

Main sizes and margins
----------------------

======================  ==========================================  =====================
quantity                derivation                                  value
======================  ==========================================  =====================
measurement beat        3 x 24 + 3 x 16 + 16 + 12 + 12              160 bits
window                  16 x (12 + 1 + 3 + 16)                      512 bits
surfel record           1 + 3 x 24 + 3 x 10 + 8 + 9 + 8             128 bits
in-flight set           32 x LANES + 6 + 2 + 2                      138 at four lanes
slot span               admission at -4 to after the write at 24    about 28 cycles
slots per lane          28 / 4 gives 7, plus one for contention     8
bank load               4 reads and 1 write a cycle, 16 banks       5/16 at four lanes
memory BIST             10N x 256 x 2 backgrounds, under 20,000     5,120 cycles, 5,130
                                                                    from quiet to done
clear after reset       one row of every bank a cycle               256 cycles
scan chains             lengths differ by at most one flop          16
======================  ==========================================  =====================
