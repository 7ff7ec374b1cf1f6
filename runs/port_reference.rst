Port reference, synchronizer chain and clock port buffer
========================================================

Sign-off's whole run on run 10 (commit ``87834fd``, ``-j 5``) and a clean
clone's CI run on the same commit failed three items that the flow had
passed::

    fail setup/func/SS: -0.012909 ns (at least 0), mm_req_data[11] to
        u_mm_port.record[11]$_DFFE_PP_/D; 28 of 68146 endpoints miss
    fail synchroniser/u_bist_ctrl.done: u_tap.bist_select to
        u_bist_ctrl.u_select_sync.meta: stage 1 of 2 ... feeds scan_lockup_2074,
        u_bist_ctrl.u_select_sync.q
    fail port_buffers: 1 ports meet logic with no buffer or pad between: clk

Causes
------

Port reference. The SDC times the ports from the register nearest the mean
clock arrival, and takes that register from the arrivals it finds when it is
read. Every stage after the tree read the SDC before its parasitics, so the
reference came from wires that were not yet annotated. On run 10 that
register arrived at 369.6 ps at SS once the SPEF was read, while sign-off's
reference arrived at 388.4 ps. The flow saw +5.7 ps on the worst
map-manager input and sign-off -12.9 ps. The same early reference made hold
at the inputs look worse than it was, so repair had padded those paths with
up to four hold buffers (hold slack 50 ps at FF on the worst one afterwards).
Reading the SDC and then the SPEF again in the same session gave -8.8 ps on
that path, close to sign-off.

Synchronizer in the chain. The tree stage stitches the chains again by tree
branch. Run 10's gate copies put the two stages of the BIST select
synchronizer on different branches, so a lockup latch went between them, and
the first stage then fed two cells.

Clock port. Run 10 removed the tree's root buffer ahead of the clock
controller's gate to save about 20 ps, which left the gate on the port's net.

Fixes (run 11, commit ``cb82e35``)
----------------------------------

* After the tree, every stage that times or repairs reads the SDC again once
  its parasitics are read or estimated, and then the parasitics again. The
  hand-off views do the same.
* A synchronizer's second stage follows its first in the chain, with no
  lockup latch between them, and a chain never ends between the two. The
  shift round of the ECO repairs that hop's hold like any other.
* The root buffer stays and is a BUFx4f, which loads the port less than the
  BUFx16f that the tree builder puts there.

Results
-------

Run 11 is run from placement on (the chain order changes there). Slow
corner, func, from the flow's reports, and the own checks:

==========================  ===============  ===============
figure                      run 10           run 11
==========================  ===============  ===============
place                       -76.3 ps         -44.7 ps
cts                         +8.8 ps          -42.4 ps
groute                      +11.1 ps         +2.0 ps
droute                      +8.6 ps          +7.0 ps
eco setup                   +4.8 ps          +6.3 ps
eco hold (FF)               +8.0 ps          +7.5 ps
global-route overflow       236 tracks       241 tracks
router violations           0                0
insertion, SS / FF          409.6 / 264.3    440.9 / 287.1
skew, SS / FF               53.9 / 40.8      44.7 / 36.0
SLVT share                  15.4%            17.2%
hold-buffer area            5.06%            4.89%
utilization, routed         67.5%            68.1%
cells after routing         150,078          154,095
==========================  ===============  ===============

The placed figure moved by 32 ps with nothing but the chain order changed,
which shows how much noise the placed bar carries. After the tree the flow
now reads the port budgets as sign-off does, so its setup figures are
stricter than before. Insertion rose by 31 ps: the port buffer costs about
16 ps, and the rest came with the new placement. The gate-level reset, shift,
capture and BIST runs pass on run 11's netlist (BIST done 5,144 core cycles
after the select).
