.. ===========================================================================
.. r23_release.rst   Release 1.2 from a clean checkout
.. ===========================================================================

Release 1.2 from a clean checkout
=================================

Release 1.2 adds the spare cells (record R20), the M6 pair at the north
edge (record R21) and the specification's size and outline as built
(record R22) to release 1.1. Its layout is that of commit a87269e, with
the Liberty views of c5dee57. This record holds the clean-checkout
sign-off of commit c113296, which changes only documents after them.

1 Clean-checkout sign-off
=========================

A clone of commit c113296, with build/ linked to an empty folder and an
empty HOME, ran ``make signoff SIGNOFF_ARGS="-j 8 --record"`` at 8 threads
in 61 minutes (13 of them from RTL to GDS). It gave
``SIGNOFF PASS tpg: 29 passed``, and every project check passed on the
same layout. An excerpt of its report::

    PASS  rebuilt      10 of 10 items passed, 8 s
    PASS  equiv        6 of 6 items passed, 242 s
    PASS  lvs          7 of 7 items passed, 386 s
    PASS  slack        66 of 66 items passed, 605 s
    PASS  power        7 of 7 items passed, 990 s
    PASS  routing      5 of 5 items passed, 1054 s
    PASS  ir           2 of 2 items passed, 1159 s
    PASS  drc          3 of 3 items passed, 1489 s
    PASS  constrained  26 of 26 items passed, 2222 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS tpg: 29 passed; not applicable: frozen, antenna, levels, faults, record

The routed DEF and the database of the clean checkout are byte for byte
those of the working build that made the layout of a87269e, so the
release database rebuilds exactly from committed files. The GDS differs
only in the time stamps that the stream writer puts in its header.

2 Figures
=========

The table below gives the figures of this run against those of release
1.1 (record R19).

=================================== ============ ============
Figure                              R19          R23
=================================== ============ ============
setup, gen3 SS (ps)                 +17.8        +19.6
setup, gen2 SS (ps)                 +23.3        +24.2
hold, FF (ps)                       +5.7         +5.8
shift hold at a port, FF (ps)       +6.9         +10.9
core_clk insertion g3 / g2, SS (ps) 312.1/324.7  327.2/323.9
core_clk skew SS / FF (ps)          29.6/26.7    44.3/36.3
macro clock lead (ps)               7.4          10.6
cap_clk insertion / skew (ps)       236.7/12.1   221.7/10.0
SLVT share                          16.7%        15.4%
cells after routing                 87,234       89,244
spare cells / tie cells             --           1,552 / 291
layout tool's global route, edges   11           15
guides' global route, edges         0            0
routed wire (um)                    1,145,507    1,132,800
power (mW) / clock (mW)             269.9/6.6    270.3/6.6
static drop VDD / VSS, default feed 2.34/2.39%   1.72/1.24%
rate switch, shortest pulse SS (ps) 302/294      300/293
rate switch, shortest pulse FF (ps) 309/302      310/304
longest tx_clk period SS / FF (ns)  4.37/4.21    4.39/4.22
scan shift, longest chain           1,077        1,093
view check, worst (gen3 SS)         1.71%        1.83%
=================================== ============ ============

The pulse figures are the shortest high or low phase at the core clock
mux output and at tx_clk. The four rate-switch runs, two at each corner,
made at least 100 switches each way with 13 or 26 core resets, and checked
22,981 to 23,801 beats each, with none lost or repeated. The SRAMs take 250.2 mW of
the power, which rests on their typical-only views and the macro power of
the specification, so it is an estimate.

The default feed's drop fell because the new M6 pair at the north edge
gives the cells there a short way to M7. The worst VDD point is a clock
leaf buffer in the replay wall's channel (82.7, 147.2 um), and the worst
VSS point a rebuffer cell at (39.6, 129.1 um).

3 Worst paths by class
======================

``scripts/path_classes.py build/signoff/full`` gives, among others:

===== ====== ====== ======== ======== ================================================================
Mode  Corner Check  Class    Slack ps Path
===== ====== ====== ======== ======== ================================================================
gen3  SS     setup  reg-reg  +19.6    u_stream[14].u_engine.beats[0] to u_arb.room_beats_b[12]
gen3  SS     setup  in-reg   +19.8    tx_ready to u_txport.tx_data[119]
gen3  SS     setup  reg-out  +56.8    u_txport.tx_data[28] to tx_data[28]
gen3  SS     setup  reg-sram +65.3    u_tags.free_tags[0] to the tag table's ce_in
gen2  SS     setup  reg-reg  +24.2    u_ring.issued_addr[14] to u_ring.store_wdata[107]
gen2  SS     setup  in-out   +32.5    core_rst_n to tx_valid
gen3  FF     hold   reg-reg  +5.8     u_pattern1.rd_out[52] to u_pattern0.rd_out[98] (scan path)
gen3  FF     hold   reg-sram +7.8     u_back.s8_data[48] to u_data0's wd_in[48]
shift FF     hold   in-reg   +10.9    cap_in_data[97] to u_capture.stage1[97]
===== ====== ====== ======== ======== ================================================================

4 Feed points on the release layout
===================================

Record R21 measured the feed patterns partly on the layout one commit
before the release. They were run again on the release layout with
``signoff run signoff/feed_X.toml --only power,ir -j 4`` (270.3 mW):

====================================== =========== =========== ========
Feed points                            VDD         VSS         Points
                                                               a rail
====================================== =========== =========== ========
every strap, full length (sign-off)    1.72%       1.24%       30 pins
every second strap, rows 21.6 um       3.23%       2.71%       135
every second strap, rows 10.8 um       2.91%       2.01%       285
every strap, rows 21.6 um              2.18%       2.02%       270
every strap, rows 10.8 um              2.00%       1.43%       570
====================================== =========== =========== ========

The chosen chip-feed pattern stays every second M7 strap in rows of
10.8 um. ``signoff/tpg_feed.toml`` now holds that pattern, written by
``scripts/feed_points.py``.

5 Trial of a metal-only change on the release layout
====================================================

``make eco-trial`` was run again on the release layout of the working
build (record R20 ran it on the layout before the last hold margins). It
took spare_c049_nand2_0 and spare_c049_dff_0 into use and routed 6 nets
again, and the frozen group passed::

    PASS  frozen       4 of 4 items passed, 146 s

Timing, DRC and LVS of the trial change were not run.

6 Release run
=============

The same checkout, moved to commit cf3cee4 (this record, the recorded
figures, the feed-point configuration and the pending row of section 7),
ran ``signoff run signoff/tpg.toml --release -j 6`` in 58 minutes, while
CI ran beside it::

    PASS  drc          3 of 3 items passed, 1876 s
    PASS  constrained  26 of 26 items passed, 3448 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tpg: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal those of section 2. The clean checkout of cf3cee4 also
passed ``.ci/run`` with an empty HOME in 19.5 minutes.

7 Not run or open
=================

The TT Liberty views were not compared with flat timing. The limits file
of the specification gives a planned size of 160,000 cells, twice the
requirement's about 80,000, so the sign-off's size bar is 240,000 logic
cells in place of 120,000. The design's 71,117 logic cells lie inside
both bars. The row limit_planned_cells of ``signoff/pending`` lists it
until the limits file is corrected. The sign-off reads it as a project
row and judges nothing under it.
