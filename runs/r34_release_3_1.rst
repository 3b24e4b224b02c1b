.. ===========================================================================
.. r34_release_3_1.rst   Release 3.1 replay repair and layouts of both levels
.. ===========================================================================

Release 3.1 replay repair and layouts
=====================================

Release 3.1 mends a fault of the replay unit that the testbench showed in
the simulator, and lays out both levels again from synthesis. This
record gives the fault, the testbench changes around it, the layouts and
their clean-checkout runs.

1 Fault
=======

tpg_replay decided whether a starting replay had TLPs left from the
unacknowledged count of the cycle before. An Ack or Nak of the last sent
TLP taken in exactly the cycle of a replay start was therefore missed:
REPLAY_COUNT rose by one, the replay number stepped after the progress
instead of staying at 0, and STATUS bit 4 stood for five cycles with
nothing to send. Interface 5.2 takes the Ack first, and a replay counts
only when it starts with TLPs left. The start and the count now also see
an Ack or Nak of the last sent TLP in their own cycle (commit 06264ad).
The change adds a 12-bit compare beside the existing one.

The random rollover part of nak_replay met the case in the simulator at
seeds 3 and 7, where the closing Ack raced the part's short
REPLAY_TIMEOUT::

    [37562.439 ns, core cycle 59060] REPLAY_COUNT reads 0004, expected 0003

and in Verilator at seed 23. The two simulators drove different stimulus
from the same seed because Verilator can end the first wait on a named
event inside a class task at once, on a trigger of an earlier time step
(a three-line case ends at 1,500 ps in Verilator and at 2,000 ps, as the
language requires, in the simulator and in Icarus). The waits now count
cycles.

2 Testbench
===========

nak_replay ends with directed cases after a 25 ns core reset (test plan,
section 2.2). The start cycle of a timeout replay is found from the
delay at which a second Nak restarts the replay (267 cycles at every
seed 1 to 40), and an Ack is then driven one cycle before, in and one
cycle after the start. The table below gives the outcome on the repaired
RTL; the RTL before the repair fails the case in the start cycle at every
seed in both simulators.

================================================= ============ ============== ==============
Ack at the start of a timeout replay              REPLAY_COUNT STATUS bit 4   Bit 7 after
================================================= ============ ============== ==============
frees every TLP, one cycle before                 +0           0              0
frees every TLP, in the start cycle               +0           0              0
frees every TLP, one cycle after                  +1           --             1
frees only the oldest TLP, in the start cycle     +1           1              0
================================================= ============ ============== ==============

::

    MISS REPLAY_COUNT gained 1 from an Ack that freed every TLP in the cycle of a replay start
    BENCH FAIL STATUS bit 7 reads 1 after 3 of 4 replays of the count check after an Ack that freed every TLP in the cycle of a timeout replay start, expected 0

Two faults of the testbench itself came up in the same sweep. Its random
Acks could name a TLP numbered but not yet sent, which no link partner
can do, and its model counted only replays seen at the port, though a
replay that starts with TLPs left counts even when an Ack frees them
before its first beat. Random Acks now name only TLPs whose first beat
has left, and the model accepts one more REPLAY_COUNT in that window
(test plan, section 1.2). With all changes nak_replay passes at seeds 1
to 40 and all twelve runs at seeds 1 to 3 in Verilator and in the
simulator. The random part no longer catches the old fault, since the
model now allows its count; the directed case does.

The same release adds the completion-timeout phases with ten and 224
lost tags and the class-wise margin for PH, NPH, PD and CPLD (commit
9d338b5, test plan section 2.4).

3 Layouts
=========

Both levels were laid out from synthesis of commit 06264ad, at the flow's
8 threads, in clean checkouts with empty HOME. Outline, floorplan, macro
placement and pins are those of release 3.0, but for clk_g3, clk_g2 and
scan_clk of tpg, which follow the core clock multiplexer 4.5 um west. The
table below compares the layouts with release 3.0 (record R31).

=================================== ============== ============== ============== ==============
Figure                              tpg 3.0        tpg 3.1        tall 3.0       tall 3.1
=================================== ============== ============== ============== ==============
synthesized cells                   70,957         70,726         70,957         70,726
cells after routing                 89,727         90,072         90,030         89,664
setup, gen3 SS (ps)                 +8.0           +8.7           +9.7           +16.1
setup, gen2 SS (ps)                 +12.2          +15.6          +10.1          +20.2
hold, FF (ps)                       +5.3           +6.6           +6.5           +7.0
power, gen3 TT (mW)                 168.66         170.18         168.85         167.88
core_clk insertion / skew, SS (ps)  330.2 / 41.0   330.2 / 42.2   354.1 / 38.6   342.9 / 31.0
core_clk skew, FF (ps)              33.9           30.6           33.1           25.9
SLVT share                          16.7%          26.0%          16.7%          18.0%
spares, clusters                    1,552, 97      1,648, 103     1,568, 98      1,568, 98
static drop, default feed           1.03 / 1.30%   1.11 / 1.63%   1.32 / 1.35%   1.02 / 1.06%
utilization, floorplan / routed     61.9 / 64.6%   61.8 / 64.9%   62.1 / 64.9%   62.1 / 64.8%
routed wire (m)                     1.132          1.178          1.130          1.081
=================================== ============== ============== ============== ==============

The setup ECO after the hold ECO took tpg from -12.4 ps to +8.1 ps on the
flow's timer (8 endpoints under +10 ps before, 2 after), by taking six
surplus hold buffers off the credit gate's limit inputs; tpg_tall needed
none (worst +11.5 ps). The worst gen3 path of both levels now runs from a
stream engine's beat count into the arbiter's beat room
(u_front.u_stream[5].u_engine.beats[0] to u_front.u_arb.room_beats_b[12]
in tpg). core_rst_n to tx_valid in gen2 now has +27.6 ps in tpg and
+22.5 ps in tpg_tall. tpg's SLVT share rose to 26.0% of 90,072 cells,
2 points inside the limit of 28% (tpg_tall 18.0%). A count of SLVT cells
in the DEF of each stage puts the rise at the clock-tree stage, whose
timing repair took SLVT cells from 9,381 to 23,497 (release 3.0: 10,185
after the same stage); why the repair went that way this time was not
read. The floorplan check, run afterwards on both placed layouts, passed
(11.2% and 8.3% SLVT at placement). The layout tool's own global
route ends with 50 (tpg) and 3 (tpg_tall) gcell edges over the adjusted
capacity, by one track each; the guides that the detailed route follows
have none.

``make unit-cells`` on the same RTL gives 73,508 cells for the units
apart against 70,726 flat (Specification 1.1), ``scripts/utilization.py``
the utilization of each stage and ``scripts/path_classes.py`` the worst
paths by class that the integration notes quote.

4 Sign-off runs
===============

``make signoff SIGNOFF_ARGS="-j 6 --record"`` (tpg) and ``make
signoff-tall`` with the same arguments ran side by side on clean
checkouts of 06264ad. Every group passed but rebuilt, which compared the
committed views of release 3.0 with the new ones::

    FAIL  rebuilt      0 of 10 items passed, 4 s
    PASS  sdc          36 of 36 items passed, 3151 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL tpg (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

The project's checks of the same make passed on both layouts: clock,
SLVT, spares, SRAM models, equivalence, reset from X, capture path, rate
switch at SS and FF (two seeds each, shortest phase 293 ps at tx_clk in
tpg and 291 ps in tpg_tall), scan shift at SS and FF (longest chain
1,065 flip-flops in tpg and 1,064 in tpg_tall, 30 of 30 SRAM clock pins)
and the view check (worst 1.40% of the period in tpg, 1.28% in
tpg_tall). The runs took 4,999 s and 4,719 s. Commit 666151f brings in
the new views, spare lists, pictures and recorded figures.

The same checkouts, moved forward to 666151f, which rebuilds nothing,
then ran ``signoff run --release`` for each level with 7 threads::

    PASS  rebuilt      10 of 10 items passed, 9 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tpg: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS tpg_tall: 30 passed; not applicable: frozen, antenna, levels, faults

They took 2,825 s (tpg) and 3,193 s (tpg_tall). A first tpg release run
was ended by the out-of-memory killer after 389 s, when a power run had
joined the two release runs on the 47 GB machine; it was started again
with two sign-off runs on the machine.

5 Gen2 power and chip feed
==========================

After the release runs, ``make power-gen2`` and the chip-feed patterns ran
on the same builds, one or two sign-off runs at a time. The feed-point
files, written again from the new DEFs, are unchanged.

==================================== ================ ================
Figure                               tpg              tpg_tall
==================================== ================ ================
power, gen2 TT (mW)                  166.64 (165.31)  164.49 (165.32)
every second strap, rows 21.6 um     1.98 / 2.52%     2.04 / 2.15%
every second strap, rows 10.8 um     1.81 / 2.14%     --
==================================== ================ ================

Release 3.0's figures stand in brackets for the power; its feed figures
are in record R33. tpg's chip-feed peaks lie near (82.6, 88.2 um), on VDD
at a logic cell and on VSS at a clock buffer of the core tree. tpg_tall's
VSS peak moved to the script store u_front.u_script.u_store3 (209.8,
44.1 um), its VDD peak sits at a clock buffer at (39.2, 107.2 um). The
chip feed leaves 0.48% of the supply on tpg and 0.85% on tpg_tall.

6 CI
====

``.ci/run`` on a clean checkout of commit 7b76dc3, with an empty HOME
and alone on the machine, ended with ``ci: PASS`` in 1,628 s. The RTL
line ended after 5 minutes and the tall line after 18; the tpg line set
the time at 27 minutes, because its global route took 8 min 30 s in the
clean-checkout run against 3 min 18 s for tpg_tall. Its spare check's
case now removes spare_c051::

    PASS  sparecheck-case  the check passes the DEF, and fails on the loss of spare_c051 and on the open spare_c000_nand2_0/A
    ci-layout tpg_tall: PASS
    ci: PASS

7 Not run or open
=================

* The metal-only trial was not run on the release 3.1 layouts (it was on
  3.0, record R33). ``make gate-mutants`` (18 of 18, 499 s) and ``make
  rollover-mutants`` (12 of 12) caught all on the 3.1 RTL and testbench;
  their equivalent mutants were not run again.
* One mutant survives: be_npd_avail[6] inverted in the credit gate.
