.. ===========================================================================
.. r18_release.rst   Clean-checkout sign-off and release 1.0
.. ===========================================================================

Clean-checkout sign-off and release 1.0
=======================================

Commit dd9a626 (the floorplan of record R12 and the testbench of the
clock-gating findings) was cloned into an empty folder, build/ was linked
to an empty folder under /var/cache, and ``make signoff SIGNOFF_ARGS="-j 8
--record"`` ran with an empty HOME. It rebuilt the layout from synthesis
(8 threads), the hand-off views, the project's clock and SLVT checks, the
whole sign-off and the netlist checks in 55 minutes. The routed DEF equals
the one of the working build byte for byte. The sign-off ended::

    PASS  rebuilt      10 of 10 items passed, 6 s
    PASS  slack        66 of 66 items passed, 514 s
    PASS  mutants      2 of 2 items passed, 1617 s
    PASS  sdc          36 of 36 items passed, 2219 s
    SIGNOFF PASS tpg: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: ... setup_slack_ns=0.017669 hold_slack_ns=0.005794

The recorded figures are in runs/signoff.csv. The table below gives the
main figures against those of commit 4b38402 (record R17).

=================================== ============ ============
Figure                              4b38402      dd9a626
=================================== ============ ============
setup, gen3 SS (ps)                 +14.6        +17.7
setup, gen2 SS (ps)                 +19.0        +29.7
hold, FF, every mode (ps)           +6.3         +5.8
power, workload (mW)                270.3        269.8
clock power (mW)                    6.8          6.6
static IR drop, default feed        1.31%        2.38%
routed cells                        86,773       87,240
SLVT share                          15.9%        16.7%
wire length (m)                     1.154        1.126
mutants, all / control              93.3% / 95%  96.7% / 95%
coverage, lines / branches          99.3 / 99.0  99.3 / 99.0
=================================== ============ ============

The worst paths by class (scripts/path_classes.py) are tx_ready into the
transmit output register (+17.7 ps, gen3 SS), stream beats into the
arbiter's room (+28.1 ps reg-reg, gen3 SS), core_rst_n to tx_valid
(+29.7 ps, gen2 SS), a scan path into u_back.u_ecrc.ecrc_state (+5.8 ps
hold, FF, every mode) and the capture input cap_in_data[144] in shift
(+7.8 ps hold, FF).

Project checks
--------------

Every project check passed on the same layout. The clock check gave, at
SS, core_clk insertion of 313.5 ps from clk_g3 and 327.6 ps from clk_g2,
35.4 ps of skew over all 12,950 sinks (29.2 ps at FF), a macro clock lead
of 4.8 ps, and cap_clk insertion of 235.5 ps with 12.3 ps of skew. The
SRAM models, equivalence, reset from X (RTL and synthesized) and the
capture path (272 bits) passed. The scan shift simulation passed through
all 16 chains (longest 1,077 flip-flops, 2,162 shifts) at SS and FF with
no timing violation after the first 5 ns.

The rate-switch simulation ran twice at each corner on the routed
netlist, each run with at least 100 switches each way at random phase and
core resets. No beat was lost or repeated. The table below gives the
shortest phase in ps against the limit of 280 ps, and the longest tx_clk
period.

====== ========== ================= =============== ==================
Corner Beats      Mux output        tx_clk          Longest tx_clk
                  (high / low)      (high / low)    period (ns)
====== ========== ================= =============== ==================
SS     22,986 and 319 / 302         326 / 295       4.36
       23,777
FF     22,991 and 313 / 309         320 / 302       4.21
       23,794
====== ========== ================= =============== ==================

The view check compared, for each mode at SS and FF, every port's worst
slack through the Liberty view and the hand-off SDC with flat timing of
the routed netlist. The table below gives the worst port of each case.

====== ====== ================ ===== ========== ======
Mode   Corner Worst port       Check Difference Share
                                     (ps)       (%)
====== ====== ================ ===== ========== ======
gen3   SS     rx_tag_valid[1]  hold       8.19   1.31
gen3   FF     rx_tag_valid[1]  hold       6.31   1.01
gen2   SS     rx_tag_valid[1]  hold       9.41   0.94
gen2   FF     rx_tag_valid[1]  hold       6.57   0.66
shift  SS     scan_out[6]      setup     24.27   0.24
shift  FF     tx_data[22]      setup     14.14   0.14
====== ====== ================ ===== ========== ======

Drop at the chip's feed points
------------------------------

The feed-point runs of record R13 were repeated on this layout with
``scripts/feed_points.py`` and the power and ir groups. The table below
gives the drop at the workload's power (269.8 mW).

====================================== =========== =========== ========
Feed points                            VDD         VSS         Points
                                                               a rail
====================================== =========== =========== ========
every strap, full length (sign-off)    2.34%       2.38%       30 pins
every second strap, rows 21.6 um       3.36%       3.77%       135
every second strap, rows 10.8 um       3.24%       3.07%       285
every strap, rows 21.6 um              2.56%       3.02%       270
every strap, rows 10.8 um              2.56%       2.47%       570
                                       17.9 mV     17.3 mV
====================================== =========== =========== ========

The worst points lie at the north edge in the channels of the script
store (VDD at 254.0, 204.4 um, VSS at 125.8, 204.7 um). The top M6 strap
of the grid lies 7.7 um below the core's north edge, so cells there reach
M7 over long M5 straps, and the feed pattern alone does not bring them
under 3%. The chip grid that this layout asks for is given in the
integration notes.

Release run
-----------

The same checkout was moved to commit 31d9031, which changes documents
and records only (runs/signoff.csv holds the figures of the run above),
and ``signoff run signoff/tpg.toml --release -j 8`` ran on the same build
in 40 minutes. The record group compared every recorded figure::

    PASS  record       17 of 17 items passed, 0 s
    PASS  sdc          36 of 36 items passed, 2409 s
    SIGNOFF PASS tpg: 30 passed; not applicable: frozen, antenna, levels, faults

A run with the release bars on the tree of dd9a626 and the new
runs/signoff.csv had given the same verdict. Nothing was open in
tb/pending or signoff/pending. The tag v1.0 stands on the commit that adds
this excerpt, whose tree differs from 31d9031 in this record and the
README only.
