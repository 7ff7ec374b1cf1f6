Surfel fusion engine
====================

The surfel fusion engine (``sfu``) fuses world-frame depth measurements from
the headset cameras into a map of 4,096 surfels. Every pixel arrives twice:
as a measurement on the 160-bit measurement stream and as its 4x4
supersampled index-map window on the 512-bit window stream. The depth gate
keeps the four candidate surfels nearest the measured depth, a fusion lane
reads them from the surfel banks, picks the best match and writes the fused
record back, and the allocator appends the pixels that matched nothing. A
sweeper culls surfels of low confidence that have not been seen for a while.
With four lanes the engine takes one pixel per clock at 1.47 GHz as long as
no two requests meet on one bank.

The block is implemented flat in ASAP7 with 25 SRAM macros, full scan,
memory BIST and an IEEE 1149.1 TAP. Ports and registers are listed in
:doc:`interface`, and the notes for chip integration are in
:doc:`integration`.
The floorplan, clock tree and power grid are in :doc:`floorplan`, and the
protocol models and their findings in :doc:`model_findings`.

.. contents::
   :local:
   :depth: 1

Data formats
------------

All fields are two's complement where marked signed, otherwise unsigned.
Bit 0 is the least significant bit of a word.

Measurement beat
~~~~~~~~~~~~~~~~

A pixel beat on ``meas_tdata`` (``meas_tuser`` low):

========  =========  ======  ===============================================
bits      field      signed  unit
========  =========  ======  ===============================================
23:0      px         yes     position x, 2\ :sup:`-12` m (range +-2,048 m)
47:24     py         yes     position y, 2\ :sup:`-12` m
71:48     pz         yes     position z, 2\ :sup:`-12` m
87:72     nx         yes     normal x, Q1.14
103:88    ny         yes     normal y, Q1.14
119:104   nz         yes     normal z, Q1.14
135:120   depth      no      camera depth, same unit as the rendered depth
147:136   radius     no      radius, 2\ :sup:`-12` m
159:148   weight     no      measurement weight, 2\ :sup:`-8`
========  =========  ======  ===============================================

Configuration beat
~~~~~~~~~~~~~~~~~~

A beat with ``meas_tuser`` high carries the whole engine configuration.
Reserved bits are ignored and should be zero. A configuration beat has no
window and does not count as a pixel.

============  ==============  ======  ==================================  ===========
bits          field           signed  meaning                             reset value
============  ==============  ======  ==================================  ===========
15:0          depth_gate      no      largest depth difference            256
31:16         normal_gate     yes     least normal dot product, Q1.14     11585
40:32         cull_conf       no      cull below this confidence          0
55:48         cull_window     no      cull when older than this           255
71:64         frame_stamp     no      stamp of the current frame          0
============  ==============  ======  ==================================  ===========

The reset normal gate is cos 45 degrees. With ``cull_conf`` at zero the
sweeper culls nothing.

Window
~~~~~~

A window beat holds 16 subpixels of 32 bits, subpixel *k* in bits
``32k+31:32k``. Subpixel *k* is row ``k/4``, column ``k%4`` of the 4x4
footprint.

=====  ======  ==================================================
bits   field   meaning
=====  ======  ==================================================
11:0   index   surfel index rendered at this subpixel
12     valid   the subpixel shows a surfel
15:13  spare   ignored
31:16  depth   rendered depth, same unit as the measured depth
=====  ======  ==================================================

Surfel record
~~~~~~~~~~~~~

A record is one 128-bit bank word. Surfel index *i* lives in bank
``i[3:0]`` at row ``i[11:4]``.

=========  ======  ======  ================================================
bits       field   signed  unit
=========  ======  ======  ================================================
23:0       px      yes     position x, 2\ :sup:`-12` m
47:24      py      yes     position y
71:48      pz      yes     position z
81:72      nx      yes     normal x, Q1.8
91:82      ny      yes     normal y, Q1.8
101:92     nz      yes     normal z, Q1.8
109:102    radius  no      radius, 2\ :sup:`-8` m
118:110    conf    no      confidence, 2\ :sup:`-4`, at most 511
126:119    stamp   no      frame stamp of the last write
127        valid   no      the record is live
=========  ======  ======  ================================================

A record with ``valid`` low is free or culled. A free record is all zeros.
A culled record has ``valid`` low, ``conf`` equal to 1, ``stamp`` equal to the
frame stamp of its cull and every other bit zero. The engine writes only
these two invalid forms, and it takes any invalid record whose ``conf`` bit 0
(record bit 110) is set for a culled one.

Event
~~~~~

=======  ======  ============================================================
bits     field   meaning
=======  ======  ============================================================
31:0     seq     pixel sequence number (append, map full, tile misaligned),
                 zero for a cull
39:32    --      zero
47:40    stamp   current frame stamp when the event was made
59:48    index   surfel index (append, cull), otherwise zero
63:60    kind    1 append, 2 cull, 3 map full, 4 tile misaligned
=======  ======  ============================================================

The pixel sequence number counts pixel beats accepted on the measurement
stream since the last engine reset, from 0, and wraps at 2\ :sup:`32`.
Configuration beats are not counted.

Data flow
---------

Intake
~~~~~~

Windows are written into the window buffer as they arrive. Measurement beats
enter a FIFO of eight beats, and the intake pairs the beat at its head with
the next window in order. The pair goes to the depth gate with the pixel's
sequence number. The window stream has a two-entry buffer at the port. The
measurement FIFO's ready is registered, so at most eight measurement beats
are taken ahead of their windows.

A configuration beat at the head of the FIFO waits until every earlier pixel
has been written back or appended (depth gate, dispatch, lanes and allocator
empty). It then replaces the configuration in one cycle, and every later
pixel sees the new values. Windows are not consumed by configuration beats.

A tile ends with ``meas_tlast`` on the measurement stream and ``win_tlast``
on the window stream. A window side holds at most 128 windows, so the 128th
window of a tile ends the tile even without ``win_tlast``. When a pixel is
paired, the intake compares ``meas_tlast`` with the window's end-of-tile flag.
On a mismatch it sends a tile-misaligned event with the pixel's sequence
number and processes the pixel as usual. Pairing goes on window by window, so
the streams stay paired in order, and the window buffer's sides follow the
window stream.

Window buffer
~~~~~~~~~~~~~

Eight ``fakeram7_64x256`` macros form two sides of four. A side holds one tile
in two macro pairs, each pair 512 bits wide and 64 deep. Window *n* of a tile
(from 0) goes to pair ``n[0]`` at address ``n[6:1]`` of the side being
written. The side switches at the end of every tile. A side can be written
again only when every window in it has been read. The window stream can run
ahead of the measurement stream by both sides (two tiles) and the two windows
of the port buffer. A read reaches the macros one cycle after the request,
the macros drive the data in the cycle after that, and the selected pair is
registered at its end, so the window is ready three cycles after the
request. Only the selected 512 bits are registered.

A write and a read can meet on one pair only when both are on the same side.
The read wins and the window waits in a two-entry buffer at the port, whose
ready is registered. Reads set the pace of the whole engine and never lose a
cycle, so a backlog of writes drains instead of repeating. (Giving the write
priority, as first planned, locked streams in step into a repeating stall
under output backpressure: 883 pixels per 1,000 cycles in the workload run
against 999 with the read first.) A measurement that arrives before its
window waits in the FIFO of eight beats. A measurement beat leaves the FIFO
only when its pixel goes to the depth gate, and windows are read at most
three ahead into a three-slot buffer in front of the depth gate.
``win_tready`` falls when the side to be written still holds unread windows.

Depth gate
~~~~~~~~~~

The depth gate picks up to four candidate surfels for a pixel from its 16
subpixels, in four pipeline stages at one pixel per cycle:

#. Subpixel *k* is eligible when its ``valid`` bit is set and
   ``|rendered depth - measured depth| <= depth_gate``.
#. An eligible subpixel whose index equals that of an eligible subpixel with a
   lower number is dropped, so each surfel appears once.
#. The key of a subpixel is ``|rendered depth - measured depth|``. The four
   remaining subpixels with the smallest keys are kept, ties going to the
   lower subpixel number.
#. They are listed in order of increasing key (ties by subpixel number) as
   candidates 0 to 3. Unused candidates are marked invalid.

A pixel can leave with no candidate. It then goes to a lane like any other
pixel and is appended.

Dispatch and the in-flight set
------------------------------

Dispatch hands each gated pixel, in order, to the next lane that can take it.
Lanes are tried round robin from the lane after the one that took the last
pixel. A lane can take a pixel when it has a free slot and took no pixel in
the previous three cycles.

The in-flight set holds the index of every record that some unit may still
write. Its entries are:

============================  ============  =================================
owner                         entries       span
============================  ============  =================================
each lane                     8 slots x 4   admission to the cycle after the
                                            write (or hand-off to the
                                            allocator)
allocator                     6             index taken from the queue to the
                                            cycle after the write
sweeper                       2             check to the cycle after the
                                            write, or to the decision not to
                                            write
map-manager port              2             check (evict) or index taken
                                            (load) to the cycle after the
                                            write, or, when nothing is
                                            written, to the cycle in which
                                            the response is made
============================  ============  =================================

That is 138 entries at four lanes. A lane's four candidate indices enter
together, and the three that it does not pick leave when it picks. With no
match all four leave at the pick.

The check
~~~~~~~~~

Three requesters check indices against the set: the pixel at the head of
dispatch (its valid candidates), the sweeper (one index) and the map-manager
port for an evict (one index). In one cycle each requester's indices are
compared with every valid entry, and also with the indices of the other two
requesters. An index that matches an entry blocks its requester. When two
requesters present the same index in the same cycle, only one of them may
enter, in the order map-manager port, then pixel, then sweeper. A requester
that passes enters its entries at the end of the same cycle, so the next
cycle's check sees them.

A blocked pixel stalls dispatch, and pixels behind it wait, so pixels are
never reordered. A blocked sweeper index is skipped. The sweeper also skips
an index that is a candidate of the pixel at the head of dispatch, admitted
or not, or of the pixel offered behind it, so that it never stalls the pixel
stream (it comes back to the index on its next pass). A blocked evict waits and
tries again every cycle.

The allocator and the map-manager port's load take indices from the free queue
and enter them without a check, because a queued index has its bitmap bit set
and a free record, which no other unit writes. A sweeper visit or an evict may
still hold an entry for such an index, having passed its check while the
record was free. Neither of them writes a free record, so the rule that holds
is at most one entry that may write an index, not one entry per index.

Bank arbiter and crossbars
--------------------------

Each of the 16 banks takes one access per cycle. The arbiter sees every
requester's request in the same cycle and grants, per bank, in this order:

#. the map-manager port,
#. lane reads, round robin among lanes,
#. lane writes, round robin among lanes,
#. the allocator's write,
#. the sweeper.

Lane reads go before writes. A lane reads the candidates of one pixel every
four cycles and cannot make up a lost cycle, so a read that loses costs
throughput, while a write that loses waits in its slot at no cost as long as
a slot is free.

The sweeper and the map-manager port share one read return bus, so the
sweeper is never granted a read in a cycle in which the map-manager port is
granted one. A request that is not granted stays and is presented again the
next cycle. A write that loses keeps its in-flight entry.

An access granted in cycle *g* is registered beside its macro at the end of
*g*, and the macro reads or writes at the end of *g + 1*. Read data is
registered beside the macro at the end of *g + 2*, gated onto its requester's
return bus in *g + 3*, combined over the banks and registered in the band at
the end of *g + 3*, and registered again at the lane at the end of *g + 4*. A
requester therefore has its read data in cycle *g + 5*. A write's in-flight
entry leaves at the end of *g + 1*, so a check in *g + 2* sees the index free,
and a read granted then reads the written data.

Fusion lanes
------------

A lane has eight pixel slots and takes at most one pixel every four cycles.
The pixel bus is registered at the lane, so a pixel enters its slot four
cycles before the read of its first candidate reaches the macro. The lane
reads the valid candidates of each pixel on consecutive cycles, pixels in
order of admission, and processes the records as they return. The blend
computes one component per cycle on shared units, so a pixel's last read (or
its empty request) waits until four cycles after the previous pixel's last
read. Without contention this never delays a read. The slot doubles as the
write buffer: the fused record overwrites the pixel's fields as they are
finished.

Match test
~~~~~~~~~~

For a candidate record *r* and the measured normal *m* (Q1.14):

* the record must be live (``valid`` set), and
* ``nx_r*m_x + ny_r*m_y + nz_r*m_z >= normal_gate * 256``, computed exactly
  on the signed products (a Q1.8 by Q1.14 product is Q2.22, and the gate in
  Q1.14 is scaled by 256 to the same point).

Of the candidates that pass, the one with the highest ``conf`` is picked, ties
going to the lower candidate number. With none the pixel is unmatched and is
handed to the allocator.

Fusion
~~~~~~

Let *c* be the picked record's confidence and *w* the measurement's weight in
confidence units, ``w = max(1, weight >> 4)``, so that ``1 <= w <= 255``.
Let ``s = c + w`` and ``q = floor(2^18 / s)``. The written record is:

* ``p_i' = p_i + ((w * (pm_i - p_i)) * q + 2^17) >>> 18`` for each position
  component, where ``pm`` is the measured position and ``>>>`` an arithmetic
  shift (rounding to nearest, halves towards plus infinity). The result stays
  between ``p_i`` and ``pm_i``.
* ``r' = r + ((w * (rm - r)) * q + 2^17) >>> 18``, where ``rm = radius >> 4``.
* The normal is blended and renormalized, below.
* ``c' = min(511, c + w)``.
* ``stamp`` is the current frame stamp, and ``valid`` is 1.

The normal: let ``m_i = nm_i >>> 6`` (the measured normal in Q1.8, rounded
towards minus infinity) and ``v_i = c * n_i + w * m_i``. Let
``Q = v_x^2 + v_y^2 + v_z^2``. If ``Q`` is zero the normal is unchanged.
Otherwise let ``L`` be the position of the most significant one of ``Q``,
``e = floor(L / 2)``, and normalize ``Q`` into 16 bits:
``f = Q >> (2e - 14)`` when ``2e >= 14``, else ``f = Q << (14 - 2e)``, so that
``2^14 <= f < 2^16``. With ``j = f >> 8`` (64 to 255) the reciprocal square
root comes from a table,
``R(j) = floor(2^16 / sqrt((j + 0.5) / 64) + 0.5)``, and the new component is
``n_i' = clamp((v_i * R(j) + 2^(e+7)) >>> (e + 8), -512, 511)``. The table has
192 entries between 32,800 and 65,281. It is generated by
``rtl/gen_rsqrt_table.py`` into ``rtl/sfu_rsqrt_rom.sv``.

Pipeline
~~~~~~~~

The read-modify-write loop of one candidate, counted from the macro read of
candidate 0 (cycle 0), is 24 cycles without contention, the budget:

=======================================================  ========
step                                                     cycle
=======================================================  ========
macro read and read-data register at the macro           0 to 1
read crossbar, row register and lane register            2 to 3
validity and normal test, three stages, candidate 0      4 to 6
candidate 3 tested (four reads on consecutive cycles)    9
best match, confidence written to the slot               10
c * n + w * m, x, y and z on consecutive cycles          10 to 13
squared length Q                                         12 to 15
table index and reciprocal square root                   16 to 17
p - pm, position and radius written to the slot          16 to 22
v * R, rounded, shifted and clamped, written             18 to 22
write port loaded                                        22
write crossbar and bank input register                   23
macro write                                              24
=======================================================  ========

The divider for ``q`` runs on every live candidate while it is tested, so
that ``q`` is ready at the pick.

A slot is occupied from admission (four cycles before cycle 0) to the cycle
after the write, about 28 cycles, so a lane taking a pixel every four cycles
needs seven slots. The eighth covers contention.

Unmatched pixels
~~~~~~~~~~~~~~~~

An unmatched pixel is handed to the allocator as a new record: valid, the
measured position, the normal ``m`` (measured normal ``>>> 6``), radius
``radius >> 4``, confidence ``w``, and the current frame stamp. The slot is
freed when the allocator takes it.

Allocator
---------

The allocator keeps a queue of 16 free indices. An index is queued only
after its bitmap bit has been set, through the bitmap's read-modify-write
pipeline. A word of the bitmap covers indices ``64w`` to ``64w + 63``
(``index[11:6]`` is the word, ``index[5:0]`` the bit). The allocator also
keeps one has-free bit per word, which is set when the word has a clear bit,
so the refill scan skips full words and finds a free index within a few cycles
wherever it is.

The allocator takes one append per cycle from the lanes (round robin) and
map-manager loads. An append takes the index at the head of the queue, enters
it in the in-flight set, writes the record through the bank arbiter and sends
an append event with the index and the pixel's sequence number. When the
queue is empty but some word still has a free bit, the append waits for the
scan. Only when no index is free at all (queue empty and no has-free bit set)
is the pixel dropped with a map-full event, and a load then gets a full
status. The engine never waits for a free index that does not exist, so a
full map cannot stall the traffic (design review finding 1).

All bitmap updates pass one read-modify-write pipeline with forwarding: the
refill scan's set, and the sweeper's clear of a freed index. A freed index's
bit is cleared only after its free record has been written, so an append at
that index always lands after the free.

Sweeper
-------

The sweeper walks the indices upward from 0 to 4,095 and starts again at 0,
one index at a time, using only bank cycles that no other requester wants.
It visits one index about every eight cycles when it has the banks, a pass
in about 33,000 cycles. For each index it checks the in-flight set. A
blocked index is skipped. Otherwise it holds an entry, reads the record, and
decides:

* a live record with ``conf < cull_conf`` and an age
  ``(frame_stamp - stamp) mod 256`` greater than ``cull_window`` is written
  culled with the current frame stamp, and a cull event is sent;
* a culled record whose age ``(frame_stamp - stamp) mod 256`` is at least 2
  is written free, and then its bitmap bit is cleared;
* anything else is left alone.

It drops its entry the cycle after the write, or once it has decided not to
write. Free records and queued indices are never written (a queued index has
a free record).

A culled index is freed at the first visit at which its age is at least 2.
Windows can be buffered well ahead of their measurements (see Window buffer),
so when the frame stamp first moves on after a cull, windows rendered before
the cull may still be waiting. Waiting one more frame stamp ensures that
every window naming the index has been consumed before it is reused (plan
review case 3). An index map rendered before a cull therefore
never names a reused index.

Map-manager port
----------------

The map manager loads and evicts records one request at a time, and the
responses come back in order. A request is accepted when the port is idle and
its logic is not in reset, clear or BIST.

* A load (op 0) takes a free index, writes ``mm_req_data`` there with
  ``valid`` forced to 1, and answers OK with the index and the record as
  written. With no free index it answers FULL and writes nothing.
* An evict (op 1) of ``mm_req_index`` waits until the index is not in flight,
  enters it, and reads the record. A live record is written culled with the
  current frame stamp, like a cull, and the answer is OK with the record as
  read. An invalid record is not written, and the answer is EMPTY with the
  record as read.
* Ops 2 and 3 answer BAD_OP at once.

A FULL or BAD_OP response carries index 0 and data 0.

No event is sent for a load or an evict.

Event port
----------

Appends, map-full errors, culls and tile-misaligned errors enter one FIFO of
eight events and leave on the event stream. When the FIFO is full, the unit
that has an event waits, so events are never lost. When more than one event
is ready in the same cycle, the allocator goes first, then the sweeper, then
the intake.

Clocks, resets and modes
------------------------

Clock root
~~~~~~~~~~

``clk`` enters at the northeast corner. The on-chip clock controller beside it
drives the whole core tree. ``test_clk`` is gated by ``test_mode`` and
``scan_en`` directly, which the tester changes only while ``test_clk`` is
low, so leaving shift needs no ``test_clk`` edge. ``clk`` passes an
integrated clock gate whose enable is high in functional and BIST operation
(``test_mode`` low). In capture (``test_mode`` high, ``scan_en`` low) the
controller synchronizes the fall of ``scan_en`` into ``clk`` and then opens
the gate for exactly two ``clk`` pulses, launch and capture. The two branches
are combined by an OR gate. The controller's own registers run on the raw
``clk`` and are not scanned.

======== =========== ========= ========================== =====================
mode     test_mode   scan_en   clock at the registers     use
======== =========== ========= ========================== =====================
func     0           0         ``clk``, 0.680 ns          normal operation
shift    1           1         ``test_clk``, 10 ns        scan load and unload
capture  1           0         ``clk``, two pulses        at-speed capture
bist     0           0         ``clk``, 0.680 ns          BIST selected
======== =========== ========= ========================== =====================

Clock gates with a test enable from ``scan_en`` gate each lane, each window
buffer side, the sweeper, and the BIST controller with its collars.

Resets
~~~~~~

``rst_n`` is sampled by a two-flop synchronizer on the core clock, so both
its assertion and its release reach the core on the second clock edge. The
core uses the synchronized reset as a synchronous reset, because no ASAP7
scan flop has an asynchronous one, and the synchronizer has no asynchronous
clear either: a clear would carry the raw pin straight to the data and enable
pins of the core's registers. In ``test_mode`` the synchronizer is bypassed.
The synchronized reset, delayed by one register, is the engine reset. Every
unit has its own copy of that register, so the reset reaches each unit from
a nearby flop. An exit from BIST produces the same engine reset for one
cycle.

The engine reset returns every unit of the engine to its idle state: the
skid buffers, FIFOs and window pointers are emptied (buffered windows are
discarded), the in-flight set, lanes, allocator queue, sweeper and
map-manager port are cleared, the event FIFO is emptied and the configuration
returns to its reset values. After the engine reset, the engine writes every
record free and clears the bitmap in 256 cycles, and every ready stays low
until that clear is done. Both streams must then restart at the first pixel
of a tile. A beat held on a port through the reset is taken first when the
readies rise, so a source then holds either nothing or the first pixel of a
tile, on both streams.

The readies rise at a fixed time after reset. Counting the core clock edges
from the first one that samples ``rst_n`` high behind the synchronizer (in
``test_mode`` the first edge with ``rst_n`` high, in functional mode the
third), edge 1 ends the engine reset, the clear runs in the 256 cycles that
follow, and ``meas_tready``, ``win_tready`` and ``mm_req_ready`` are first high
after edge 257, as the clear ends. A testbench can count the clock
controller's capture pulses by this.

``trst_n`` resets the TAP alone. It clears the TAP's BIST select, so a BIST
run in progress ends as if the select had been cleared (below).

Minimum reset lengths and the cases that they must cover:

=========  =================  ==============================================
reset      minimum length     reason
=========  =================  ==============================================
rst_n      4 ``clk`` cycles   two synchronizer stages, the engine reset
                              register and one cycle of engine reset; every
                              pipeline and handshake of the core is cleared by
                              one cycle of engine reset
trst_n     1 ``tck`` period   the TAP's registers clear asynchronously, and
                              the BIST select then crosses into ``clk`` in two
                              ``clk`` cycles, far less than a ``tck`` period
=========  =================  ==============================================

A core reset during a BIST run aborts it. The collars' results are cleared.
If the TAP's select is still set after the reset, BIST starts again once the
clear is done. A core reset during a transfer of the select from ``tck`` to
``clk`` leaves the select where the TAP holds it: the synchronizer's second
stage settles within two cycles, and the controller acts on it after the
reset. A TAP reset during a transfer clears the select, and the controller
sees either a short select (it enters hold, then exits with the clear) or
none.

No port accepts a transfer while the logic behind it is in reset, in the
clear or in BIST: ``meas_tready``, ``win_tready`` and ``mm_req_ready`` are low
from the engine reset until the clear ends and while BIST holds or owns the
macros. ``evt_valid`` and ``mm_rsp_valid`` are low during the engine reset.

Memory BIST
-----------

The TAP's BIST select is synchronized into ``clk``. The controller then raises
its hold, which lowers ``meas_tready``, ``win_tready`` and ``mm_req_ready``
one cycle later and stops the sweeper. The ports' hold is a register, so a
transfer can still be taken in the first cycle of the hold.

Apart from the sweeper, the hold stops only the three ports. The window
buffer keeps writing windows from its port buffer into the macros, and the
intake keeps reading them, until BIST owns the macros. The engine counts as busy
while a window in the port buffer can be written, while a configuration beat
waits at the head of the measurement FIFO, and while a measurement beat in
the FIFO can be paired with a window in the buffer. Every pixel whose
measurement beat and window were both taken therefore completes, and its
event is sent, before BIST takes the macros. A beat whose partner was not
taken is discarded by the exit's engine reset, and BIST does not wait for
it. That covers a measurement beat without its window, a window without its
measurement beat, and every beat queued behind such a measurement beat,
configuration beats included.

The controller waits until the engine has been quiet for two cycles (every
pipeline empty, the in-flight set empty, the event FIFO drained and no
map-manager response waiting to be taken), then takes all 25 macros and runs
March C- with the data backgrounds that TEST_SEL selects (both after reset)
on all of them at once:

.. code-block:: text

   up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

The addresses run over 0 to 255. A macro of 64 words takes part only in
addresses 0 to 63, which keeps each element's address order. Background 0 is
solid (every bit equal to the element's value) and background 1 alternating
(bit *k* is the element's value XOR *k*\ [0]). One operation takes one cycle,
so both backgrounds take 10 x 256 x 2 = 5,120 cycles, and the two cycles that
confirm the engine quiet and the eight that drain the compare pipeline add
ten more, well inside the 20,000 cycles allowed.

Each collar compares read data with the expected pattern two cycles after
the read, keeps a sticky fail flag, and keeps the address of the first
failing read. The window buffer's macros have no read-data register, so
their collars compare the macro output a cycle earlier into one flag per
32-bit group and combine the flags at the same point.

March C- detects stuck-at faults, transition faults in both directions,
coupling faults between any two cells, and address decoder faults. Bridges
between neighbouring cells, modelled as wired-AND or wired-OR of the two
cells as in "Test intégré des circuits digitaux" (chapter I, section III.2)
and "Diseño para testabilidad" (section 16.2), are detected as follows. A
bridge between the same bit of neighbouring addresses behaves as a coupling
fault between two words and is caught by the march elements that write one
word and read the other with opposite values. A bridge between neighbouring
bits of one word needs the two bits to hold opposite values, which the solid
background never gives and the alternating background always gives.
Neighbour means logical neighbour, because the kit's macros have no drawn
array.

When the select is cleared (or ``trst_n`` clears it) the controller releases
the macros and produces the engine reset, so every exit from BIST, with or
without a completed run, resets the engine and runs the 256-cycle clear
before the readies rise (design review finding 7, plan review case 5).

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. ``tdo`` and
``tdo_en`` change on the falling edge of ``tck``, so ``tdo_en`` is high from
the falling edge after entering Shift-IR or Shift-DR to the falling edge
after leaving it. The instruction register captures ``0001`` and selects
IDCODE in Test-Logic-Reset. Test-Logic-Reset, by ``trst_n`` or by TMS,
returns BIST_CTRL to 0 and TEST_SEL to 11.

=============  ======  ==========  ==========================================
instruction    code    DR length   data register
=============  ======  ==========  ==========================================
IDCODE         0001    32          ``0x15F01001``: version 1, part 0x5F01,
                                   manufacturer field 0 (set at chip
                                   integration), bit 0 set
BIST_CTRL      1000    1           BIST select; 1 starts BIST, 0 ends it
BIST_STATUS    1001    227         read only, below
TEST_SEL       1010    2           BIST backgrounds: bit 0 solid, bit 1
                                   alternating, reset value 11
BYPASS         1111    1           bypass; every other code also selects it
=============  ======  ==========  ==========================================

BIST_STATUS is, from the most significant bit: done, active, then for macros
24 down to 0 a fail flag followed by an 8-bit first failing address. Macros
0 to 15 are the surfel banks, 16 to 23 the window macros (side 0 pair 0 low
and high half, side 0 pair 1 low and high, then side 1 the same) and 24 the
bitmap. Active means that BIST owns the macros, from the start of the march
to the exit. The done bit is synchronized into ``tck``. The results are
stable once done is 1, and are valid only then. Done and active read 0 from
the exit on, so the results are read before BIST_CTRL is written 0. A core
reset clears the synchronized done bit at once, a core cycle before the
controller clears done and two before the collars clear their results, so
BIST_STATUS reads either done 0 or done 1 with the results of the run.

Scan
----

Every flop on the core clock is scanned, in 16 chains whose lengths differ by
at most one flop. The TAP, the clock controller and the reset synchronizer
stay out of the chains. The chains are stitched by placement after global
placement, with a lockup latch wherever a chain passes from one clock-gate
domain or tree branch to another. ASAP7's scan flop has only an inverted
output, so every chain inverts at every flop, and the shift test allows for
it.

RTL freeze
----------

The RTL is frozen at commit ``f137b9d`` (LANES = 2), after the first whole
sign-off run and two rounds of timing fixes from the placed and routed
reports. From then on an RTL change needs a reason from a report, a review
finding or a failing test, and its commit gives that reason. The outline was
fixed on the frozen netlist: a core of 341.982 x 256.500 um and a die of
344.142 x 258.660 um (0.0890 mm2), as :doc:`floorplan` derives it.
