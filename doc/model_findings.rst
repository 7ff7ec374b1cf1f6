Protocol models
===============

The ordering of record updates between the lanes, the allocator, the sweeper
and the map-manager port is checked by two Murphi models in ``model/``, run
by ``make model`` (outside continuous integration; it needs the ``rumur``
package):

* ``sfu_messages.m``, a model of the messages. Each unit has one request and
  one answer register, and banks, allocator, bitmap and event FIFO serve
  requests in any order after any delay. A unit that gets an answer it does
  not expect is an error.
* ``sfu_rmw.m``, a cycle model of the read-modify-write pipeline. One rule
  firing is one clock cycle. It has the check with mutual comparison and
  priority, entries entering at the end of the check cycle, write entries
  leaving at the end of *g + 1*, read data at *g + 5*, the arbiter, lane
  slots, allocator entries, the free queue, the has-free bit, the bitmap
  pipeline, the event FIFO and the frame-stamp rules.

Both pass with the rules of :doc:`plan`. The last run:

=============  ==============================================  ===========  ======
check          configuration                                   states       time
=============  ==============================================  ===========  ======
messages       one index, all units, safety and progress       900,465      25 s
messages_wide  two indices, no map-manager port, safety        18,579,146   216 s
rmw            one index, latencies as specified, safety       1,513,011    44 s
rmw_progress   read latency 2, bitmap latency 1, progress      754,953      121 s
=============  ==============================================  ===========  ======

Properties
----------

* Ownership: no index is held by two in-flight entries that may write it, no
  index is queued twice, a queued index has a free record and its bit set, a
  record in use has its bit set, and the has-free bit matches the bitmap.
* Data: no write lands over a record changed since its unit read it, appends
  and loads land on free records, a cull lands on a live record and never on
  one that a lane holds, a pixel never fuses into an index freed after its
  window was rendered, and map full is reported only with every bit set.
* Order: a surfel is updated in pixel order, append and cull events match the
  record writes, and no unexpected answer arrives.
* Progress: from every state, a state with nothing outstanding stays
  reachable, which covers a full map.

What the models leave out
-------------------------

Each check had to finish within five minutes, so both models are cut down.
The cycle model has one index, one bank, two lanes with one slot each and one
candidate per pixel, one-cycle test and blend stages (the entry is held
throughout, so only the hold is shorter), one sweeper entry, and no
confidence (every live record older than the cull window is culled). Its
progress proof runs at shorter read and bitmap latencies. The message model
has two indices only without the map-manager port and progress. Neither
model has the window-buffer sides, the depth gate, configuration values other
than the frame stamp, resets, BIST, the event-port priority or the stamp wrap
at 256. Those are covered by the testbench alone.

Broken rules and their counterexamples
--------------------------------------

Each rule was broken on purpose in the models (``MUTANT=N``), and the
checker found the counterexample. The testbench repeats each case on the
design.

===  ==============================================  ==================================================
#    broken rule                                     testbench case
===  ==============================================  ==================================================
A    check without the mutual comparison: an evict   ``review-a`` (run ``mapmgr``)
     and the sweeper both enter one index
B    free one frame stamp after the cull: a pixel    ``review-c`` (run ``mapfull``)
     fuses into an index reused after its window
     was rendered
C    map full whenever the queue is empty            ``review-d`` (run ``mapfull``)
D    the sweeper frees any invalid record: a load    ``review-2`` (run ``mapfull``)
     is overwritten by a late free
E    a lane drops its kept entry at the pick: the    ``review-4`` (run ``mapfull``)
     sweeper culls on a stale read
F    bitmap clear before the free write: an append   ``review-2`` (run ``mapfull``)
     to the freed index is overwritten
G    an append waits for a free index: the           ``review-1`` (run ``mapfull``)
     configuration beat waits behind it forever
===  ==============================================  ==================================================

Findings that the specification now states
------------------------------------------

* An index can be held twice by the in-flight set: a sweeper visit or an
  evict can pass the check on a free, even queued, index, and the allocator
  or a load then takes it from the queue without a check. Neither of the two
  writes a free record, so this is harmless. The rule is at most one entry
  that may write an index, and the ownership assertion in dispatch exempts
  these pairs.
* An index counts as free from the cycle its bitmap bit is cleared, a few
  cycles after the free write, so a pixel may still be dropped as map full
  while a free is on its way into the bitmap.
* The two-stamp free is safe only if a window names surfels live when it was
  rendered and an index map used in frame *f* was rendered no earlier than
  frame *f - 1*. The renderer and map manager must apply cull events before
  the next frame's index maps are rendered (:doc:`integration`).
* The sweeper compares ages with the frame stamp current at its decision.
* Events and map-manager responses are not ordered with each other.
