.. ===========================================================================
.. r33_release_3_0_rechecks.rst   Project checks run again on release 3.0
.. ===========================================================================

Checks run again on the release 3.0 layouts
===========================================

Four checks of the project had last run on the layouts of release 2.0 or
2.1: the chip-feed IR patterns, the mutants of the SRAM clock gates and
of the replay-number rollover, and the metal-only trial. Each was run on
the release 3.0 layouts of the working build, whose final DEFs are those
of the release runs (tpg c2ea653c..., tpg_tall 52ac5a4f...), at commit
8ad006a with no change to the RTL, the constraints or the flow.

1 Chip feed
===========

The feed-point files were written again by ``scripts/feed_points.py``
from the release 3.0 DEFs and came out identical, because the straps keep
their places. Each pattern ran in the sign-off's power and ir groups
(``--only power,ir``, own output folder).

==================================== ============ ================ ================ ============================
Pattern                              Points a     Release 2.0/2.1  Release 3.0      Peak (um), VDD / VSS
                                     rail         VDD / VSS        VDD / VSS
==================================== ============ ================ ================ ============================
tpg, every second strap, rows 21.6   135          1.93 / 1.93%     1.91 / 2.17%     (82.8, 82.4) / (82.7, 82.1)
tpg, every second strap, rows 10.8   285          1.77 / 1.59%     1.72 / 1.81%     (82.8, 82.4) / (82.7, 82.1)
tpg_tall, every second strap, 21.6   140          2.03 / 2.20%     2.44 / 2.54%     (82.4, 114.2) / (82.4, 114.5)
==================================== ============ ================ ================ ============================

::

    drop/VDD  1.9097 % (at most 3), 13.4 mV at _133182_ (82.809, 82.35)
    drop/VSS  2.1669 % (at most 3), 15.2 mV at clkbuf_2_0_0_net799 (82.674, 82.08)
    drop/VDD  2.4389 % (at most 3), 17.1 mV at clkbuf_leaf_0_net799 (82.35, 114.21)
    drop/VSS  2.5416 % (at most 3), 17.8 mV at clkbuf_leaf_0_net799 (82.35, 114.48)

The power was 168.66 mW (tpg) and 168.85 mW (tpg_tall), as in the
release runs. Each run took about 20 minutes (power 470 s, ir 740 s). The
peaks lie at a buffer of the core clock tree's second level (tpg) and at
a leaf buffer (tpg_tall), both near x = 82 um. On tpg_tall the chip feed leaves 0.46% of the supply for traffic
that draws more than the workload.

2 Mutant scripts
================

Both scripts ran on the bench binary of ``make bench`` at 4 threads.

========================== ================== ===================================
Script                     Result             With the equivalent mutant added
========================== ================== ===================================
``make gate-mutants``      18 of 18, 279 s    survives, the script fails (253 s)
``make rollover-mutants``  12 of 12           survives, the script fails
========================== ================== ===================================

3 Metal-only trial
==================

``make eco-trial`` on the tpg layout took spare_c049_nand2_0 and
spare_c049_dff_0 into use, fed from the credit gate's pd_limit[2] and
npd_used[1] registers (0.7 and 1.5 um away), and routed 6 nets again with
no router fault. The frozen group passed::

    PASS  frozen       4 of 4 items passed, 123 s

with 0 changes to base_layers, pins, pin_order and outline.

4 Not run
=========

The trial writes no GDS, so ``make masks`` was not run; it was last run
for change E1 (record R24). The trial's timing, DRC and LVS were not run.
The patterns with a point on every strap were not run again. Only static
drop was analysed.
