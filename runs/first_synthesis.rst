First synthesis
===============

The first synthesis of the whole RTL at LANES = 4 (slow corner, LVT, RVT and
SLVT cells, registers kept) gave 229,114 cells, 43,814 of them registers, and
67,134 um2 with the macros. The specification planned about 80,000 cells. The
synthesizer's own layout estimate missed 680 ps by 294 ps.

A hierarchical run split the count by unit:

==========================  ==========  ===================================
unit                        cells       note
==========================  ==========  ===================================
four lanes                  127,700     31,900 each, the blend 18,000 of it
in-flight set (scoreboard)  21,177      138 entries against six indices
depth gate                  15,231
window buffer               18,063      eight 256-bit wrappers with collars
intake                      10,402
16 bank wrappers            26,800      read-data gating onto five buses
crossbars and arbiter       13,779
allocator and events        6,180
==========================  ==========  ===================================

The lane was the one unit whose size was a choice rather than a consequence of
the architecture: it computed every blend component on its own multiplier
although a lane takes a pixel only every four cycles. Sharing the multipliers
over the components (commit ``4c1b2e3``) took a lane from 31,000 to 21,900
cells and the read-to-write loop from 22 to 24 cycles, the budget. The rest
of the engine is dominated by the 512-bit window path and the 138-entry
compare, which the architecture fixes.

Not checked in this run: placement, routing, power.
