Setting LANES
=============

After the lane was shared (commit ``4c1b2e3``), one synthesis per setting gave:

=======  ===========  ==========
LANES    cells        area (um2)
=======  ===========  ==========
1        104,587      49,492
2        133,060      53,758
3        164,468      58,216
4        197,038      62,864
=======  ===========  ==========

No setting in the accepted range of 2 to 4 comes under the 110,000
synthesized cells that sign-off fits on this machine, and only one lane,
below the range, does. LANES = 2 comes nearest the planned 80,000 placed
cells, so the design is set to two lanes (commit ``66350bc``). At two lanes
the workload run gives 499 pixels per kilocycle, 249.5 a lane, against the
goal of 245.

The size is open: a whole sign-off run of 133,000 cells is expected to run
out of memory on this machine. The next reductions are in the window path (the
window buffer's and the intake's 512-bit registers) and the bank wrappers'
read-data gating.
