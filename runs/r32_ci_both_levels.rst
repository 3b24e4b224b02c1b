.. ===========================================================================
.. r32_ci_both_levels.rst   CI time with the layout of both levels
.. ===========================================================================

CI with both levels
===================

``make ci`` runs three lines side by side: the RTL checks of the sign-off
(bench, mutants at four threads, coverage, the Gen2 bench's case) and one
layout line for each level, tpg and tpg_tall. A layout line places the
level, checks the floorplan, starts the early sign-off of the placed DEF,
routes with the route check of faults and slack in every mode, and runs
the spare check, its case and the landing netlist checks. The tall line's
netlist checks are pinned to cores 4 to 7.

1 Runs
======

Both runs below are of commit a88f8ba, the landing of release 3.0, and
both passed.

=============================================== ========= =========
Run                                             Time      Verdict
=============================================== ========= =========
CI of the landing                               1,107 s   pass
``.ci/run``, clean checkout, empty HOME, alone  1,162 s   ``ci: PASS``
=============================================== ========= =========

Both are within the 30-minute aim. The second run's tall line ended
19 min 20 s after the start and tpg's a few seconds later, so the layout
lines set the time and the RTL line (6 min) runs in their shadow.

2 Excerpts
==========

The tall line of the clean-checkout run, from ``build/ci/tpg_tall.log``::

    PASS  scan_chains      16 chains, one clock root each (...)
    PASS  slvt_share       11.4% of 83289 cells (limit 28%)
    PASS  router_faults.5_route_drc    0 left after detailed routing
    PASS  router_faults.setup_eco2     0 left after detailed routing
    PASS  slack.slow                   setup 10.3 ps, hold 23.9 ps
    PASS  slack.gen2_slow              setup 9.1 ps, hold 23.9 ps
    PASS  slack.shift_fast             setup 535.8 ps, hold 5.5 ps
    PASS  sparecheck  98 clusters, 1568 spares (0 in use), ...
    PASS  sparecheck-case  the check passes the DEF, and fails on the loss of spare_c049 and on the open spare_c000_nand2_0/A
    PASS  equiv
      RESET_X PASS (292 tx_clk and 73 ring_clk edges checked)
    PASS  sdc          36 of 36 items passed, 350 s
    SIGNOFF PARTIAL tpg_tall (not signed off): 5 passed; not run: ...
    ci-layout tpg_tall: PASS

and the end of the whole run::

    PASS  slack.slow                   setup 8.7 ps, hold 19.6 ps
    ci-layout tpg: PASS
    power-gen2-case: PASS (the CONTROL check failed the bad bench)
    ci: PASS

The slacks are those of the flow's own timer on the routed database, with
the flow's margins, and not the sign-off's.

3 Not run
=========

The landing CI keeps no log of a passing run, so its excerpts are not
available. Both levels' layouts in CI are at the flow's fixed eight threads,
and the times were not measured with another count.
