Runs
====

Each row is one run of the flow that decided something. Timing is the placed
design at the slow corner with ideal clocks, scan flops, clock gates, 5% OCV
derates and the locked uncertainties, as ``flow/report_modes.tcl`` reports it
(func, capture and bist time the same core clock and agree). No run has
reached the clock tree or routing yet, so overflow is the placer's final
density overflow and there is no DRC count. Area is the synthesized cell area
without the 35,155 um2 of macros.

=====  ============  =====  ==========  ========  =========  ============  ======  ========  ==============  ===============
run    commit        LANES  stage       cells     WNS (ps)   TNS (ns)      hold    overflow  DRC             area (um2)
=====  ============  =====  ==========  ========  =========  ============  ======  ========  ==============  ===============
1      before        4      synthesis   229,114   -294 est.  --            --      --        --              67,134
       ``8ac3957``
2      ``8ac3957``   1-3    synthesis   104,587   --         --            --      --        --              49,492 / 53,758
       to                                133,060                                                            / 58,216
       ``4c1b2e3``                       164,468
3      ``57fabd1``   4      placement   197,038   -291.4     -508.4        +19.8   0.099     not routed      62,864
4      ``0034199``   2      placement   132,862   -649.5     -385.5        +18.7   0.098     not routed      53,814
5      ``7638034``   2      placement   109,285   -247.3     -245.7        -5.2    0.099     not routed      51,745
=====  ============  =====  ==========  ========  =========  ============  ======  ========  ==============  ===============

Records: :doc:`first_synthesis`, :doc:`lanes_setting`, :doc:`first_placement`,
:doc:`clock_gating`.

Equivalence
-----------

The equivalence checker ran on the synthesized netlist at LANES = 2 (commit
``57e74b8``, with the job's input list corrected in the next commit) and
ended after 540 s without an answer (exit 2): it found no relation for 518
registers and asked for the reset to be named. A second try (commit
``bd964ca``) named ``rst_n`` and ``trst_n`` as resets and ran out of its
1,800 s budget without an answer. At 133,000 cells the next try should take
the design unit by unit. The check is left out of ``make ci`` until it
decides, and stands in ``signoff/pending``.
