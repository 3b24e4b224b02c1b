.. ===========================================================================
.. r29_gen2_power_scan.rst   Gen2 power, SRAM gates in shift, tpg rebuild
.. ===========================================================================

Gen2 power, SRAM gates in shift and the tpg rebuild
===================================================

This record gives three results on the release 2.0 layout of tpg: the
workload power at Gen2, the scan shift check of the SRAM clock gates, and
the rebuild of the layout after the flow scripts were shared with the
tpg_tall level.

1 Workload power at Gen2
========================

The testbench's workload run switches core_clk to Gen3 during its set-up,
so the sign-off's power group in the gen2 mode repeated the gen3 figure
(record R26). ``tests/power/tpg_gen2_tb.sv`` runs the same workload with
core_clk kept on clk_g2. It contains the testbench unchanged and changes
only the rate request of the set-up: gen3 is cleared in the CONTROL word
while it waits in the bench's transmit queue, the bench's STATUS poll is
answered once the block reports gen3 and Gen1 low, and the bench's period
check expects 1 ns. Its own checks fail the run on any tx_clk period other
than 1 ns from the first one on, on a STATUS read with gen3 set, and on
any run other than the workload. ``tests/power/gen2_bench.rst`` describes
it. ``design_gen2.json`` names it, and ``signoff/tpg_power_gen2.toml``
reads that description. The sign-off's own simulation of the final
netlist printed::

    [3.440 ns] GEN2 core_clk at 1 ns from 2.440 ns, after 0 power-up edges
    [2444.913 ns] GEN2 rate held: STATUS 0048, gen3 0 and gen1 0, bench expects tx_clk at 1000 ps
    FIGURE write256_cycles 17
    [5284.913 ns] GEN2 core_clk 5282 periods from 2.440 ns, 1.000 to 1.000 ns
    BENCH PASS

The table below gives the power group's figures at TT over the whole run
(``make power-gen2`` and the gen3 run of ``signoff/tpg.toml``).

=========================== ========== ==========
Figure                      Gen3       Gen2
=========================== ========== ==========
total                       168.01 mW  164.77 mW
macros                      148.32 mW  148.02 mW
clock                       6.35 mW    5.18 mW
sequential                  7.99 mW    6.57 mW
combinational               5.34 mW    5.01 mW
leakage                     4.11 mW    4.11 mW
workload window             4,645 ns   5,303 ns
=========================== ========== ==========

The same bytes take 1.14 times as long at Gen2, so every part that follows
the clock falls, and the macros' fixed 142 mW stays. The first 2.3 us of
both runs are the set-up over the ring at Gen2 with the Gen1 beat on, so
the gen3 figure is a blend too. The forced request leaves untested at
Gen2 only what the workload does not do (a CONTROL read-back, Gen3 and
Gen1 traffic and rate switches), which the testbench's other runs cover.
The check that a CONTROL write reaches the ring with its data word queued
was not seen to fail on a bad input in this record; record R30 section 4
made it stricter and gives its failing case.

2 SRAM clock gates in shift
===========================

Each SRAM clock gate opens on test_enable in shift (specification section
10.2), but the gate mutant with test_enable tied to 0 changed no output
that a check saw. The scan shift simulation now counts the rising edges at
the clock pin of every SRAM macro while scan_en is high. With test_enable
low each gate still follows ce_in, which decodes the shifting pattern, so
the mutant's pins still rose 114 to 1,902 times in 2,193 shift cycles. A
pin passes only when its count equals the shift clock's. The table below
gives the runs on the routed layout of release 2.0.

===================================== ======================= ================
Run                                   SRAM clock pins toggling Result
===================================== ======================= ================
scanshift fast.min (FF, early delays) 30 of 30, 2,193 edges   PASS
scanshift slow.max (SS, late delays)  30 of 30                PASS
scanshift-sram-case (SE tied low on   0 of 30                 check fails, as
the 30 gates, SS)                                             it must
scanshift-case (scan enable of one    30 of 30, 849 bits      check fails, as
flip-flop tied low)                   wrong                   it must
===================================== ======================= ================

On the mutant the chains shift correctly and no timing check fires, so
the new count alone catches it. Only the mutant with all 30 enables low
was run, at SS.

3 Rebuild of the tpg layout
===========================

Commit 8d6fbc6 moved the aspect ratio and pin interfaces of each level into
its plan file, and the collection of the macro stores into a script of its
own, which changes the inputs of the tpg floorplan stage. The working
build then rebuilt the tpg layout from the floorplan at the flow's 8
threads. The table below gives the SHA-256 of its final files against the
release 2.0 build.

============= ==================================================================
File          SHA-256, release 2.0 and the rebuild
============= ==================================================================
6_final.def   a5d5ea6c7775e7a84a46cabebc720ee87f90acee9e0ca8a5b05e37cd2e723661
6_final.odb   280ffed4fde4bc13d37bc3a2d2cb44f81ad887e1306d0337c962b5155b15865a
============= ==================================================================

Both are the same, byte for byte, and so are the floorplan, placement,
tree and global-route DEFs. The GDS differs only in the date that the
GDS writer stamps into it; the release run of release 2.0 already differed
from the working build there. Later commits of the tall level change only
files under ``flow/tall``, which the tpg level does not read, and the
clean-checkout sign-off of release 2.1 rebuilt the tpg layout once more
(record R30).
