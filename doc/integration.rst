Integration notes
=================

These notes are for the chip team that places ``sfu`` in the mapping
processor. The block is flat, with 25 SRAM macros inside, and is delivered as
GDS, a netlist, LEF, Liberty, SPEF and an SDC for each mode. ``make views``
writes them to ``build/flow/views``: the abstract (``sfu.lef``), a timing view
for the slow and the fast corner, each written in a session of its own
(``sfu_slow.lib``, ``sfu_fast.lib``), the functional constraints as the flow
read them (``sfu_func.sdc``), the netlist, the extracted parasitics and the
GDS. The constraints of the four modes are in ``constraints/``. The timing
views leave out the driving cell of the inputs, since the chip drives them.

Clocks
------

``clk`` must reach the block at its northeast corner, where the SoC clock
spine ends beside the clock generator. The pin lies within 10 um of the
corner and ``test_clk`` beside it. The block's own tree starts at the on-chip
clock controller next to the pins, and its insertion delay from the ``clk``
pin is specified at most 380 ps at the slow corner, to balance with the
neighbouring blocks.
The layout handed off, run 20, reads 374.3 ps at SS and 265.4 ps at FF.

``tck`` is asynchronous to ``clk``. All crossings between them inside the
block are synchronized, so the two need no relation at the top.

Resets
------

``rst_n`` may be asserted at any time, without a clock, and must be held for
at least four ``clk`` cycles. Its release is synchronized inside the block.
``trst_n`` resets the TAP alone, and must be held for at least one ``tck``
period. After ``rst_n`` is released, the engine clears its map for 256
cycles, and the readies rise 257 cycles after the first clock edge that sees
the synchronized release. Sources may hold ``valid`` high during that time.

Ports and timing budgets
------------------------

=======================  ===========  =========================================
interface                edge         budget at the block's pins
=======================  ===========  =========================================
measurement, window      west, north  272 ps input and output delay, against
                         180 um       the mean clock arrival at the port
                                      registers
map manager, events      south, east  340 ps input and output delay
                         half
TAP                      north        16 ns (40% of a ``tck`` period)
scan, test_mode          north        shift at 100 MHz; ``test_mode`` static
=======================  ===========  =========================================

Every port goes straight to or from a register placed near its pin. The pins
of a bus sit in bit order along their edge. The neighbouring blocks' pin
order follows the order written by the floorplan script.

Rendering and the map manager
-----------------------------

The engine frees a culled index two frame stamps after the cull at the
earliest, so the index maps used in frame *f* must be rendered from a map to
which every cull of stamp *f - 2* and earlier has been applied. The renderer
applies an evict to its own map when it requests it.

The renderer can tell from the event port when it has every cull event of
stamp *f - 2* and earlier, provided ``evt_ready`` is held high from the
transfer of the configuration beat that sets stamp *f - 1* until the first
event of stamp *f - 1* or later has been taken. Every such cull event then
arrives before that event, so once the renderer has taken that event and
applied the cull events before it, it can render the index maps of frame
*f*. A frame without events gives no such sign, and the renderer then waits
for a later event. If ``evt_ready`` is low in that span, a cull event can
follow events of later stamps by any number of cycles. Events and
map-manager responses are not ordered with each other.

Test
----

Production test uses three features:

* Full scan in 16 chains, ``scan_in[15:0]`` to ``scan_out[15:0]``, with
  ``test_mode`` high. Shift with ``scan_en`` high at up to 100 MHz on
  ``test_clk``; change ``scan_en`` only while ``test_clk`` is low. Capture
  with ``scan_en`` low and ``test_clk`` held low: the block's clock
  controller gives exactly two ``clk`` pulses. Each chain inverts at every
  flop.
* Memory BIST on all 25 macros, run through the TAP (see :doc:`interface`).
  It takes about 5,100 core cycles and reports a fail flag and the first
  failing address per macro.
* The TAP's IDCODE is ``0x15F01001``. Its manufacturer field is zero and
  must be set at chip integration.

Power
-----

VDD and VSS arrive from bumps on a 50 um pitch in a checkerboard, each on a
16 um pad on M9. Signals use M1 to M7 only, so the top may route over the
block on M8 and M9 only where its own power straps allow.
