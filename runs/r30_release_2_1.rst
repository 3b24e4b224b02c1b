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
limit (out of memory, 8.7 GB resident) after 22 groups had passed, while
four other runs shared the machine. Its rerun on commit c4f4643 was ended
by a stop of the session.

The same checkout, moved to commit d8e264c (documents only since
f153546; the build's stamps and layout unchanged), ran the sign-off
command alone with ``--record`` at 5 jobs, beside the release run of
tpg_tall::

    PASS  slack        66 of 66 items passed, 2754 s
    PASS  drc          3 of 3 items passed, 4732 s
    PASS  mutants      2 of 2 items passed, 4930 s
    PASS  clocks       30 of 30 items passed, 6621 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=67901 power_mw=168.01 setup_slack_ns=0.014502 hold_slack_ns=0.004124
    SIGNOFF PASS tpg: 29 passed; not applicable: frozen, antenna, levels, faults, record

The 15 figures that it wrote into ``runs/signoff.csv`` equal release
2.0's to the last digit: the file was unchanged after the run.

A release run of tpg (``--release``) started beside these two was killed
by the machine's out-of-memory killer after 8 groups (three sign-off runs
of about 8 GB each, with their simulators and timers); it was run again
alone beside the CI trial below:

``signoff run signoff/tpg.toml --release -j 6`` on commit d8e264c::

    PASS  slack        66 of 66 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  sdc          36 of 36 items passed, 6828 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... die_area_um2=67901 power_mw=168.01 setup_slack_ns=0.014502 hold_slack_ns=0.004124
    SIGNOFF PASS tpg: 30 passed; not applicable: frozen, antenna, levels, faults

The record group compared the 17 figures with release 2.0's row set and
passed. With this run and section 3, both levels of release 2.1 (commit
d8e264c) are signed off with ``--release``, nothing pending.

3 tpg_tall release
==================

``signoff run signoff/tpg_tall.toml --release -j 5`` on the clean
checkout of tpg_tall moved to commit d8e264c (documents only since
0acd514; layout, views and stamps unchanged)::

    PASS  slack        66 of 66 items passed
    PASS  gatesim      24 of 24 items passed, 3670 s
    PASS  drc          3 of 3 items passed, 4896 s
    PASS  mutants      2 of 2 items passed, 4981 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... die_area_um2=67577 power_mw=167.65 setup_slack_ns=0.010619 hold_slack_ns=0.005532
    SIGNOFF PASS tpg_tall: 30 passed; not applicable: frozen, antenna, levels, faults

The record group compared the 17 figures with the row set of commit
64edb98 and passed. The drc group ran the deck on 143 of the die's 713
windows, the sign-off's default draw. The mutants group left the same two
survivors as on tpg (test plan).

4 Gen2 bench check and CI
=========================

The Gen2 bench's CONTROL check (record R29) looked only at the length of
the bench's transmit queue. ``make power-gen2-case`` runs a copy of the
bench that drops the data word of each CONTROL write from the queue. On
the first form of the check the copy ran on: the idle word behind the
dropped data word kept the queue long enough, gen3 was cleared in the idle
word instead, and the run failed later in the bench's own STATUS poll
(``STATUS bit 1 (gen3) did not become 1`` at 4630.913 ns). The check now
wants a word, not an idle cycle, after the address, and an idle cycle or
the end of the queue after that word. The copy then stopped at the first
CONTROL write::

    [2284.913 ns] BENCH FAIL Gen2 hold: CONTROL write without its data word

and the bench itself still passed in the sign-off's bench group on the RTL
(``signoff run signoff/tpg_power_gen2.toml --only design,bench``:
8 of 8 items, the three CONTROL writes and the Gen2 hold printed as in
record R29, ``BENCH PASS``). The power figures of record R29 were made
with the first form of the check. ``make power-gen2`` and ``make
power-gen2 LEVEL=tpg_tall`` with the stricter check (commit 0b9240e, on
the layouts of release 2.1) gave the same figures, 164.77 mW for tpg and
164.34 mW for tpg_tall, each run ending in ``BENCH PASS``.

CI took 3,092 s at the last landing, against about 30 minutes wanted.
``make ci`` now runs two lines side by side: the sign-off's RTL checks
(bench, mutants at 4 jobs, coverage, and the Gen2 case), and the layout to
routing at the flow's 8 threads with the checks on it, the early sign-off
of the placed DEF running beside routing. A trial of ``.ci/run`` on a clean
checkout of commit 0b9240e, with an empty HOME and build/ empty, ended
``ci: PASS`` in 30 min 45 s (``real 30m45.222s``), while the release run
of tpg shared the machine: every part ran, the early sign-off (sdc,
constrained, exceptions, 514 s) beside routing, and the Gen2 case passed.

5 Not run
=========

* The tall level's view check of the TT views and a routed top that uses
  its abstract were not run, as for tpg.
