Southwest zone and the tree (run 20)
====================================

Run 17, the layout of the RTL after the BIST repair, missed the tree's limits
at SS (384.7 ps insertion, 60.8 ps skew), its whole sign-off run failed ir on
VSS (2.4204% against 2.4%), and 318 registers of window macro 0's read-data
wrapper stood within 60 um (Manhattan) of the southwest corner, against 173
on run 15 (:doc:`bist_repair`). Run 19, a tree trial on run 17's placement
(``runs/tree19.patch``), met the tree's limits and sign-off's ir check but
left the zone as it was. The trials below start from the same synthesized
netlist (107,023 cells) and run the whole flow at 8 threads; each names the
commit of its scripts or the change from it.

Trials
------

The floorplan script now places soft placement blockages in 5 um bands over
the intake channel's part of the zone, each band as far east as its lower
edge lies within a set reach of the corner (``zone_blockage_radius`` in
``flow/settings.tcl``). The tree stage of every trial has no root buffer and
a leaf round after the scan stitch (run 19's change).

=====================================  =========  ==========  ===============  ===============  =========
trial                                  registers  placed      insertion /      insertion /      setup,
                                       in zone    WNS (ps)    skew SS (ps)     skew FF (ps)     routed (ps)
=====================================  =========  ==========  ===============  ===============  =========
A, reach 60 um, run 19's tree          0          -36.8       389.2 / 65.1     282.6 / 68.0     +7.2
B, C, reach 60 um, max density 40%     --         --          --               --               --
D, A's placement, leaf take-out        0          -36.8       383.8 / 64.6     278.1 / 64.2     +14.8
E, reach 40 um                         261        -34.5       not run          not run          not run
20, reach 48 um, leaf take-out         154        -63.9       374.3 / 54.0     265.4 / 51.5     +16.6
G, 20's placement, pads 15 ps early    154        -63.9       380.5 / 60.2     270.2 / 56.4     +17.7
H, 20's placement, run 19's tree       154        -63.9       380.6 / 57.5     268.5 / 50.6     +12.2
=====================================  =========  ==========  ===============  ===============  =========

* A clears the zone. Its latest sink, ``u_winbuf.select_side[4]`` at
  (12, 94) um, is a register under a leaf cell that the leaf round padded:
  the BUFx4f adds about 15 ps, and a leaf 10 to 15 ps ahead of its branch's
  latest sink came out after it (402.4 ps in the tree stage's estimate,
  389.2 ps routed).
* B and C (``-max_density 40``, with and without ``-soft``) stop in
  placement: detailed placement treats such a blockage as a hard one, and
  its check fails on the 408 fixed taps and end caps under it.
* D adds to the leaf round a take-out: once legalized, a pad that brings its
  leaf's sinks later than the latest sink below its branch cell is removed.
  21 of 167 pads stayed. The latest sink is then 383.8 ps at SS; the
  registers moved north in the channel lengthen the far paths, and the
  skew reads 64.6 ps.
* E leaves 261 registers in the zone, between 40 and 60 um from the corner.
  It stopped after the tree stage.
* Run 20 reaches 48 um. 154 registers stay in the zone, between 48 and
  60 um from the corner, north of macro 0's read-data pins. The tree stage
  is D's: 185 pads, 16 kept. It meets both tree limits at both corners.
  Its placed worst path (-63.9 ps) is a lane's blend path in the band,
  not a path of the zone's registers; the tree stage's repair and the ECO
  rounds close it to +16.6 ps.
* G pads only leaves 15 ps or more ahead (11 pads, all kept), and H is run
  19's tree stage unchanged (185 pads, none taken out). On run 20's
  placement both set a latest sink of 380.5 to 380.6 ps.

G and run 20 differ only in which leaf pads stand, and their latest sinks
differ by 6 ps, so routing the tree moves the latest sink by several
picoseconds; run 20's margin of 5.7 ps is of that size.

Where the time goes
-------------------

On A, the routed clock path to the latest sink (a setup report's capture
path, early derate) reaches the first trunk buffer after 70 ps (pin
10.5 ps, port buffer 19.7 ps, the controller's gate 15.5 ps and OR
24.1 ps). Its four trunk runs are about 139, 129, 67 and 138 um long, with
14.3, 23.0, 9.9 and 36.7 ps of wire; the last one, from the level-one node
east of the window macros to a tap in the intake channel, reaches the tap
at 125 ps of slew, and the tap takes 31.7 ps. The trunk runs at single width: the router does not keep a
double-width rule in this kit (floorplan, Clock tree).

Run 20
------

Commit ``9b4da4b`` (flow), 8 threads; reports of the flow and the own checks:

====================================  ===================
figure                                run 20
====================================  ===================
cells after routing                   156,084
placed setup, func/capture/bist, SS   -63.9 ps
setup, func/capture/bist, SS          +16.6 ps
hold, every mode, FF                  +8.0 ps
shift setup                           +308.2 ps
global route overflow                 241
router violations after fill          0
insertion / skew at SS                374.3 / 54.0 ps
insertion / skew at FF                265.4 / 51.5 ps
SLVT share                            17.9%
hold-buffer area                      6.07%
utilization, placed / routed          63.5% / 68.9%
registers in the southwest zone       154
clock root from the pins              19.9 um
scan chains                           16 of 1,818 to 1,819
====================================  ===================

Not run: trials A to H went through the flow's reports and the own clock
check only; no sign-off check ran on them.
