Design review
=============

The plan was reviewed against the requirements before any design work, by
readers who had no part in it, in three passes (ordinary operation; limits,
errors and mode changes; budgets), and a second time by reading the plan and
the requirements alone. Each finding below has its failing case, its
severity, the fix now in :doc:`plan`, and the testbench run, model or flow
run that covers it. Testbench runs are named by their plusargs
(``test=NAME``) and print a ``CASE`` line for each case they check.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A full map stalls the engine. After reset every pixel of a large first
       frame appends, pixel 4,097 waits for a free index, indices are freed
       only in a later frame, and the next frame stamp waits behind that
       pixel.
     - high
     - An append never waits for an index that does not exist: with no free
       index the pixel is dropped with a map-full event, and a load answers
       FULL.
     - bench ``test=mapfull`` (more than 4,096 unmatched pixels in the first
       frame, map-full events, traffic continues); message model
   * - 2
     - The sweeper hands out an index twice. It took any invalid record with
       an older stamp for a culled one, and a free decided on a stale read
       could land after an append.
     - high
     - Invalid records are coded free or culled. The allocator sets the
       bitmap bit when it queues an index. The sweeper frees only culled
       records from an earlier frame, holds an in-flight entry from its check
       to its write, and clears the bitmap bit only after the free record is
       written.
     - bench ``test=mapfull`` (cull, frame change, free, append of the same
       index); message and pipeline models (no index owned twice)
   * - 3
     - One in-flight entry for the allocator caps appends at one in four or
       five cycles, so unmatched traffic runs at 0.2 to 0.25 pixel a cycle
       instead of LANES/4.
     - high
     - Each writer has entries for its whole span: eight slots of four per
       lane, six for the allocator, two each for the sweeper and the
       map-manager port, 138 at four lanes.
     - bench ``test=workload`` and ``test=unmatched`` (pixels per kilocycle,
       all matched and all unmatched); placed timing of the one-cycle check
   * - 4
     - The sweeper culls on a stale read of a surfel that a lane is updating,
       so the lane's write revives a culled record, or the cull destroys a
       surfel fused in this frame.
     - medium
     - The sweeper checks the index against the in-flight set before it
       reads, skips it if present, and holds an entry until its write.
     - bench ``test=mapfull`` and ``test=conflicts`` (lane update and sweeper
       visit to one index); pipeline model
   * - 5
     - With single-port window sides, streams in step either deadlock or run
       at half rate.
     - high
     - Consecutive windows alternate between the two macro pairs of a side, a
       read beats a write and the window waits in a two-entry port buffer
       (the first fix, write first, fell into a repeating stall under
       backpressure), measurements wait in a FIFO of eight beats, and
       windows may lead by a tile.
     - bench ``test=streams`` (in step, windows a tile ahead, measurements
       ahead; rate in step)
   * - 6
     - In capture a free-running ``clk`` passes the root mux as soon as
       ``scan_en`` falls, so the number and phase of capture pulses vary.
     - high
     - An on-chip clock controller at the root passes exactly two ``clk``
       pulses after the fall of ``scan_en`` has been synchronized.
     - bench ``test=capture`` (pulses counted by the reset-to-ready timing);
       capture-mode timing; netlist capture test (second pass)
   * - 7
     - The TAP's BIST select switches the macros asynchronously, even in
       mid-traffic, and a ``trst_n`` during BIST leaves half the map holding
       all-ones records that look valid.
     - medium
     - The select is synchronized into ``clk`` and takes the macros only when
       the engine is quiet. Every exit from BIST, ``trst_n`` included, resets
       the engine and runs the 256-cycle clear.
     - bench ``test=bist`` (BIST started during traffic; ``trst_n`` in
       mid-run, then traffic)
   * - 8
     - The clock budget gave the leaves less time than the trunk. The real
       path from the corner to the southwest corner is about 551 um, 400 ps
       or more at SS.
     - high
     - Budget by distance: no sink within 60 um of the southwest corner,
       large LVT buffers on M6 and M7, clock gates at the tree taps, 336 ps
       at SS with derate.
     - own insertion-delay and skew script on every run from the first clock
       tree (second pass)
   * - 9
     - The power analysis would have counted the macro Liberty's placeholder
       clock energy, about 4 mW a macro, on top of the specification's 3, 2
       and 1 mW.
     - high
     - Run-time copies of the three macro views without power groups, named
       in the sign-off configuration.
     - sign-off power and IR checks with sources at the bump pads (second
       pass)
   * - 10
     - The band between the bank rows would hold all lane logic at about 74%
       local utilization, 80 to 95% after scan and repair.
     - medium
     - Bank-side registers, read-data gating, write multiplexers and collars
       sit in the 14 um pin channels; the band holds the rest at about 44%.
     - floorplan script's region report; placement congestion map and
       picture in runs/
   * - 11
     - The size ceiling of 160,000 cells is twice the planned size, so the
       sign-off ratio would pass a design the machine cannot sign off.
     - medium
     - None to the limit. The first synthesis sets LANES within 2 to 4
       nearest 80,000 placed cells and under 110,000 synthesized.
     - first synthesis count in runs/

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 12
     - Two requesters checking the same index in one cycle both enter the
       in-flight set: a pixel stalled on X and an evict of X both see X leave
       in the same cycle, so the map manager owns a surfel that a lane then
       writes back live.
     - high
     - The check also compares the three requesters' indices with each
       other and admits one, in the order map-manager port, pixel, sweeper.
     - bench ``test=mapmgr`` (evict and stalled pixel on one index);
       dispatch unit test; pipeline model
   * - 13
     - The clock mux needed ``test_clk`` edges to leave ``test_clk``, so with
       ``test_clk`` held still no capture pulse passed, and with it running
       slow pulses overwrote the loaded state.
     - high
     - ``test_clk`` is gated directly by ``test_mode`` and ``scan_en``, which
       change only while it is low; the ``clk`` branch is an integrated clock
       gate opened for exactly two pulses.
     - bench ``test=capture`` (``test_clk`` held still); clock controller
       unit test
   * - 14
     - A culled index is freed in the next frame and reused while a buffered
       window of the next tile still names the old surfel, so a pixel fuses
       into an unrelated surfel.
     - high
     - A culled record is freed only when its stamp is at least two frames
       old, modulo 256.
     - bench ``test=mapfull`` (cull, one frame, no free; two frames, free);
       pipeline model
   * - 15
     - Pixels are dropped as map-full while many indices are free, because
       the queue runs dry while the scan reads full words.
     - medium
     - One has-free bit per bitmap word lets the scan skip full words, and a
       pixel is dropped only when no index is free at all.
     - bench ``test=mapfull`` (scattered free indices, burst of unmatched
       pixels); allocator unit test
   * - 16
     - After BIST the window pointers and the free queue still describe the
       erased memories, so measurements pair with march data and one index is
       handed out twice.
     - high
     - Every BIST exit resets all engine state except the BIST results and
       the TAP, then runs the clear. Buffered windows are discarded and both
       streams restart at a tile's first pixel.
     - bench ``test=bist`` (traffic after BIST exit checked by the reference
       model)
