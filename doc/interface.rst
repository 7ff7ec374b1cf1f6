Interface
=========

This page lists what is seen at the ports of ``sfu``: the ports, the TAP's
registers, the timing of each handshake, and the outcome wherever two
requests can meet on one address or resource. Field layouts of the beats,
windows, records and events are in :doc:`plan` (Data formats).

Ports
-----

All ports are synchronous to ``clk`` except the TAP's (``tck``) and the scan
and test ports. A valid/ready transfer takes place at a rising edge of the
core clock where both are high. A source may not withdraw ``valid`` or change
the data until the transfer.

Core clock and reset
~~~~~~~~~~~~~~~~~~~~

========  =====  =====  ==========================================================
port      dir    width  description
========  =====  =====  ==========================================================
clk       in     1      core clock, 0.680 ns, enters at the northeast corner
rst_n     in     1      core reset, active low, sampled by a two-flop
                        synchronizer, at least 4 cycles long
========  =====  =====  ==========================================================

The synchronizer and the port registers have no asynchronous clear, so every
output is undefined from power-up until ``rst_n`` has been low for four
``clk`` cycles. Scan shift loads every register with chain data, so the
outputs are undefined again after test mode until the next such reset. The
testbench's port monitors start on the first edge after that reset is
released.

Measurement stream (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  =====  =====  ====================================================
port           dir    width  description
=============  =====  =====  ====================================================
meas_tvalid    in     1      beat valid
meas_tready    out    1      registered; low in reset, clear and BIST
meas_tdata     in     160    pixel beat, or configuration beat with meas_tuser
meas_tuser     in     1      the beat is a configuration beat
meas_tlast     in     1      last pixel of a tile (ignored on a configuration beat)
=============  =====  =====  ====================================================

Window stream (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

=============  =====  =====  ====================================================
port           dir    width  description
=============  =====  =====  ====================================================
win_tvalid     in     1      window valid
win_tready     out    1      registered; low in reset, clear and BIST, and while
                             the side to be written still holds unread windows
win_tdata      in     512    16 subpixels of 32 bits
win_tlast      in     1      last window of a tile
=============  =====  =====  ====================================================

Map manager (south edge, east half)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  =====  =====  ====================================================
port           dir    width  description
=============  =====  =====  ====================================================
mm_req_valid   in     1      request valid
mm_req_ready   out    1      high when no request is in progress and the engine
                             is out of reset, clear and BIST
mm_req_op      in     2      0 load, 1 evict, 2 and 3 answered BAD_OP
mm_req_index   in     12     surfel index of an evict
mm_req_data    in     128    record of a load
mm_rsp_valid   out    1      response valid, held until taken
mm_rsp_ready   in     1      response taken
mm_rsp_status  out    2      0 OK, 1 FULL, 2 EMPTY, 3 BAD_OP
mm_rsp_index   out    12     index loaded or evicted
mm_rsp_data    out    128    record as written (load) or as read (evict)
=============  =====  =====  ====================================================

Events (south edge, east half)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  =====  =====  ====================================================
port           dir    width  description
=============  =====  =====  ====================================================
evt_valid      out    1      event valid, held until taken
evt_ready      in     1      event taken; may stay low for any time
evt_data       out    64     append, cull, map-full or tile-misaligned event
=============  =====  =====  ====================================================

TAP (north edge)
~~~~~~~~~~~~~~~~

=============  =====  =====  ====================================================
port           dir    width  description
=============  =====  =====  ====================================================
tck            in     1      test clock, 25 MHz, asynchronous to ``clk``
trst_n         in     1      TAP reset, active low, asynchronous, at least one
                             ``tck`` period
tms            in     1      mode select, sampled on the rising edge of ``tck``
tdi            in     1      data in, sampled on the rising edge of ``tck``
tdo            out    1      data out, changes on the falling edge of ``tck``
tdo_en         out    1      high in Shift-IR and Shift-DR; like tdo it changes
                             on the falling edge of ``tck``
=============  =====  =====  ====================================================

Scan and test (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  =====  =====  ====================================================
port           dir    width  description
=============  =====  =====  ====================================================
test_clk       in     1      scan shift clock, 100 MHz, beside ``clk``
test_mode      in     1      static; high in shift and capture
scan_en        in     1      high in shift; changes only while ``test_clk`` is low
scan_in        in     16     chain inputs
scan_out       out    16     chain outputs (tied low until the chains are stitched)
=============  =====  =====  ====================================================

TAP registers
-------------

The instruction register is 4 bits long, captures ``0001`` in Capture-IR and
holds IDCODE after Test-Logic-Reset.

=============  ======  ======  ====================================================
instruction    code    length  data register
=============  ======  ======  ====================================================
IDCODE         0001    32      ``0x15F01001``
BIST_CTRL      1000    1       BIST select, read and write; reset 0
BIST_STATUS    1001    227     read only: done, active, then per macro 24 to 0 a
                               fail flag and the first failing address (8 bits)
TEST_SEL       1010    2       BIST backgrounds, read and write: bit 0 solid,
                               bit 1 alternating, and 00 runs the solid
                               background alone; reset 11
BYPASS         1111    1       bypass; every unlisted code selects it too
=============  ======  ======  ====================================================

Data registers shift least significant bit first. Update-DR writes BIST_CTRL
and TEST_SEL. TEST_SEL must be written before BIST_CTRL is set, because the
BIST controller samples the backgrounds when it sees the select.

A BIST run, as the tester sees it: write TEST_SEL, write 1 to BIST_CTRL,
read BIST_STATUS until done is 1, read the fail flags and addresses, then
write 0 to BIST_CTRL. Done rises at the controller 5,130 core cycles after
the first cycle in which the engine is quiet (2,570 with one background), and
then crosses into ``tck`` in two ``tck`` cycles. After the exit the engine
resets itself and clears the map, and the readies rise 257 core cycles after
the exit.

Handshake timing
----------------

======================  ============================================================
event                   timing
======================  ============================================================
append event            ``evt_valid`` rises 25 cycles after the cycle in which the
                        measurement beat is taken, if its window was taken in an
                        earlier cycle, and otherwise 26 cycles after the cycle in
                        which the window is taken, plus one cycle for each
                        candidate after the first that the depth gate keeps (no
                        other traffic, event FIFO empty). The event is made once
                        the append's bank write is granted.
map-manager response    a few cycles after the request; an evict waits as long as
                        its index is in flight. ``mm_req_ready`` rises in the cycle
                        after the response is taken.
readies after reset     first high after edge 257 counted from the first core edge
                        that sees the reset released (behind the synchronizer)
BIST entry              after the hold, when every pipeline, the in-flight set and
                        the event FIFO are empty and no map-manager response waits
                        to be taken
======================  ============================================================

Where requests meet
-------------------

=====================================  ==========================================================
requests                               outcome
=====================================  ==========================================================
two pixels, one surfel                 The later pixel waits in dispatch until the earlier
                                       pixel's write has reached the bank, and then reads the
                                       fused record. Fusion follows pixel order exactly.
two lanes, one bank                    One access per bank and cycle. A lane read beats a lane
                                       write, lanes rotate among themselves, and the loser
                                       retries the next cycle. Only throughput changes.
lane and sweeper, one surfel           Whoever checks first holds the index and the other waits
                                       (pixel) or skips it (sweeper). Both in one cycle: the
                                       pixel enters, the sweeper skips. A cull therefore never
                                       lands on a record that a lane is updating.
map-manager evict and lane             An evict of an index in flight waits. Both in one cycle:
                                       the evict enters and the pixel waits. The pixel then reads
                                       the culled record, finds no match there, and is fused
                                       into another candidate or appended.
map-manager evict and sweeper          Both in one cycle: the evict enters, the sweeper skips.
map-manager evict and configuration    The culled record carries the stamp in force when its
beat                                   write is granted. The order is free.
map-manager load and appends           Loads and appends take indices from the same free queue,
                                       loads first. No index is handed out twice.
appends and the free queue             An append waits for the refill scan while any index is
                                       free. The pixel is dropped with a map-full event, and a
                                       load answers FULL, only when no index is free.
sweeper free and a later append        The bitmap bit of a freed index is cleared only after the
                                       free record is written, so the append that reuses the
                                       index always lands last.
cull and buffered windows              A culled index is freed two frame stamps after its cull at
                                       the earliest, so no buffered window names a reused index.
window write and window read           On one macro pair in one cycle the read wins and the
                                       window waits in the port's two-entry buffer.
configuration beat and pixels          A configuration beat waits until every earlier pixel has
                                       been written back or appended. It applies to every later
                                       pixel.
event FIFO full                        The unit with an event waits: appends, culls, and then the
                                       pixels behind them. No event is lost. A pixel that needs
                                       no event still takes a free lane slot, so intake slows and
                                       stops only once every slot holds a waiting append. At most
                                       8 + 8 x LANES + 16 accepted pixels (40 at two lanes) then
                                       owe an event: eight in the event FIFO, eight in each
                                       lane's slots, and sixteen between the port and the lanes
                                       or in the allocator.
BIST select during traffic             The readies fall. A pixel whose measurement beat and
                                       window have both been taken by then completes before
                                       BIST takes the macros. A beat whose partner has not been
                                       taken is discarded at the exit. A map-manager request
                                       that has been taken is answered.
BIST exit, trst_n during BIST          The engine resets and clears. Buffered windows and
                                       queued indices are discarded, and both streams restart at
                                       the first pixel of a tile. A beat held on a port through
                                       the exit is taken first after it, so a source holds only
                                       the first pixel of a tile, on both streams, when the
                                       select is cleared. The sources therefore finish a tile
                                       and offer nothing more until the readies have fallen.
rst_n during BIST                      The run aborts and the results are cleared. BIST starts
                                       again after the clear if the select is still set.
=====================================  ==========================================================
