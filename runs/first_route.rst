First routed runs
=================

The flow now goes on from placement through the clock tree, hold repair in
every mode, global and detailed routing, one ECO round and the GDS merge.
Two RTL states were routed, both at LANES = 2.

Run 6 (commit ``4488b30``) carries the first round of RTL timing fixes
(registered readies and port holds, per-unit reset copies, window read data
registered after the pair select, lane test, blend, divider and depth-gate
stages split) and the reset synchronizer without an asynchronous clear. The
whole sign-off run was made on this layout; see :doc:`first_signoff`.

Run 7 (commit ``885c1d3`` on the timing branch, merged as the RTL freeze)
adds the second round: the lane's read request behind a skid buffer, the
event port's output register driven straight to the port, the match test's
rows through 3:2 compressors, the depth gate's pair counts and a registered
BIST select in the window wrappers.

Setup at the slow corner, func (capture and bist read the same):

=========  ==========================  ==========================
stage      run 6 WNS / TNS             run 7 WNS / TNS
=========  ==========================  ==========================
place      -73.8 ps / -2.12 ns         -136.4 ps / -6.76 ns
cts        -88.6 ps / -12.43 ns        -82.4 ps / -11.51 ns
groute     -65.9 ps / -8.03 ns         -29.6 ps / -3.01 ns
droute     -63.2 ps / -3.64 ns         -33.2 ps / -2.08 ns
eco        -54.3 ps / -3.58 ns         -27.8 ps / -1.79 ns
=========  ==========================  ==========================

Placement numbers move by up to 100 ps between runs of nearly the same RTL,
because the placer spreads the lanes differently. Run 7 is worse at
placement and better from the clock tree on. After the ECO, run 7 has 287
failing endpoints, mostly the divider's Horner step, the sweeper and
map-manager port's in-flight check (the one-cycle check, -21 ps at the
map-manager port) and the blend's position multiply.

Hold after the ECO is met in every mode at both corners in run 7 (func +6.0
ps at SS, +7.3 ps at FF; shift +13.0 and +7.3 ps). In run 6 the shift mode
kept 4 endpoints at -2.2 ps at FF.

The detailed router left 8 violations (shorts on M6, end-of-line spacing on
M4) after its 25 rounds in run 6, and extraction refused the shorts. The
stage now calls the router again from its own wires while violations are
left, and both runs ended with 0 violations after fill and after the ECO.
Global routing left 424 tracks of overflow on 415 gcell edges in run 6 and 265
on 260 in run 7, all on edges with free tracks nearby, mostly at the east pin
edge of the window column W1.

The clock tree misses its slow-corner budget in both runs: 598 ps of
insertion and 68.6 ps of skew over 31,571 sinks in run 6, against 380 and
60. The root controller's gate and OR take 115 ps before the tree, the RTL's
lane, window and BIST gates span most of the die, and the tree builder pads
every ungated branch to the depth of the synthesized gates nested under
them. At FF both pass (355.6 and 47.2 ps).

Own checks on run 6: SLVT 9.5% of 139,438 cells, hold buffers 4.70% of cell
area (12,897 buffers), utilization 66.1% of the core after the flow.

The scoreboard check and the loop of lane 0 after the ECO of run 6
(``flow/report_loop.tcl``)::

   match bits, a cycle ahead     +6.6 ps
   sweeper decision             +39.5 ps
   map-manager port             -54.3 ps  from mm_req_op[1]
   0-1   read-data register    +169.2 ps
   4-6   normal test            -16.1 ps
   12-15 squared length         -29.4 ps
   16-22 p - pm                 -19.0 ps
   22    write port             -11.5 ps
   24    macro write           +197.2 ps
