.. ===========================================================================
.. r31_release_3_0.rst   Release 3.0 repairs and layouts of both levels
.. ===========================================================================

Release 3.0 repairs and layouts
===============================

Release 3.0 mends two faults of the RTL, builds the planned 16 streams
and lays out both levels again from synthesis. This record gives the
faults with their bench phases before and after the mend, the layouts,
the flow steps that closed them, and the clean-checkout sign-off runs.

1 Faults and bench phases
=========================

Completion timeout. The timeout scan of tpg_tags read the
outstanding-request table only in cycles with neither a tag allocation nor
a ring read, and only the ring read had a forced slot. With a tag taken in
every cycle a lost completion was never counted while the reads went on.
The scan now has the forced slot too (a read that has waited 16 cycles
pauses allocation for one cycle), and it reads only tags in use that were
taken before the running epoch of CPL_TIMEOUT + 1 units, which a 256-bit
map marks (Specification 3.2). A sweep of all 256 entries at one read in
17 cycles would have taken 17 units, so the bound of two units needs the
short list.

Eligibility. The arbiter's second fit bit applied the margin of two to
every count whenever a grant was made in the last two cycles, so a
one-beat competitor granted in every cycle kept a stream with one or two
credits or tags of its own class free from ever becoming a candidate. The
fit bits are now kept apart for the shared counts (index entries and
beats) and the class counts (header, data and tags), and a class count
takes the margin only after a recent grant of its class (Specification
2.3).

Both faults have a bench phase that fails before the mend (commit 46e8b5d)
and passes after it (commit 8693147), at seeds 1 to 9, in Verilator and in
the simulator (test plan, section 2.4). The table below gives the messages
before and the figures after, at seed 1.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Phase
     - Before the mend
     - After the mend
   * - tags, last
     - ``completion timeout under a tag taken every cycle: CPL_TIMEOUTS
       still 0 in a read sent 847 cycles after the read of tag 11 left
       (allowance 768, CPL_TIMEOUT 1 + 2 units); 917 reads left since,
       5071 to send``.
     - The count rose between 309 cycles (a read that gave 0 was sent) and
       469 cycles (a read that gave 1 was answered), with 468 reads in
       those 469 cycles and 5,520 still to send. The tag was taken again
       by a read that left 408 cycles after the lost one. Seeds 2 to 9
       give the same span and 407 to 418 cycles.
   * - credits, last
     - ``fit beside a grant every cycle, neither armed: 64 cycles after
       the CONTROL.run write (allowance 64) CplD of stream 0 (1 CPLH credit
       free) not left, MRd of stream 3 (2 tags free) not left; stream 1
       sent 65 writes``. With the first part left out, the second fails
       for the MRd alone, because the CplD is the first grant after
       link_ready.
     - The CplD and the MRd left 32 and 37 cycles after the CONTROL.run
       write was sent. After link_ready the triggered CplD left first, 25
       cycles after the write was sent, and the MRd third, 27 cycles after
       it.

The bound that Interface 5.3 now states follows from the scan. A lost tag
taken in unit a has expired and belongs to an earlier epoch from the start
of unit a + CPL_TIMEOUT + 1. From W cycles later, only tags in use longer
than W cycles are still in the scan's list, and with k of them besides the
lost one the scan reads it within 17 (k + 1) cycles, plus at most one cycle
for each list tag freed at the pointer and 6 cycles to the count. With
W = 64 and k = 9 that is 64 + 170 + 9 + 6 = 249 cycles, inside the unit
left. At any load the list holds at most 255 tags, 255 x 18 + 6 cycles,
under 18 units after the deadline unit, so 19 units in all. The bench
phase tests the first case (k = 0, tags in use about 25 cycles); the
second is not tested.

Cost: the tag manager grew from 6,571 to 9,835 cells in the unit
synthesis. A first form of the scan, which searched the next old tag over
all 256 bits in one cycle, took 11,679 and was replaced by the search over
groups of 16 before any layout.

2 Layouts
=========

Both levels were laid out again from synthesis with the flow and plans of
release 2.1. The netlist has 70,957 cells and 30 SRAMs (72,754 with the
first form of the scan). Placement and global routing met timing at the
flow's estimate, but the route stage ended short of setup at SS in gen3:

=========== ============================================ ========== =====
Level       Worst path at the end of the route stage     Setup      Ends
=========== ============================================ ========== =====
tpg         rx_pd_limit[0] to u_credit.pd_limit[0]       -21.2 ps   1
tpg_tall    tx_ready to u_txport.tx_data[65]             -26.8 ps   114
=========== ============================================ ========== =====

Both paths carried hold buffers that the repair after the clock tree had
put in for shift at FF, before global routing buffered the far inputs at
their pins and before the hold ECO. On the rx_pd_limit path four buffers
took 147 ps at SS, and the path kept +91.9 ps of hold at FF in gen3 with
all of them::

    hold24097/Y (BUFx4_ASAP7_75t_R)    46.0   805.5
    hold24098/Y (BUFx4_ASAP7_75t_R)    40.8   846.4
    hold24099/Y (BUFx4_ASAP7_75t_R)    40.6   887.0
    hold25031/Y (BUFx2_ASAP7_75t_R)    29.9   917.0
    -21.2   slack (VIOLATED)

A setup ECO after the hold ECO (``flow/setup_eco.tcl``) takes such
buffers off each path under +10 ps, the slowest first, while every path
through the buffer keeps 10 ps of hold in every mode at both corners
without its delay, and routes only the joined nets. The timing of a joined
net is estimated until it is routed, so the step runs twice, each pass on
the routed result of the one before. The first trial on tpg_tall removed
58 buffers in one pass and left -22.2 ps, because it counted each removal
as gained and stopped early; the step now times the path again after each
removal. Where a path has no hold buffer left, its slowest RVT or LVT logic
cell takes its SLVT twin, which has the same footprint, so nothing is
routed again (tpg_tall's tx_ready to tx_data[63], -17.4 ps through an
AO332x1 RVT gate of 59 ps).

The tall layout then failed the spare check by 12 reach faults: two
buffers of the repairs after placement stood at (34.3, 264.5) and (34.6,
267.2) um, in rows that held no logic cell when the clusters were
planned, 30.1 to 31.9 um from the nearest cluster. flow/tall/config.mk
now sets SPARE_FREE_ROWS, with which the planning also counts a point every
3 um of standard-cell area up to the macro edges. A first form that
stopped such points at the macros' 2 um halo changed nothing, because the
two buffers stood inside the halo. tpg keeps its planning, and its layout
rebuilt byte for byte after both changes (6_final.def c2ea653c...).

The table below gives the flow's own figures at the end of the route
stage (``5_route_timing.rpt``).

=========== ============ ============ ========= ============ =========== ========
Level       Buffers off  Cells to     Setup     Setup gen2   Hold (FF)   Spares
                         SLVT         gen3 SS   SS
=========== ============ ============ ========= ============ =========== ========
tpg         11           0            +8.7 ps   +10.0 ps     +7.0 ps     1,552
tpg_tall    23           5            +10.3 ps  +9.1 ps      +5.5 ps     1,568
=========== ============ ============ ========= ============ =========== ========

tpg_tall's worst hold is the tx_valid output in shift at FF, a port that
the hold ECO leaves to the repairs before routing. The layout tool's own
global route reports 30 (tpg) and 32 (tpg_tall) gcell edges over the
adjusted capacity, by one track each; the guides that the detailed route
follows have none.

The capture path check then failed the tpg layout: the repairs had split
the capture clock test multiplexer's load onto a copy of the same cell on
the same nets, and the check took the copy for an unknown cell on 96 of
272 bits. It now accepts such a copy, and its case fails a copy with one
input moved (netlist checks, section 8).

3 Sign-off runs
===============

Each run started from a clean checkout with build/ empty and an empty
HOME, at the flow's 8 threads.

tpg. A clean checkout of commit f3f2b67 ran ``make signoff
SIGNOFF_ARGS="-j 6 --record"``. Its flow built the layout that every later
commit rebuilds (6_final.def c2ea653c...), and the sign-off ended::

    PASS  slack        66 of 66 items passed, 901 s
    figures: bench_write256_cycles=17 bench_inject_cycles=9 synth_cells=70957
      die_area_um2=67812 ... power_mw=168.66 period_ns=0.625
      setup_slack_ns=0.007956 hold_slack_ns=0.005329
    SIGNOFF PASS tpg: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst setup path is rx_cpld_limit[11] into the credit gate in gen3 at
SS (+7.96 ps), gen2's is the ring's store write data (+12.2 ps), and the
worst hold is a scan input in a stream engine at FF (+5.33 ps). Of the
project's checks in the same run, the clock, SLVT and spare checks, the
SRAM models, equivalence, reset from X, the rate switch at SS and FF (two
seeds each, 22,994 to 23,805 beats, none lost or repeated), the scan
shift at SS and FF and the view check passed. The capture path check
failed::

    FAIL  cap_path  96 of 272 bits without exactly 2 cap_clk stages

because the repairs had put a copy of the capture clock test multiplexer
on the same nets (section 2). After the check's fix (commit 8bbc44b) it
passed on the same layout, with its case. The figures went to
``runs/signoff.csv`` (commit e63b77e).

tpg_tall. A clean checkout of commit 6a0cbe9 ran ``make signoff-tall
SIGNOFF_ARGS="-j 6 --record"``. Its flow rebuilt the layout of the working
build byte for byte (6_final.def 52ac5a4f...). Its clock, SLVT and spare
checks passed before the sign-off, and every other group of the sign-off
had passed when the out-of-memory killer ended it in its constraint audit,
with three more sign-off runs and a CI trial sharing the 47 GB machine::

    PASS  mutants      2 of 2 items passed, 2366 s
    /bin/bash: line 3: 22219 Killed   signoff run signoff/tpg_tall.toml -j 6 --record ...

The project's checks of the same ``make`` then ran on and passed: the SRAM
models, equivalence, reset from X, the capture path, the rate switch at
SS and FF (two seeds each, 22,962 to 23,790 beats, none lost or
repeated, shortest phase 291 ps at tx_clk), the scan shift at SS and FF
(30 of 30 SRAM clock pins) and the view check (worst 1.20% of the period).
The sign-off command was run again on the same build, with at most two
sign-off runs on the machine::

    PASS  slack        66 of 66 items passed, 899 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=67577 ... power_mw=168.85 period_ns=0.625
      setup_slack_ns=0.009659 hold_slack_ns=0.006539
    SIGNOFF PASS tpg_tall: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst setup path is tx_ready into the transmit output register
(tx_data[30], +9.66 ps in gen3 at SS), gen2's is core_rst_n to tx_valid
(+10.1 ps), and the worst hold a scan input in a stream engine at FF
(+6.54 ps). The figures went to ``runs/signoff.csv`` (commit 121c13c).

A first release run of tpg (commit e63b77e) was killed at the same time.
It ran again on its built checkout, beside the tall run above::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tpg: 30 passed; not applicable: frozen, antenna, levels, faults

The release run of tpg_tall started on the clean checkout of 6a0cbe9,
moved forward to commit 121c13c, which changes only documents, the
capture path check and ``runs/signoff.csv`` (its flow stamps, which hash
their inputs, rebuilt nothing, and 6_final.def stayed 52ac5a4f...). It
ended::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS tpg_tall: 30 passed; not applicable: frozen, antenna, levels, faults

4 CI
====

``make ci`` now runs a layout line for each level beside the RTL checks
(``ci-layout``). A trial of ``.ci/run`` on a clean checkout of commit
8bbc44b, with an empty HOME, shared the machine with two sign-off runs and
a flow. In 27 minutes the RTL line had passed (bench, mutants at four
threads, coverage, the Gen2 case), and both layout lines had placed,
floor-checked, routed and route-checked their level, with the early
sign-off of each placed DEF passed::

    signoff 1.6d: tpg_tall (block, asap7); logs in build/signoff/tall_early
    PASS  sdc          36 of 36 items passed, 673 s
    PASS  slack.slow                   setup 10.3 ps, hold 23.9 ps
    PASS  sparecheck  98 clusters, 1568 spares (0 in use), ...

The trial was stopped in the landing netlist checks of both levels, to
free memory for the sign-off runs after the out-of-memory kills above, so
it gave no verdict and no full time. The time of the whole CI with both
levels comes from the landing's own CI run.

5 Not run or open
=================

* The chip-feed IR patterns, ``make gate-mutants``, ``make
  rollover-mutants``, ``make eco-trial`` and ``make masks`` were not run
  on the release 3.0 layouts.
* The completion timeout's bound at any load (19 units) and with nine
  slow tags is derived, not tested.
* One mutant survives: be_npd_avail[6] inverted in the credit gate.
