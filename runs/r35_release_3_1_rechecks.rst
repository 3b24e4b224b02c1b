.. ===========================================================================
.. r35_release_3_1_rechecks.rst   Metal-only trial, SLVT share and overflow of release 3.1
.. ===========================================================================

Checks and readings on the release 3.1 layouts
==============================================

The runs below read the release 3.1 layouts of the clean release builds,
whose final DEFs are those of the release runs (tpg e2e67749..., tpg_tall
57b8891a...). The metal-only trial ran with the files of commit 3b340c6
on tpg and of commit 15619bb on tpg_tall, which change nothing that the
layout's stages read. Nothing here changes the released layouts.

1 Metal-only trial
==================

On tpg, ``make eco-trial`` took spare_c049_nand2_0 and spare_c049_dff_0
of the credit gate's cluster into use, fed from the QN outputs of
u_back.u_credit.npd_used[9] and npd_used[11] (0.7 and 1.2 um away), and
routed 6 nets again. The router's first pass left one fault, which the
next pass removed; its report is empty. On tpg_tall (``LEVEL=tpg_tall``,
since commit 15619bb) it took spare_c060_nand2_0 and spare_c060_dff_0,
fed from npd_used[2] and npd_used[4] (0.7 and 1.1 um), and routed 6 nets
again with no fault. Since commit 3b340c6 the trial also streams its GDS,
through the flow's own merge in the flow variant ``trial`` (15 s). Then:

=================================== ============================================ ============================================
Check                               tpg                                          tpg_tall
=================================== ============================================ ============================================
frozen (``make eco-trial``)         ``PASS  frozen  4 of 4 items passed``, 217 s ``PASS  frozen  4 of 4 items passed``, 156 s
``make masks``: cells               child cells and placements equal             child cells and placements equal
masks changed                       M2, V1, V2, M3                               M2, V1, V2, M3, V3, M4
via placements removed or added     25 VIA12, 72 VIA23                           35 VIA12, 52 VIA23, 2 VIA34
top-cell shapes changed (um2)       M2 0.139, M3 0.184                           M2 0.137, M3 0.184, M4 0.022
routing (``make eco-trial-layout``) ``PASS  routing  5 of 5 items passed``       ``PASS  routing  5 of 5 items passed``
drc                                 ``PASS  drc  3 of 3 items passed``           ``PASS  drc  3 of 3 items passed``
lvs                                 ``PASS  lvs  7 of 7 items passed``           ``PASS  lvs  7 of 7 items passed``
slack                               ``PASS  slack  66 of 66 items passed``       ``PASS  slack  66 of 66 items passed``
                                    setup +8.7 ps, hold +6.6 ps, as released     setup +16.1 ps, hold +7.0 ps, as released
layout run, drc ended after        1,554 s                                      1,332 s
=================================== ============================================ ============================================

The sign-off's DRC deck ran on 139 of tpg's 693 windows and on 143 of
tpg_tall's 713, and none of them comes within 3 um of the trial's cells
(tpg x 71.2 to 72.6 um, y 14.0 to 14.9 um; tpg_tall x 58.6 to 59.9 um,
y 175.8 to 176.9 um), so the deck did not see the cells or the wires
beside them; whether a window crossed a farther part of the 6 nets
routed again was not looked at. The router's checker in the routing
group, which covers the whole die, saw them all. The masks that
change are routing metals and their vias; the base layers do not.

2 SLVT share of tpg
===================

A count of SLVT cells in each stage's DEF puts the rise from release 3.0
at the clock-tree stage (cells of the DEF, fill included):

===================== ========================= =========================
Stage                 Release 3.0               Release 3.1
===================== ========================= =========================
placement             7,638 (8.1%)              9,381 (9.9%)
clock tree            10,185 (10.4%)            23,497 (23.9%)
global route          14,976 (14.8%)            23,451 (23.1%)
===================== ========================= =========================

The stage's log gives the cause. Its timing repair starts from 29 failing
ends (release 3.0: 60), the worst the scan input of a chain's first
flip-flop, which the functional constraints bound at 625 ps from its
scan_in port (u_front.u_stream[15].u_engine.seed[0]/SI at -80 ps). The
scan_in ports stand at x 17 to 58 um on the south edge, and the chains
that cover the east of the core start 200 to 300 um away from them:
seed[0] of stream 15 at (256.8, 86.9) um is reached from scan_in[9] at
x 42.0 um through two repair buffers. Before detailed
routing the repair sizes all cells together for slack and area, most of
them on paths that met, as the router's own note in the log says (tools
README, section 5):

- first setup pass: 61,259 cells resized, 49,714 of them to another
  flavour (release 3.0: 21,421 and 16,756), 1,335 buffers removed and 946
  inserted, 302 cones rebuilt;
- hold repair: 2,980 buffers, with u_capture.stage1[2]/SI left at
  -28.9 ps, whose repair then took 86.8 ps of that end's setup slack;
- second setup pass, to win that back: 33,010 cells resized, 20,915 to
  another flavour.

Release 3.0's stage ran one setup pass and one hold pass. So tpg's share
rests on the repair's whole-block sizing, started by a few long wires
from the scan_in ports to the chains' first flip-flops, and not on paths
that need the SLVT cells.

A trial of the same stage with the repair cut to the cells of failing
paths (an option of the router, tools README, section 5), from the
release 3.1 placement in a scratch build,
made one change and left the 29 ends failing (gen3 setup -79.4 ps,
gen2 -80.0 ps after the stage), at 11.8% SLVT. Its timing report shows
what the full repair had to mend: the first flip-flops of six chains
(-80.0 to -2.3 ps), core_rst_n to tx_valid (-53.4 ps in gen2) and
core_clk paths into flip-flops, an SRAM's chip enable and a clock gate's
enable (-22.5 ps and less). It is no cure as it stands. Shorter wires
from the scan_in ports to the chains' first flip-flops, by spreading the
ports along the edge, would take away the worst ends, but move pins of
the abstract, and the core_clk paths would still start the whole-block
sizing. Neither was carried further, and the release layout is
unchanged.

3 Global-route overflow
=======================

The layout tool's own global route, whose result the stage's timing
repair reads, ends with 50 gcell edges over the adjusted capacity on tpg
and 3 on tpg_tall, by one track each. The last congestion
report that the stage writes, after its power recovery, lists 48 on tpg:
all at x 70 to 90 um, y 90 to 140 um, the pin edge of replay macros
u_data11 and u_data13 in the east pin channel of the replay wall (there
46 by one track and 2 by two). tpg_tall's 3 lie at x 115 to 127 um, y 212 to
218 um, the south mouth of the pin channel between pattern macros
u_pattern4 and u_pattern5. The guides that the detailed route follows
have none on either level.

4 Spare check: copies of a clock root
=====================================

The spare check counts a copy of a clock root, made by the tree builder
or by repair, as the root when the copy has the root's master and each of
its inputs traces to the root's own source (record R26). That rule had
not been seen to reject a wrong copy. ``make sparecheck-case`` now adds a
copy of the core clock multiplexer to the routed DEF and moves the first
spare flip-flop's clock pin onto it: with every input of the copy on the
root's nets the check must pass, with its first input on the root's
second input's net it must fail. On both release 3.1 layouts::

    FAIL  clock.spare_c000_dff_0/CLK           clocked from case_copy/Y, not u_clkrst.u_core_test_mux.u_mux/Y
    PASS  sparecheck-case  spare_c000_dff_0/CLK passes on a right copy of u_clkrst.u_core_test_mux.u_mux and fails on a wrong one

The ring node's spares use the same rule with the ring clock's
multiplexer as their root.

5 Release runs at commit 5c3182a
================================

The commits of this record change no file that a layout stage reads, so
both release builds were moved to commit 5c3182a and the release bars
run again there, side by side at ``-j 6`` with their own output folders::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tpg: 30 passed; not applicable: frozen, antenna, levels, faults
    figures: ... power_mw=170.18 period_ns=0.625 setup_slack_ns=0.008657 hold_slack_ns=0.00656 ...

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tpg_tall: 30 passed; not applicable: frozen, antenna, levels, faults
    figures: ... power_mw=167.88 period_ns=0.625 setup_slack_ns=0.016104 hold_slack_ns=0.006955 ...

They took 3,590 s and 3,911 s. Every figure is that of the release 3.1
runs.

6 Not run
=========

The deck's windows did not cover the trial's wires (section 1). The stage
with the repair cut to failing paths was not routed or signed off.
