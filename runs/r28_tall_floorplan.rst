.. ===========================================================================
.. r28_tall_floorplan.rst   Floorplan of the tall outline, six layouts
.. ===========================================================================

Floorplan of the tall outline
=============================

The derivative level tpg_tall lays the block of release 2.0 out in a core
of 216.0 x 302.4 um (specification section 11). This record gives the six
layouts that led to its floorplan, each judged at placement, after the
clock tree (the project's clock check on the placement estimate) and at
global route, at the flow's pinned 8 threads. The synthesized netlist is
that of release 2.0. Figures for tpg are those of its release layout at
the same stage.

1 Runs
======

The table below gives each run's change and its figures. Insertion is the
core_clk insertion at SS from the clock check on the tree's placement
estimate, which read 392.0 ps for tpg where its routed layout signs off
at 355.9 ps. Latency is the tree builder's own range for clk_g3. Hold
buffers are those of the repair after the tree.

===== ======================================== =========== =========== ======= ======== =========== ==============
Run   Change                                   Latency     Insertion   Hold    GRT      GRT setup   GRT overflow
                                                (ps)        (ps)        bufs    cells    gen3/gen2   (edges)
===== ======================================== =========== =========== ======= ======== =========== ==============
tpg   release 2.0                              307.6-335.9 392.0       2,668   89,257   +8.3/+8.3   15
1     mux at the centroid, capture pins at     341.8-367.6 428.7       4,542   92,252   -3.2/-3.2   53
      0.60 to 0.96
2     mux 50 um south, capture pins at 0.72    321.3-350.1 --          --      --       --          --
      to 0.97 (clock tree only)
3     mux over the index channel, index        307.4-335.6 383.9       2,526   89,491   -22.8/-32.2 10
      beside S0
4     run 3 with the capture clock test        316.1-345.2 --          5,052   stopped  --          --
      multiplexer under the north band
5     run 3 with three buffers on scan_clk     318.2-340.8 --          --      stopped  --          --
      to the core test multiplexers
6     run 5 with the ring test multiplexer     307.3-334.1 --          3,155   89,404   +11.3/+4.8  3
      beside the core clock mux
===== ======================================== =========== =========== ======= ======== =========== ==============

Run 4 stopped after its hold repair, which started at -363.8 ps and left
-326.2 ps, and run 5 when its hold repair started at -273.9 ps. Runs 4 to
6 also have the script pairs' channels at 9.2 um, which widen
the index channel to 14.16 um.

2 Capture bus and middle band
=============================

Run 1 ended global route with 53 gcell edges over capacity, every one at
x 88 to 111 um and y 201 to 218 um, in the middle band under pattern
pairs P3 and P4. The nets over them included cap_out_data bits: with its
pins at 0.60 to 0.96 of the edges, a third of the capture bus crossed the
core in the middle band beside the crossbar. From run 2 on, the capture
pins stand at 0.72 to 0.97, level with the north band, and the bus crosses
over the pattern macros on M6. Run 3 ended with 10 edges over, run 6 with
3 (tpg 15).

3 Core clock insertion
======================

In run 1 the mux stood at the centroid of its sinks, 159 um north of the
south edge, and its source pins below it under the outstanding-request
table. The tree builder put the root buffer in the index channel, which
then drove 152 um of wire alone::

    ^ clk_g3 (in)                                            15.0   15.0
    ^ clkbuf_0_clk_g3/Y (BUFx16f_ASAP7_75t_SL)               28.8   43.8
    ^ clkbuf_leaf_0_clk_g3/Y (BUFx12f_ASAP7_75t_SL)          53.9   97.7
    ^ u_clkrst.u_core_test_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)  ...  145.6

The source segment took 110 ps to the clk_g2 registers at the mux,
against 77 ps in tpg, and the branched tree below the mux was no shorter.
Run 2 moved the mux 50 um south, which took 17.5 ps off the latest
latency. Run 3 also put it over the index channel, with the source pins
straight below it in free rows, and matched tpg's latency. The clock check
read 383.9 ps, 8.1 ps under tpg's at the same stage.

4 Shift clock
=============

In shift every register runs on scan_clk through its domain's test
multiplexer, and the flow buffers scan_clk as data, so the ring, capture
and core trees meet in shift only as well as that buffering balances
them. In tpg the placer put the ring test multiplexer 30 um from the core
clock mux. In run 1 scan_clk reached the core test multiplexer through a
detour at 384 ps, and the core registers were clocked 240 ps after the
ring registers (4,542 hold buffers after the tree).

Run 3 had the hold repair settle, but its global route left one setup
miss, on scan_in[0] to the first capture stage::

    input external delay (core_clk mean, gen3 SS)          338.4
    u_capture.stage1[129]$_DFF_P_/SI                        627.2   required 601.1   slack -26.1

The capture stages were clocked in shift 95 ps after the mean core_clk
arrival at FF (64 ps in tpg), so the five hold buffers that the shift
hold check needed at FF (123.8 ps, slack +14.3) took 288.8 ps at SS,
more than the 262.7 ps that the 625 ps bound leaves. Moving the capture
clock test multiplexer under the north band (run 4) changed the
buffering of scan_clk, and the core registers then came 360 ps after the
ring registers in shift. The hold repair stopped at -326.2 ps on
u_ring.store_wdata, whose ring-to-core paths cannot take that delay within
their 625 ps bound in gen3. Three BUFx2 on scan_clk ahead of the core
test multiplexers alone (run 5) moved the core 36 ps later at FF and made
the same miss worse (-273.9 ps at the start of hold repair).

Run 6 places the ring test multiplexer beside the core clock mux, so that
scan_clk reaches both at once, keeps it there through the tree step, and
puts the three buffers ahead of both. Its hold repair started at -189.9 ps
on the ring reset synchronizer and ended at -10.0 ps on tx_valid in
shift, and global route ended with every mode met.

5 Not checked here
==================

The figures above are from the flow's own timer on estimated parasitics.
The routed layout, its sign-off and the project's checks are in record
R30.
