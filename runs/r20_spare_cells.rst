.. ===========================================================================
.. r20_spare_cells.rst   Spare cells and a trial metal-only change
.. ===========================================================================

Spare cells and a trial metal-only change
=========================================

Release 1.1 held no spare cell, so a functional fix after the base masks
would have needed every mask again. This record builds the spare cells of
the Lakeshore-TPG Specification, section 5.4, in the flow, checks them, and
tries the later metal-only change on the routed layout. The layout is that
of commit c416ab2 (spares of e572f09 and the north-edge strap of record
R21), built at 8 threads from the synthesis of release 1.1.

1 Plan and review
=================

The plan (mix, grid and reach, ties, clocks, scan, what is kept from the
repairs, checks and the metal-only procedure) was written into section 5.4
and reviewed before it was built by a reviewer who had only the
requirements and that section. Of its 14 findings, four were serious, and
each got a change and a check:

* The ring node runs on ring_clk, so its clusters take ring_clk at its test
  multiplexer; the spare check checks each cluster's clock pin.
* Spare flip-flops go into the scan chains (SE on scan_en), so a used one
  is scanned; the scan shift simulation shifts through them.
* The spare clock gate's SE is on the design's clock-gate test enable, so a
  used one passes the clock in shift; the spare check checks the net.
* Section 5.4 lists what a metal-only change must check again, and the
  routed netlist with its 194 spare flip-flops is proved equal to the RTL.

Of the rest, a delay cell and a tie-high cell joined the mix, and the
others are answered in the design review, section 4.1.

2 Build
=======

``flow/spares.tcl`` runs after the first global placement, after the core
clock mux has moved and before the chains are stitched. It drops the
27 um grid points within 2 um of a macro (47 remain), adds two clusters in
each of the ring node, credit gate, arbiter, tag manager and replay control
(10), then adds a cluster at the farthest logic cell while any lies more
than 28 um from every cluster (40, most in the channels between macros).
It writes the plan to ``spares_plan.rpt`` of the flow's reports.

Four faults were found and mended on the way:

* The tie nets first had the names of their tie cells. Sign-off's
  parasitics check then found all 291 tie nets without parasitics, though
  the SPEF held them. The nets are now named ``spare_cNNN_low_N``.
* The ring node's spare flip-flops first hung on the ring_clk port, which
  does not carry scan_clk in shift, so the ring_clk chain came out 935 bits
  wrong in the scan shift simulation. They now hang on the output of the
  ring clock's test multiplexer.
* With the spare flip-flops left free, the placement repair upsized five of
  them (SDFHx1 to x2) whose outputs drive a long chain hop; the spare check
  found them. All spares are now kept from the repairs, and the flip-flops
  and clock gates are freed only while the tree is built, since the tree
  builder stops on a kept sink (``flow/spare_clock_pins.tcl``).
* A kept flip-flop cannot be reconnected, so the stitcher ran before they
  are kept, and the hold ECO frees a kept flip-flop while it buffers its
  scan input.

The check ``make sparecheck`` (``scripts/check_spares.py``) on the routed
DEF::

    PASS  sparecheck  97 clusters, 1552 spares, 291 tie cells, 2813 tied inputs,
          291 clock pins, 679 test pins, 87296 logic cells, each within 30.0 um
          of every kind

The worst reach is 28.4 um (the clock gate kind, at a rebuffer cell at
12.6, 60.9 um beside the replay wall). ``make sparecheck-case`` removes
cluster spare_c048 and opens spare_c000_nand2_0/A, and the check fails on
each. The list by cluster and kind is committed as ``doc/tpg_spares.txt``,
and the routed picture of the README marks each cluster.

3 Results
=========

Release 1.1 (record R19) against the layout of this record, from the
flow's run and the project's checks on it.

==================================== ============ ============
Figure                               release 1.1  R20
==================================== ============ ============
spare cells / tie cells              0 / 0        1,552 / 291
clusters                             --           97
cells after routing (SLVT check)     87,234       89,158
routed wire, detailed route (um)     1,145,507    1,132,575
setup WNS after routing, SS (ps)     +14.4        +15.2
hold WNS after routing, FF (ps)      +5.7         +7.1
hold ECO buffers                     6            91
core_clk sinks                       12,950       13,140
core_clk insertion g3 / g2, SS (ps)  312.1/324.7  327.2/323.9
core_clk skew SS / FF (ps)           29.6/26.7    44.3/36.3
macro clock lead (ps)                7.4          10.6
cap_clk insertion / skew, SS (ps)    236.7/12.1   221.7/10.0
SLVT share                           16.7%        15.4%
longest scan chain                   1,077        1,093
==================================== ============ ============

The 190 spare flip-flops on core_clk lengthen the tree and spread it: the
skew rose by 14.7 ps, within the limit of 60 ps. Of the 91 hold buffers,
70 sit on capture inputs (cap_in_data to the first stage, which the ECO
holds to 15 ps in shift), whose cap_clk tree came out 15 ps shorter on
this placement; 13 are on scan inputs and one on an SRAM's write data. The
hold ECO margin rose from 5 to 7 ps for this layout: with 5 ps, rerouting
the ECO's nets left a scan path at +4.4 ps at sign-off.

The project's checks on the same layout all passed: clock and SLVT checks,
SRAM models, equivalence of the routed netlist with the RTL (194 spare
flip-flops included), reset from X at RTL and synthesis, the capture path,
the rate switch (four runs), the scan shift (16 chains, longest 1,093, at
SS and FF) and the view check.

4 Trial metal-only change
=========================

``make eco-trial`` is a flow variant of its own and is not released. It
reads the routed database, takes spare_c049_nand2_0 and spare_c049_dff_0
(the credit gate's first cluster) into use, so that the flip-flop
registers the NAND of the two credit-gate registers nearest it
(nph_limit[3] and npd_limit[5], 0.7 and 1.7 um away), removes the wires
of the six nets whose pins changed (the two sources, the new net and the
cluster's three tie nets) and routes them again incrementally, with no
fault. Then ``signoff run signoff/tpg_eco_trial.toml --only frozen``, with
[frozen] starting at the routed DEF and keeping base_layers, pins,
pin_order and outline::

    PASS  frozen       4 of 4 items passed, 141 s
    SIGNOFF PARTIAL tpg_eco_trial (not signed off): 1 passed; ...

The check counted 0 cells added, removed, resized or moved and 6 nets
rerouted. The trial took 2.5 minutes. Its timing, parasitics, DRC and LVS
were not run; section 5.4 lists them for a real change.

5 Worst paths by class
======================

From ``scripts/path_classes.py`` on a run of the corners, parasitics,
slack and electrical groups of the sign-off on the release layout (commit
a87269e), all of which passed: gen3 SS setup from a stream's beat count
to the arbiter (+19.6 ps, reg-reg; release 1.1 +17.8 ps at tx_ready) and
tx_ready to tx_data[119] (+19.8 ps, in-reg), the tag map to the table's
enable (+65.3 ps, reg-sram); gen2 SS core_rst_n to tx_valid (+32.5 ps,
in-out); hold at FF a pattern store's scan path (+5.8 ps, reg-reg; release
1.1 +5.7 ps), s8_data to a replay SRAM (+7.8 ps, reg-sram), and
cap_in_data[97] in shift (+10.9 ps, in-reg; release 1.1 +6.9 ps). The
constrained group passed (26 of 26) on the layout of commit c416ab2.
