First placements
================

Both placements ran the whole flow: floorplan at 62% (4:3, long side east),
macros placed by query, the power grid to M9 on the bump map, taps, scan flop
swap, 16 chains stitched by placement after global placement, and
timing-driven placement. The floorplan check passed every rule on both.

At LANES = 4 (commit ``57fabd1``) placed timing missed by 291.4 ps. Its
report was overwritten by the next run before its paths were read, so only
the summary line is kept.

At LANES = 2 (commit ``0034199``) the core is 349.5 x 262.2 um at 63.4%
utilization, with 29,863 scan flops in 16 chains of 1,866 and 1,867. Placed
timing at the slow corner:

=======  =========  ==========  ========  =================
mode     WNS (ps)   TNS (ns)    hold      failing endpoints
=======  =========  ==========  ========  =================
func     -649.5     -385.5      +18.7     3,280
capture  -649.5     -385.5      +18.7     3,280
bist     -649.5     -385.5      +18.7     3,280
shift    +347.7     0           +19.7     0
=======  =========  ==========  ========  =================

The worst path::

   u_winbuf.read_pair_pipe[2] (QN)       164.8
   ... 17 buffers and inverters          1063.1
   u_depth_gate.s1_depth[254] (D)        1268.9   slack -649.5

The window buffer's pair select is one register that drives the 512-bit
multiplexer between the two macro pairs, and the placer spreads those 512
loads over the depth-gate column, so the select crosses the west channel
through a chain of buffers. The fix is in the RTL: one select register for
each group of subpixels, placed beside its loads. The next two paths (-623
and -616 ps) are of the same kind. That is the next run.

Placed utilization by region (``flow/floorplan.tcl``'s report):

=================  ==========
region             utilization
=================  ==========
intake channel     31.1%
TAP and BIST       26.3%
depth-gate column  53.8%
north bank row     32.7%
band               55.2%
south bank row     27.8%
=================  ==========

Not run: clock tree, routing, the IR analysis. The 5% timing bar (WNS no worse
than -34 ps in func, capture and bist) is not met.
