.. ===========================================================================
.. r30_release_2_1.rst   Release 2.1 sign-off runs
.. ===========================================================================

Release 2.1 sign-off runs
=========================

Release 2.1 is the layout of tpg from release 2.0, unchanged, and the first
layout of the derivative tpg_tall (record R28). This record gives the
clean-checkout runs of both levels and the figures of the tall layout.
Each clean checkout had build/ empty and an empty HOME, at the flow's 8
threads.

1 tpg_tall
==========

A clean checkout of commit 0acd514 ran ``make signoff-tall
SIGNOFF_ARGS="-j 8 --record"``. Its flow rebuilt the layout of the
working build byte for byte (6_final.def 1a3fbe26...d4c31a78,
6_final.odb 301e9907...5c238f213b), and the run ended::

    PASS  slack        66 of 66 items passed
    PASS  drc          3 of 3 items passed
    figures: ... die_area_um2=67576.6 power_mw=167.648 setup_slack_ns=0.010619 hold_slack_ns=0.005532
    SIGNOFF PASS tpg_tall: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every project check passed in the same run: clock, SLVT and spare checks,
SRAM models, equivalence of the layout with the RTL, reset from X on the
RTL and the synthesized netlist, the capture path, the rate switch at SS
and FF (two seeds each), the scan shift at SS and FF with 30 of 30 SRAM
clock pins, and the view check (worst 1.15% of the period, cap_in_data[240]
setup at gen3 SS). The figures went to ``runs/signoff.csv`` as a row set
of their own (commit 64edb98).

The table below gives the tall layout's figures against release 2.0.

=================================== ============== ==============
Figure                              tpg 2.0        tpg_tall
=================================== ============== ==============
setup, gen3 SS                      +14.5 ps       +10.6 ps
setup, gen2 SS                      +15.4 ps       +15.8 ps
hold, FF                            +4.1 ps        +5.5 ps
core_clk insertion, SS              355.9 ps       345.6 ps
core_clk skew, SS / FF (ps)         46.3 / 39.8    36.5 / 35.4
macro clock lead                    8.3 ps         12.7 ps
cap_clk insertion / skew, SS (ps)   236.4 / 18.3   217.8 / 19.2
power, gen3 / gen2 (TT, mW)         168.0 / 164.8  167.6 / 164.3
static drop, default feed           1.11 / 1.12%   0.99 / 1.07%
static drop, chip feed              1.93 / 1.93%   2.03 / 2.20%
SLVT share                          14.7%          20.2%
cells after routing                 89,285         89,565
routed wire                         1,151,738 um   1,114,387 um
spares                              1,536 (1.76%)  1,648 (1.88%)
router faults, DRC, LVS             0, 0, pass     0, 0, pass
=================================== ============== ==============

The Gen2 figures come from ``make power-gen2`` (record R29), the chip feed
from ``signoff/tpg_tall_feed.toml``: a point on every second M7 strap of
each rail in rows 21.6 um apart, 140 a rail. Both peaks lie higher than
in tpg, whose straps are 203 um long against 302 um here.

The table below gives the worst path of each class, from the sign-off's
timing tables (``scripts/path_classes.py``), release 2.0 from record R26.

============================ ========= ========= ============================================================================
Class                        2.0 (ps)  tall (ps) tpg_tall path
============================ ========= ========= ============================================================================
gen3 SS setup reg-reg        +14.5     +17.8     u_front.u_tags.scan_tag_3[0] to u_front.u_tags.freed_expire
gen3 SS setup in-reg         +18.7     +10.6     tx_ready to u_back.u_txport.tx_data[100]
gen3 SS setup reg-out        +68.8     +51.1     u_back.u_txport.tx_lcrc[3] to tx_lcrc[3]
gen3 SS setup reg-sram       +38.7     +58.1     u_back.s8_write to u_back.u_replay.u_data12.u_ram
gen3 SS setup sram-reg       +227.1    +221.9    u_front.u_script.u_store3.u_ram to u_front.u_script.u_store3.rd_out[60]
gen3 SS setup reg-gate       +33.8     +66.4     u_front.u_xbar.tlp_reads[8] to u_front.u_xbar.u_pattern1.u_macro_gate
gen2 SS setup reg-reg        +15.4     +51.7     u_ring.issued_addr[2] to u_ring.resp_data[2]
gen2 SS setup in-out         +43.9     +15.8     core_rst_n to tx_valid
gen3 FF hold reg-reg         +4.1      +6.9      u_back.u_replay.replay_data[14] to replay_data[15] (scan input)
gen3 FF hold reg-sram        +6.9      +5.5      u_back.s8_data[119] to u_back.u_replay.u_data13.u_ram
gen3 FF hold in-reg          +26.4     +28.7     cap_in_data[165] to u_capture.stage1[165]
shift FF hold in-reg         +12.0     +20.3     cap_in_data[165] to u_capture.stage1[165]
============================ ========= ========= ============================================================================

The reasons, as far as the paths show them: tx_ready now enters 106 um up
the west edge and reaches the output registers beside the transmit pins
further south, so its 312 ps budget is spent on more wire. The ring's
store writes (gen2 reg-reg in tpg) now lie in the middle band beside the
crossbar and the pattern band, with the ring node. The reset reaches
tx_valid from core_rst_n at the south-west corner as before, but its
register moved with the transmit group. The pattern-store gate enables
gained because the pattern band sits directly over the crossbar. Hold
classes are set by the hold repair and ECO margins on both levels.

The layout tool's own global route ends with 3 gcell edges over the
adjusted capacity, each by one track: two horizontal edges at x = 99.2 um,
y = 207 and 214 um, in the middle band where it narrows beside the wall's
north-east corner, and one vertical edge at (152.2, 56.4) um in the
channel of the first script pair, where the macros' pins leave. The guides
that the detailed route follows have none.

2 tpg
=====

A clean checkout of commit f153546 ran ``make signoff
SIGNOFF_ARGS="-j 8 --record"``. Its flow rebuilt release 2.0's layout
with the same SHA-256 of 6_final.def and 6_final.odb as in record R29, and
every project check passed on it, the scan shift with 30 of 30 SRAM clock
pins. The sign-off command itself was stopped by the machine's memory
limit (out of memory, 8.7 GB resident) after 22 groups had passed, slack,
power, ir, lvs, routing and gatesim among them, while four other runs
shared the machine; drc, clocks, mutants and the record were not reached.
The same checkout, moved to commit c4f4643 (documents only), ran the
sign-off command again with ``--record`` and, beside it, with
``--release``. When this record was last written, the first had passed
22 groups (to gatesim) and the second 18 (to corners), none failed, and
neither had finished, so tpg has no SIGNOFF verdict for release 2.1 yet,
and release 2.0's
(``SIGNOFF PASS tpg: 30 passed`` with ``--release``, record R27) is the
latest.

3 Not run or not finished
=========================

* ``signoff run signoff/tpg_tall.toml --release`` on commit 64edb98 was
  started and had passed 19 groups, none failed, when this record was
  last written (lock, rebuilt, size, placement, structure, design, bench,
  grid, coverage, crossings, equiv, lvs, rtl, parasitics, electrical,
  slack, corners, macros, routing); power, ir, drc, clocks, mutants,
  record and the rest were still to run, so it has no verdict.
* The sign-off runs of tpg above did not finish.
* The tall level's view check of the TT views and a routed top that uses
  its abstract were not run, as for tpg.
