.. ===========================================================================
.. r25_power_breakdown.rst   Where release 1.3's workload power goes
.. ===========================================================================

Where release 1.3's workload power goes
=======================================

Release 1.3 draws 270.3 mW in the sustained workload (gen3, TT). This
record splits that figure by kind and by unit before any power work. The
source is the sign-off power run of release 1.3, rebuilt from its commit
(b79aafa, layout of the change E1 stage), with
``signoff run signoff/tpg.toml --only power,ir``. Its instance report and
pin activity were split by ``scripts/power_breakdown.py``. The macro power
of the specification (142 mW), the macros' Liberty views, the corner and
the workload are given, and no change to the design moves them.

1 By kind
=========

The table below gives the split. The workload window is 4,645 ns, in which
core_clk averages 1.29 GHz (2.5865e9 transitions a second at every macro
clock pin), since the run starts at Gen2 after core reset and then switches
to Gen3.

=========================================== ======== =================================
Kind                                        mW       Changed by the design
=========================================== ======== =================================
macro power of the specification            142.00   no
macro clock-pin energy                      104.36   yes, by gating the macro clock
macro input pins                            0.02     hardly
macro leakage (Liberty, 128.9 uW each)      3.87     no
macro read-data nets                        0.05     no
clock tree buffers, clock gates, mux        6.66     by the tree's buffers
flip-flops                                  8.04     by gating
combinational logic and buffers             5.04     little
leakage of standard cells (SLVT 0.23)       0.26     by the Vt mix
total                                       270.32
=========================================== ======== =================================

The macros' Liberty views charge 1.345 pJ at each edge of the clock pin,
whatever ce_in is, so each macro's clock pin takes
2.5865e9 x 1.345 pJ = 3.479 mW, the same for all 30. The clock-tree line
holds the 632 leaf buffers (5.19 mW), the 145 trunk buffers (1.35 mW), the
clock gates (0.17 mW) and the mux. Of the flip-flops, the 3,714 whose clock
pins toggle in every cycle of the run take 6.36 mW, the 3,295 that the
functional gates clock in some cycles 0.45 mW, the 544 capture stages on
cap_clk 1.25 mW, and the 6,474 that were not clocked in the window
0.04 mW.

2 By unit
=========

The table below gives each unit's share, with the specification's figure
of its macros included. Cells that flat synthesis left without a unit name
take the unit of the first named cell that their output reaches; the
clock tree and the port buffers stand on their own.

============================ ======== ======== ======== ========
Unit                         Total    Macros   Flops    Logic
============================ ======== ======== ======== ========
replay buffer (17 SRAMs)     128.24   127.38   0.32     0.53
crossbar (8 SRAMs)           79.08    76.88    1.76     0.43
script engine (4 SRAMs)      38.59    38.43    0.15     0.01
tag manager (1 SRAM)         8.67     7.61     1.04     0.03
clock tree and mux           6.72     --       --       --
capture path                 2.70     --       1.24     1.46
back end, between units      1.52     --       1.06     0.47
port buffers                 1.21     --       --       1.20
transmit port                1.15     --       0.45     0.70
arbiter                      0.78     --       0.73     0.04
stream engines (18)          0.59     --       0.52     0.07
credit gate, LCRC, ECRC      0.79     --       0.60     0.20
ring node, clocks, front end 0.28     --       0.21     0.07
============================ ======== ======== ======== ========

3 Macro accesses
================

The table below gives the accesses of each store in the bench's workload
run against the macros' clock edges (``make access-count``, which binds
counters into the SRAM wrappers and macro models beside the unchanged
bench). The run covers 6,008 core_clk cycles, with its set-up, so it is
slightly longer than the power window. The pattern and script store
writes are the pattern and script loads over the ring at the start.

========================= ====== ================ ============== ==================
Store                     Macros Accesses (each)  Of its edges   Writes / reads
========================= ====== ================ ============== ==================
replay data               16     204              3.40%          204 / 0
replay index              1      96               1.60%          48 / 48
pattern store, bank 0     1      688              11.45%         16 / 672
pattern store, bank 7     1      100              1.66%          4 / 96
pattern store, banks 1-6  6      0                0%             --
script store, bank 0      1      12               0.20%          6 / 6
script store, banks 1-3   3      0                0%             --
outstanding-request table 1      2                0.03%          0 / 2
all macros                30     4,162 in all     2.31%
========================= ====== ================ ============== ==================

Every macro's clock pin takes all 6,008 edges, so 97.7% of the clock-pin
energy, about 102 mW, is spent in cycles that access nothing. The parts
that the design can change are the macro clock pins (104.4 mW), the clock
tree (6.7 mW), the flip-flops on the free-running clock (6.4 mW), and, by
little, the logic and the standard cells' leakage. The specification's
section 10 takes the plan from here.
