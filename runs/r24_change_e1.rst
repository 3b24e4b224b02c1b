.. ===========================================================================
.. r24_change_e1.rst   Change E1 in metal only, and release 1.3
.. ===========================================================================

Change E1 in metal only, and release 1.3
========================================

Change E1 adds the replay-number rollover to STATUS bit 7 (specification
section 9.1) on the routed database of release 1.2, with spare cells alone.
This record gives the mapping runs, the clean-checkout sign-off of the
changed layout and the release run.

1 Mapping onto the spares
=========================

The first mapping read the two events of the count where they happen: the
existing freeing-Ack term of the replay control and its replay-start term
(the AND3 _128730_ that feeds REPLAY_COUNT). Two faults showed on it.

* The project's equivalence check of that netlist against the changed RTL
  gave no answer, because it cannot pair the RTL's new registers with the
  spare flip-flops by name. Its hints, the register ladder of a synthesis
  of the changed RTL, now name the spares (``eco/e1_registers.txt``). A cut
  of the next-state cones at the registers then proved the new logic and
  the read term equal to that synthesis.
* The freeing-Ack term arrives about 150 ps before the setup time at SS,
  and the replay start about 100 ps. With the count's logic behind them
  (four spare gates and a 27 um hop), the quick sign-off missed setup::

      FAIL  slack  65 of 66 items passed
          fail setup/gen3/SS: -0.053114 ns, u_back.u_replay.ackd_seq[0]/QN to spare_c018_dff_0/D;
          2 of 30881 endpoints miss, by 0.1002 ns in all

  The clock of the spare flip-flops arrives 67 ps before that of the
  launching group, which sits behind the replay unit's Ack clock gate.

The change now takes both events one cycle late: forward progress from
the nine registered freed_entries (a NOR of their QN outputs in spare_c096)
and the replay start through one more spare flip-flop (spare_c096_dff_0).
The count's logic then starts at registers, and a freeing Ack and a replay
start of one cycle keep the order that the specification gives. The change
uses 28 spares and routes 52 nets again; the router left no fault.

A full synthesis of the changed RTL, as the sign-off's equivalence
reference, restructures much of the netlist: its cell counts by kind
differ from release 1.2's by 5,589 cells in all, the back end's CRC logic
among them. Against it the sign-off's equiv check proved
everything but two registers::

    ERROR equiv  5 of 6 items passed, 367 s
        error registers: 2 of 13969 registers' next states are undecided:
        u_back.side_crc[0], u_back.side_crc[4]

A run with ``patience = 3`` ended the same. The reference is therefore the
synthesized netlist of release 1.2 with the change made at gate level by
the same ECO script (``make gates-eco1``). The project's own check proves
that reference equal to the changed RTL (``make equiv-gates``), and the
sign-off's rtl check compares the layout with the changed RTL directly.

2 Clean-checkout sign-off
=========================

A clone of commit a07fd33, with build/ linked to an empty folder and an
empty HOME, ran ``make signoff SIGNOFF_ARGS="-j 8 --record"`` at 8 threads.
It gave ``SIGNOFF PASS tpg: 30 passed``, frozen included, and every project
check passed on the same layout. An excerpt of its report::

    PASS  frozen       4 of 4 items passed, 255 s
    PASS  equiv        6 of 6 items passed, 217 s
    PASS  rtl          7 of 7 items passed, 731 s
    PASS  lvs          7 of 7 items passed, 496 s
    PASS  slack        66 of 66 items passed, 613 s
    PASS  drc          3 of 3 items passed, 1645 s
    PASS  mutants      2 of 2 items passed, 1737 s
    PASS  sdc          36 of 36 items passed, 2486 s
    SIGNOFF PASS tpg: 30 passed; not applicable: antenna, levels, faults, record

The frozen check, which starts at the routed DEF of release 1.2, found 0
changes in base layers, pins, pin order and outline. The rtl check proved
13,914 of 13,969 registers' next states and rested the other 55, all in
the back end's CRC, on 64 random runs of 20,000 cycles with no difference;
the project's own check proves the whole layout netlist equal to the
changed RTL.

The clean build's routed DEF and database of release 1.2 (5_route, 6_final)
are byte for byte those of the release 1.2 clean checkout of record R23,
and the changed layout's DEF and database byte for byte those of the
working build.

3 Figures
=========

The table below gives the figures of the changed layout against release
1.2 (record R23).

=================================== ============ ============
Figure                              R23          R24
=================================== ============ ============
setup, gen3 SS (ps)                 +19.6        +19.6
setup, gen2 SS (ps)                 +24.2        +24.2
hold, FF (ps)                       +5.8         +5.8
shift hold at a port, FF (ps)       +10.9        +10.9
core_clk insertion g3 / g2, SS (ps) 327.2/323.9  327.2/323.9
core_clk skew SS / FF (ps)          44.3/36.3    44.3/36.3
cap_clk insertion / skew (ps)       221.7/10.0   221.7/10.0
SLVT share                          15.4%        15.4%
cells after routing                 89,244       89,244
spares in use                       0            28
routed wire (um)                    1,132,800    1,133,130
power (mW)                          270.3        270.3
static drop VDD / VSS, default feed 1.72/1.24%   1.72/1.24%
reference netlist, cells            71,362       71,393
=================================== ============ ============

The worst path of every class is that of release 1.2 (``scripts/path_classes.py
build/signoff/full``): gen3 setup reg-reg +19.6 ps (stream beats to the
arbiter), gen3 in-reg +19.8 ps (tx_ready), gen2 reg-reg +24.2 ps (ring),
gen2 in-out +32.5 ps (core_rst_n to tx_valid), hold reg-reg +5.8 ps (a scan
path between pattern stores), shift in-reg hold +10.9 ps (cap_in_data[97]).

The change made some paths worse without reaching the worst. The project's
timer on the sign-off's parasitics, without the sign-off's derates, gives
these endpoints at gen3:

=================================== ============ ============
Endpoint, setup SS (ps)             release 1.2  change E1
=================================== ============ ============
u_ring.resp_data[7]                 85.1         40.9
u_back.u_replay.cnt_replay[0]       108.9        83.3
u_back.u_replay.timer[3]            52.5         52.4
replay_num[1] (spare_c017_dff_1)    --           38.5
stat_rollover (spare_c018_dff_0)    --           40.0
=================================== ============ ============

Response bit 7 lost 44 ps because its read term now passes a spare AO22 25
um away, and REPLAY_COUNT's bit 0 lost 26 ps to the load that the replay
start's new register adds to its AND3. The shortest hold of a new endpoint
at FF is 24.4 ps (replay_num[0]).

4 Masks
=======

``make masks-eco1`` compared the GDS of release 1.2 with the changed one,
layer by layer and flattened. Every cell and placement is equal; the router's
via cells were removed or added at 669 places. The changed masks are V1,
M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7 (the integration notes give
the areas). M1 did not change: every new via pad on it lies inside a pin.

5 Checks that see a fault
=========================

``make sparecheck-case`` now also removes the last spare from the list of
spares in use, and the check fails on it::

    FAIL  output.spare_c018_mux_0/Y  drives net eco1_status7_term with 1 other pins
    PASS  sparecheck-case  the check fails when the list of spares in use leaves out spare_c018_mux_0

``make rollover-mutants`` caught 12 of 12 mutants of the new logic, and
failed, as it must, with an equivalent mutant added. The bench covers
99.3% of the lines and 99.0% of the branches, and caught 29 of 30 mutants
(19 of 20 control), the two survivors of release 1.2.

6 Views
=======

``make views`` on the changed layout gave an abstract LEF equal to release
1.2's. The nine Liberty views moved by up to 0.01 ps in some table entries
and were committed again.

7 Release run
=============

The same checkout, moved to commit 5f3e3a3 (the recorded figures of
section 2 and the testbench patch of change E1), ran
``make eco-sources`` and ``signoff run signoff/tpg.toml --release -j 8``
in 45 minutes::

    PASS  frozen       4 of 4 items passed, 269 s
    PASS  bench        19 of 19 items passed, 534 s
    PASS  coverage     3 of 3 items passed, 552 s
    PASS  mutants      2 of 2 items passed, 1939 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tpg: 31 passed; not applicable: antenna, levels, faults

Coverage was 1,348 of 1,357 lines (99.3%) and 599 of 605 branches (99.0%),
and the mutants 29 of 30 (96.7%) and 19 of 20 in control logic (95%), the
two survivors of release 1.2. Nothing was open in ``signoff/pending``.

8 Not run or not checked
========================

The scan patterns of the changed layout were not generated, and capture
in scan mode is not simulated. The spare reach after the change, 40.9 um
at worst for a free AOI22, is reported and not judged. The timing of the
change's own endpoints in section 3 comes from the project's timer without
the sign-off's derates; the sign-off judged every endpoint with them and
found none below the worst paths above.

