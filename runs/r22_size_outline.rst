.. ===========================================================================
.. r22_size_outline.rst   Size of each unit and outline as built
.. ===========================================================================

Size of each unit and outline as built
======================================

The specification's unit table still gave the plan's estimates at 16
streams, and its outline section the core of an older layout. This record
measures both on the RTL and layout of release 1.2 and replaces them
(Lakeshore-TPG Specification, sections 1.1 and 5.1). Neither the design
nor the outline rule changed for it.

1 Cells of each unit
====================

The flow's netlist is flat, and once synthesis optimizes across the unit
borders only the registers keep their unit's name: 57,439 of the 71,362
cells have none. ``make unit-cells`` therefore synthesizes the same RTL
with the same script, libraries and constraints, but keeps the units
apart with nothing optimized across them, and ``scripts/unit_cells.py``
reads its cell report. Cells count without the SRAM macros; a unit's
wrappers count in it::

    ========================= ============ ====== ========== ======= =========
    Unit                      Module       Places Cells each SRAMs   Cells all
    ========================= ============ ====== ========== ======= =========
    clocks and resets         tpg_clkrst        1         67                67
    ring node                 tpg_ring          1      2,752             2,752
    capture path              tpg_capture       1      1,088             1,088
    front end, between units  tpg_frontend      1         86                86
    script engine             tpg_script        1      2,331       4     2,331
    stream engine             tpg_stream       18      1,853            33,354
    arbiter                   tpg_arb           1      4,540             4,540
    crossbar                  tpg_xbar          1      9,104       8     9,104
    tag manager               tpg_tags          1      6,571       1     6,571
    back end, between units   tpg_backend       1      2,125             2,125
    ECRC                      tpg_ecrc          1      2,847             2,847
    LCRC                      tpg_lcrc          1      3,413             3,413
    credit gate               tpg_credit        1      1,495             1,495
    replay buffer             tpg_replay        1      3,671      17     3,671
    transmit port             tpg_txport        1      1,114             1,114
    top, between units        tpg_top           1         18                18
    all units                                                     30    74,576
    flat netlist              tpg_top                                   71,362
    ========================= ============ ====== ========== ======= =========

The units apart come to 74,576 cells, 4.5% more than the flat netlist,
which the flow lays out. Against the plan's estimates the streams are
smaller (1,853 each against 2,700) and the arbiter, tag manager and
crossbar larger (4,540, 6,571 and 9,104 against 2,000, 2,500 and 9,000).
The planned size from release 1.2 on is the flat netlist's 71,362 cells.
It lies 10.8% under the estimate of about 80,000: record R01 chose 18
streams to come nearest it (78,529 cells), and the clock gating of record
R16 then took the hold multiplexers out of the gated groups (78,251 to
70,705 cells). Nothing was added or removed to move the count.

Two other ways were tried first and not used. Giving each unnamed cell to
the unit of the registers it feeds put the CRC trees into the back end,
whose stage registers hold their results (ECRC 275 cells, back end 4,610).
A synthesis that keeps the units but optimizes across them regrouped the
cells the same way (ECRC 105, LCRC 306).

2 Outline and utilization
=========================

``scripts/utilization.py`` sums the LEF area of each class of cell in the
DEF of each stage and sets it against the core. The outline step sizes the
core from the synthesized area with the scan flip-flops (11,234.7 um2) and
the macros at 62% and 1.6:1, so the spare cells, which come after it, do
not move it. The figures below are of the layout of commit c416ab2 (record
R20), with release 1.1 (record R19) before it.

================================= ================= =================
Figure                            release 1.1       release 1.2
================================= ================= =================
core (um)                         323.136 x 203.04  323.136 x 203.04
die (um2, goal 69,100)            67,901            67,901
utilization, floorplan            62.1%             62.1%
spare and tie cells               --                1,843, 231.9 um2
utilization, placed               63.2%             63.5%
utilization, routed               64.3%             64.6%
standard cells outside macros,    35.7%             36.3%
routed
================================= ================= =================

The release 1.1 column was measured on the DEFs of record R19's
clean-checkout run of commit cd8c889.
The specification had given a core of 325.3 x 205.2 um and 63.6% routed
from a layout before record R12.

3 Worst paths by class
======================

The layout is that of record R20, where the worst paths by class are
given; nothing in this record changed it.
