.. ===========================================================================
.. r26_sram_clock_gates.rst   SRAM clock gates: layout, clocks and power
.. ===========================================================================

SRAM clock gates: layout, clocks and power
==========================================

Release 2.0 clocks each SRAM macro through a clock gate of its own,
enabled by the macro's ce_in (specification section 10.2). This record
gives the two layouts of the gated RTL, what the first one missed, and the
figures of the second, which is the release layout. Both were built with
the flow at its pinned 8 threads, and judged with the sign-off's groups
equiv, corners, parasitics, slack, clocks, electrical, power and ir, the
project's clock, SLVT and spare checks and its netlist checks.

1 First layout
==============

Synthesis gave 71,579 cells with 109 clock gates, the 30 new ones
included. The tree builder put a BUFx16f after each macro gate to drive
the 25 fF clock pin and tapped the gates early, so the macro pins came out
balanced with the registers. The sign-off's equiv check proved the layout
equal to the synthesis of the RTL (6 of 6), and every gating check kept at
least 79.3 ps of setup at gen3 SS in the sign-off's timing; the project's
timer, without derates, gave 76.8 ps at the new gates and 59.6 ps at the
macros' own ce_in pins. The workload took 168.06 mW. One clock
figure missed::

    FAIL  core_clk.insertion       388.4 ps from clk_g2 at u_front.u_xbar.u_pattern3.rd_out[2]$_DFF_P_/CLK (limit 380)

The mux path was 38 ps slower from clk_g2 than from clk_g3. Placement had
put the five cells of the mux's clock path together at the centroid of the
core_clk sinks, but the tree builder then moved the Gen3 gate, the OR and
the test multiplexer 55 um north-west, toward its root, and left the Gen2
gate where it was. Its output then drove 15.9 fF of wire to the OR, with a
90 ps slew::

    ^ clkbuf_0_clk_g2/Y (BUFx16f_ASAP7_75t_SL)                  26.1   53.7
    ^ u_clkrst.u_g2_gate.u_icg/GCLK (ICGx2_ASAP7_75t_SL)        45.1   98.8
    ^ u_clkrst.u_core_or.u_or/Y (OR2x2_ASAP7_75t_SL)            39.8  138.6

In release 1.3 the same move was 11 um and the gate drove 3.0 fF.

2 Second layout
===============

The clock-tree set-up script now fixes the five mux path cells before the
tree is built (``flow/clock_tree_setup.tcl``), a change made because of
that report. The tree's latency fell from 317.0 to 347.5 ps to 307.6 to
335.9 ps at the builder's estimate, and the Gen2 branch became as fast as
the Gen3 one (355.8 against 356.1 ps). Every sign-off group of the quick
run and every project check passed but the view check, by 0.12 ps::

    FAIL  viewcheck gen3  SS  worst  25.12 ps (2.01% of 1250 ps) at cap_in_data[123] setup, 889 ports

That input's pin on the west edge drives 27.7 fF of wire across the replay
wall to an INVx1 that the repair put 114 um away, in the wall's second
channel. Flat timing sees the port's driver on the whole wire, and the
Liberty view sees it on the pin's lumped capacitance and counts the wire
again in the arc behind the pin, so the view read the input 25 ps late for
setup and 19 ps late for hold. Every input whose first repeater lies 80 um
or more from its pin showed the same error at 10 to 16 ps.

3 Release layout
================

The port-buffer step after global routing (``flow/port_buffers.tcl``) now
also puts a buffer at the pin of every input whose first repeater lies
more than 100 um away, so that the long wire lies behind a cell of the
block. A first try at 40 um buffered 288 inputs, crowded the west strip
and missed setup by 8.4 ps at global route, so it was stopped there; at
100 um the step buffers 41 inputs and the global route keeps +8.3 ps.

The table below compares release 1.3 (record R24, its rebuild in R25 for
the power), the first and second gated layouts and the release layout.

=================================== ========== ========== ========== ==========
Figure                              1.3        First      Second     Release
=================================== ========== ========== ========== ==========
synthesized cells                   71,393     71,579     71,579     71,579
cells after routing                 89,244     88,306     89,233     89,285
SLVT share                          15.4%      17.1%      14.7%      14.7%
core_clk insertion g3, SS (ps)      327.2      350.4      356.1      355.9
core_clk insertion g2, SS (ps)      323.9      388.4      355.8      355.1
core_clk skew SS / FF (ps)          44.3/36.3  36.1/24.7  43.6/38.8  46.3/39.8
macro clock lead (ps)               10.6       13.4       7.4        8.3
cap_clk insertion / skew (ps)       221.7/10.0 236.7/17.5 237.1/17.0 236.4/18.3
setup gen3, SS (ps)                 +19.6      +29.6      +15.3      +14.5
setup gen2, SS (ps)                 +24.2      +25.7      +15.3      +15.4
hold, SS and FF (ps)                +5.8       +5.1       +4.7       +4.1
worst gating check, gen3 SS (ps)    +101.5     +79.3      +40.8      +33.8
view check, worst share             1.83%      --         2.01%      1.59%
power, workload (mW)                270.32     168.06     167.94     168.01
static drop VDD / VSS (default)     1.72/1.24% 0.97/1.01% 1.08/1.09% 1.11/1.12%
=================================== ========== ========== ========== ==========

The first and second layouts' slack figures come from the sign-off's slack
group in quick runs, the release layout's from the clean-checkout run of
record R27. The view check of the first layout was not run.

The table below gives the worst path of each class before and after, from
the sign-off's timing tables (``scripts/path_classes.py``), release 1.3 from
its rebuild of record R25 and release 2.0 from the run of record R27.

============================ ========= ========= ============================================================================
Class                        1.3 (ps)  2.0 (ps)  Release 2.0 path
============================ ========= ========= ============================================================================
gen3 SS setup reg-reg        +19.6     +14.5     u_back.s7_data_credits[0] to u_back.u_credit.npd_used[11]
gen3 SS setup in-reg         +19.8     +18.7     rx_cpld_limit[11] to u_back.u_credit.cpld_limit[11]
gen3 SS setup reg-out        +56.8     +68.8     u_back.u_txport.tx_lcrc[24] to tx_lcrc[24]
gen3 SS setup reg-sram       +65.4     +38.7     u_front.u_xbar.tlp_reads[5] to u_front.u_xbar.u_pattern2.u_ram
gen3 SS setup sram-reg       +267.1    +227.1    u_front.u_xbar.u_pattern6.u_ram to u_front.u_xbar.u_pattern6.rd_out[29]
gen3 SS setup reg-gate       +101.5    +33.8     u_front.u_xbar.tlp_reads[5] to u_front.u_xbar.u_pattern2.u_macro_gate
gen2 SS setup reg-reg        +24.2     +15.4     u_ring.issued_addr[14] to u_ring.store_wdata[27]
gen2 SS setup in-out         +32.5     +43.9     core_rst_n to tx_valid
gen3 FF hold reg-reg         +5.8      +4.1      u_capture.stage1[124] to u_capture.stage2[124]
gen3 FF hold reg-sram        +7.8      +6.9      u_ring.store_wdata[39] to u_front.u_xbar.u_pattern6.u_ram
gen3 FF hold in-reg          +30.2     +26.4     ring_in_data[12] to u_ring.collect_addr[12]
shift FF hold in-reg         +10.9     +12.0     cap_in_data[33] to u_capture.stage1[33]
============================ ========= ========= ============================================================================

4 Power
=======

The table below splits the release layout's power as record R25 split
release 1.3's (``scripts/power_breakdown.py``). Every SRAM clock pin now
carries the edges of its accesses alone: 8.783e7 a second at each replay
data macro against 2.5865e9 before.

========================================== ======== ========
Kind                                       1.3 (mW) 2.0 (mW)
========================================== ======== ========
macro power of the specification           142.00   142.00
macro clock-pin energy                     104.36   2.41
macro input pins and read-data nets        0.07     0.05
macro leakage (Liberty)                    3.87     3.87
clock tree buffers, clock gates, mux       6.66     6.34
flip-flops                                 8.04     7.96
combinational logic and buffers            5.04     5.14
leakage of standard cells                  0.26     0.25
total                                      270.32   168.01
========================================== ======== ========

By unit, the replay buffer fell from 128.24 to 70.99 mW, the crossbar
from 79.08 to 51.71 mW, the script engine from 38.59 to 24.68 mW and the
tag manager from 8.67 to 5.20 mW; the other units moved by less than
0.3 mW each.

101.95 mW of the 102.31 mW saved comes from the macros' clock-pin energy,
which the views charge at every edge whatever ce_in is. A macro whose view
charged less while disabled would give a smaller saving. The rest of the
block fell by 0.33 mW: the tree lost the power of the macro clock nets,
and the 30 gates and their buffers added theirs.

The sign-off's power group was also run in the gen2 mode, from its own
configuration (``signoff/tpg_power_gen2.toml``, with ``--only power``).
On release 1.3 it gave 270.32 mW, the same as in gen3, and on release 2.0
168.01 mW. The group takes its activity from the bench's workload run,
which switches core_clk to Gen3 during bring-up whatever the mode, and
the mode sets only the loads and drivers, so these are the Gen3 figures
again. The locked bench has no plusarg that keeps Gen2, so a Gen2 workload
power was not measured.

5 Global route
==============

The layout tool's own global route, whose estimates time the repairs of
the global route stage, ends with 15 gcell edges over the adjusted
capacity, each by one track, and reports free tracks on all of them.
OpenROAD's global route of the same stage, whose guides the detailed
route follows, has none. The table below gives the edges, from the
stage's congestion report, in um from the die origin.

================================ ===== ============== ==============================
Place                            Edges Direction      Cause
================================ ===== ============== ==============================
x 41.6 to 43.3, y 90.6 to 104.3  7     horizontal     wires to the west-edge pins of
                                                      the replay wall's second
                                                      column (usage 8 of 7, 23 of 22)
x 74.1 to 75.2, y 135.7 to 142.5 3     horizontal     wires to the east-edge pins of
                                                      the third column (8 of 7)
x 39.3 to 39.9, y 86.6           1     vertical       the first channel of the wall,
                                                      between the two columns (27 of
                                                      26)
x 201.8 to 213.2, y 106.6 to     4     horizontal     the crossbar below the north
114.0                                                 row, where the pattern read
                                                      data leave the macros (21 of
                                                      20, 23 of 22)
================================ ===== ============== ==============================

Release 1.3 also ended with 15, but its report placed them mostly in the
crossbar below the north row (x 158 to 202 um). They come from the
reserve that the layer adjustments leave at a macro's pin edge and in the
crossbar, and move with the placement; the clock gates add no wire there.

6 Checks
========

On the release layout the project's checks gave: clock and SLVT checks
pass in gen3 and gen2 at SS and FF; the spare check passes after the
change below; equivalence of the layout's netlist to the RTL, reset from X
on the RTL and the synthesized netlist, capture path and SRAM models pass;
the rate-switch simulation passes at SS and FF with 100 switches each way
and the shortest pulses below; the scan shift flushes all 16 chains at SS
and FF.

=================================== ==========================================
Check                               Result on the release layout
=================================== ==========================================
clock check, gen3 and gen2, SS, FF  pass (table above)
SLVT check                          14.7% of 89,285 cells
spare check                         96 clusters, 1,536 spares, 28.2 um at worst
equivalence, layout netlist to RTL  pass
reset from X, RTL and synthesis     pass
capture path                        272 bits, two cap_clk stages each
rate switch, SS and FF              pass; 100 or more switches each way;
                                    shortest pulse 304 ps (mux output), 289 ps
                                    (tx_clk), 321 ps (gated SRAM clock pin)
scan shift, SS and FF               16 chains, longest 1,093 flip-flops
view check                          worst 1.59% (rx_tag0[5] hold, gen3 SS)
=================================== ==========================================

The tree builder copied the ring node's clock test multiplexer to split
its load, and the two spare clusters of the ring node hang on the copies,
so the spare check failed six clock pins::

    FAIL  clock.spare_c047_dff_0/CLK           clocked from clone_1_u_clkrst_u_ring_test_mux_u_mux/Y, not u_clkrst.u_ring_test_mux.u_mux/Y

A copy with the root's master and every input traced to the root's own
sources now counts as the root. The check's edited cases still fail as
they must; a wrong copy has not been tried.

``make gate-mutants`` caught all 18 mutants of the gate logic (enable tied
to 0, reads only, writes only, one cycle late, inverted, and the macro on
the read-data gate's clock, in each of the three wrappers) over the
workload, ring_load, nak_replay and tags runs, in 433 s, and failed as it
must with the enable tied to 1 added (457 s). ``make rollover-mutants``
caught its 12 mutants of change E1 in the folded RTL.
