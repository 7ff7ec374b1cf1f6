First whole sign-off run
========================

``signoff run signoff/sfu.toml -j 3 --record`` ran on the routed design of
run 6 (commit ``4488b30``): 139,438 cells after routing, 11,496 taps and 25
macros, on a die of 343.8 x 258.4 um. It stayed within about 20 GB. After 2 h
46 min the checks below had finished; drc, routing, clocks, sdc, constrained,
exceptions, mutants, goals, faults and record were still running when these
records were written, so the run has no verdict yet and ``runs/signoff.csv``
is not written. The frozen RTL (run 7) came later and was not run whole;
the CI run checks it (macros, grid, routing and slack on its routed design,
the early run on its placed design, and the bench checks).

========== ======= ==========================================================
check      verdict notes
========== ======= ==========================================================
size       PASS    107,350 synthesized cells
design     PASS
structure  PASS    2,560 lockup latches and 56 unread input bits listed
bench      PASS    twelve runs
coverage   PASS
placement  PASS    taps and legality
equiv      PASS    final netlist against the synthesized one
lvs        PASS    no ASAP7 deck: metal and vias traced to the cells' pins
crossings  FAIL    reset/rst_n, see below; the other 11 items pass
grid       PASS
rtl        PASS    658 of 96,175 compare points rest on 20,000 random
                   cycles (the blend's confidence products)
gatesim    FAIL    0 of 24, see below
power      PASS
macros     PASS
electrical FAIL    20 pins up to 2.9 ps over the 0.32 ns slew limit at SS;
                   evt_valid and win_tvalid without a port buffer
parasitics PASS
slack      FAIL    setup -51.9 ps at SS in func, capture and bist, 245
                   endpoints (mm_req_op[1] into u_mm_port.state); hold and
                   the FF and TT corners pass in every mode
corners    PASS
ir         PASS    1.69% on VDD and 1.66% on VSS against 2.4%
antenna    N/A     the kit has no antenna rules
========== ======= ==========================================================

Crossings
---------

The reset entry fails because the search follows ``rst_n`` through the
test-mode bypass of the reset synchronizer (``rst_sync_n = test_mode ? rst_n
: sync_n``) into the engine reset, the port holds, the BIST controller and the
clock-gate enables, although ``set_case_analysis 0`` on ``test_mode`` shuts
that bypass in func and bist. An earlier search (before commit ``bc9893f``)
showed a real fault of the same kind: the synchronizer's asynchronous clear
carried the raw pin to the core's data pins, and the synchronizer now samples
the pin instead. The row stands in ``signoff/pending`` as a tool item, and
``make check-reset`` traces ``rst_n`` in the final layout to the first stage
and the bypass gates alone.

Gate-level bench
----------------

Every run passes on both netlists from the first random start and fails from
the other two and from all ones. The failures come in the first cycles: an
event with reserved bits, a map-manager response without a request or
withdrawn before it was taken. Since the reset synchronizer samples ``rst_n``
(commit ``bc9893f``), the engine reset reaches the ports on the third clock
edge of the reset, and the bench's monitors judge the event and map-manager
outputs from the first edge, while the registers still hold their start
values. The bench must not judge those outputs before the reset has acted;
that change is not made yet. The capture run from all ones also counted
258 pulses without the readies rising, which needs a look of its own.
