.. =========================================================================
.. netlist_checks.rst   Equivalence, netlist simulations and structure checks
.. =========================================================================

==================================
Lakeshore-TPG Netlist Checks
==================================

Five scripts of the project check the netlists of Lakeshore-TPG beside
the sign-off command. They prove the last netlist of the flow equal to the
RTL, simulate a reset from an unknown state, the core_clk pulses across
rate switches and a shift through every scan chain, and count the cap_clk
stages of the capture path. Each runs from ``make`` (``sim.mk``), and the
commands of the tools behind them are kept in ``tools/``.

1 Checks
========

The table below lists the checks, the netlist that each one reads and when
it runs. Run times are those of the routed design on four cores.

=============== ====================================== ================== ============ ==========
Target          Check                                  Netlist            Run time     Runs in
=============== ====================================== ================== ============ ==========
``equiv``       netlist equal to the RTL               last layout stage  0.5 min      CI
``resetsim``    control outputs known after reset      RTL, synthesized   5 s          CI
``capcheck``    two cap_clk stages on every bit        synthesized, last  15 s         CI
                                                       layout stage
``rateswitch``  core_clk pulses of 280 ps or more      last layout stage  1 min        sign-off
                across rate switches                   with SDF
``scanshift``   pattern through every scan chain, and  last layout stage  5 min        sign-off
                every SRAM clock pin at each shift     with SDF
                edge
=============== ====================================== ================== ============ ==========

``checks-landing`` runs the first three and ``checks-signoff`` the other
two. The last layout stage is the last one of an unbroken row of finished
flow stages from placement on (placement, clock tree, global route, route,
GDS), so a stage left over from an earlier run is never taken. A target
fails when the flow has no finished placement. ``LAYOUT_STAGE`` names a
stage database instead (``3_place``, for example).

Every check prints one ``PASS`` or ``FAIL`` line for each run and exits
with 1 on any failure. A missing netlist, database, report or tool output
is a failure.

2 Equivalence
=============

The RTL of ``design.json`` is written as a flat reference of word-level
cells by synthesis, and the last layout netlist is written from its stage
database. Both lose the scan outputs, which the RTL ties low and layout
stitches to the chains. The checker then proves that every power-up of the
netlist behaves as one of the RTL, at every output port and at the pins of
the 30 SRAM macros. The stages that synthesis writes beside its netlist
guide the search. Only exit 0 passes. A difference (1) and no answer within
the budget of 900 s (2) both fail. ``EQUIV_NETLIST=synth`` compares the
synthesized netlist instead.

The check holds the inputs and rules below, and each one limits what a
pass says.

====================== =====================================================
Setting                Effect
====================== =====================================================
scan_en 0, test_mode 0 Only the functional mode is compared. Shift and
                       capture are covered by the scan shift simulation.
clocks clk_g3, clk_g2, Every clock port ticks on its own. With several
cap_clk, ring_clk,     clocks the rule against new pulses is off, so
scan_clk               glitches on clocks and resets and clock domain
                       crossings are not judged here. Crossings are left
                       to the sign-off crossing check, and glitches on
                       core_clk to the rate switch simulation.
registers free         Registers that synthesis merged or found constant
                       need no partner. Power-up states are chosen freely.
unknown values         Where the reference writer reports an x (a case arm
                       with no value), that x may take any value in the
                       netlist. Otherwise the netlist must match exactly.
macros                 Compared at their pins only.
====================== =====================================================

A netlist older than the RTL fails this check. In the first runs, a
synthesized netlist older than the RTL ended with no answer, while the
netlists of the same RTL passed in under 30 s.

3 Reset from an unknown state
=============================

``sim/reset_x_tb.sv`` starts every register, latch and memory of the design
at X, with both resets asserted and every clock running at its exact
period. After 32 ns it begins to sample. core_rst_n and ring_rst_n are
released about 80 ns in, at seeded times a few ns apart, and sampling goes
on for 240 ns after the release. The outputs below must be neither X nor Z
at every sample.

================================================ ==========================
Outputs                                          Sampled
================================================ ==========================
tx_valid, tx_sop, tx_eop, tx_dw_valid, tx_beat,  every falling edge of
scan_out                                         tx_clk
ring_out_frame                                   every falling edge of
                                                 ring_clk
tx_clk                                           every 50 ps
================================================ ==========================

At least 100 tx_clk and 20 ring_clk edges must be seen. The RTL runs with
``sim/asap7_clock_cells.v``, behavioural models of the four SLVT kit cells
that the RTL instantiates, for which the PDK has no Verilog model. The
synthesized netlist runs with the PDK's cell models, copied under the LVT
and SLVT names, with no delays. Both use the SRAM models of ``sim/sram``
(section 7).

The clk_g3 enable of the core clock mux is held low by the synchronized
core reset (design review C2), so the mux leaves X during reset and both
the RTL and the synthesized netlist pass.

4 Rate switches
===============

``sim/rate_switch_tb.sv`` runs the last layout netlist with the delays of
its own stage database. Routed wires are extracted with the platform's
rules, and the wires of earlier stages are estimated from the placement.
The netlist is run four times, as the table below gives.

========== ========== ================= ======
Run        Corner     Delays of the SDF Seed
========== ========== ================= ======
slow.max.1 SS         late              1
slow.max.2 SS         late              2
fast.min.1 FF         early             1
fast.min.2 FF         early             2
========== ========== ================= ======

The testbench requests each rate by a write of CONTROL over the ring, as
the Lakeshore-TPG Interface gives in section 6, and waits for the
response. It makes 100 switches to Gen3 and 100 back to Gen2 at random
times. About one request for Gen3 in ten is reversed at once, before the
switch ends, and core resets at random phases, 10 to 20 in a run, end a
switch to Gen2 or cut one short. A rate counts as reached when four tx_clk
periods in a row match it. clk_g2 runs at 1,001 ps and ring_clk at
4,003 ps, so the phase between the sources drifts through every value, and
each fifth of the clk_g3 period must be seen at one switch at least.

Every high and low phase at the output of the core clock test multiplexer,
at tx_clk and at the gated clock pin of the replay data SRAM u_data0 must
be 280 ps or longer, and none may be X or Z. The SRAM pin pulses only in
the cycles that access it, and a run in which it never pulses fails. A
switch that does not complete within 500 ns fails.

The Gen3 grant and its loop have no reset (section 3), so the testbench
forces the grant's input to a seeded value for the first 10 ns, as silicon
powers up, and releases it before any check. Timing checks are off, so the
first stage of a synchronizer takes either value at a crossing instead of
turning X. Metastability itself is not modelled.

5 Capture path
==============

``scripts/check_cap_path.py`` walks the netlist from each cap_in_data bit.
The path may pass buffers and inverters only, and must reach exactly two
flip-flops on their data pins and then cap_out_data of the same bit, with
an even number of inversions. Each flip-flop's clock must trace back
through buffers, inverters and the capture clock test multiplexer to the
cap_clk port without inversion. A copy of the multiplexer that the
layout's repairs made counts as the multiplexer when it is the same cell
with every input on the same net. Loads on scan inputs and the scan_out ports
are left out, because the chains only observe the stages while scan_en is
low.

6 Scan shift
============

``scripts/scan_chains.py`` walks each of the 16 chains from scan_in through
buffers and inverters to the scan input of each flip-flop in turn, and on
to scan_out of the same number. Every scan flip-flop must lie on one chain.
It gives the length and polarity of each chain to
``sim/scan_shift_tb.sv``, which holds test_mode and scan_en high, runs
scan_clk at 10 ns with the functional clocks also running, and shifts
0011 and then random bits into all chains at once for twice the longest
chain. Every bit must leave its chain after exactly its length, in the
expected polarity. The netlist runs with the SDF of its stage at the fast
corner with early delays (hold) and at the slow corner with late delays,
with timing checks on. Any timing violation after the first shift edge
(5 ns) fails the run. The violations before it come from the clock nets
leaving X at start-up. Violations at the two clock gates of the core clock
mux do not count either. In shift their enables move with scan_clk while
clk_g3 and clk_g2 run on, and the test multiplexer blocks their output.

The same run counts the rising edges at the clock pin of every SRAM macro
while scan_en is high. test_enable opens each macro's clock gate in shift,
so each pin must rise at every shift edge, and the run fails and names
any pin that misses one. A gate that follows ce_in alone still passes some
edges, because ce_in decodes the shifting pattern, so a count below the
shift clock's fails. The run must find 30 pins, and the netlist 30 macros.

7 SRAM models
=============

The PDK's SRAM models OR each write into the old word, so the project's
simulations read models written here (``sim/sram``), one for each macro,
with the pins and the read latency of the PDK's views. ``srammodel`` runs
``sim/sram_model_tb.sv`` on both: 21 checks of writes, reads and holds
pass on the project's models and 12 of them fail on the PDK's, where a
write leaves the bits of the old word set. The second run passes only when
the PDK's models fail.

8 Failure cases
===============

Each check has been seen to fail on a bad input, and the cases below keep
that recipe. ``checks-cases`` runs them all, and each passes when its check
fails in the way given.

======================= ============================================ ========================================
Target                  Bad input                                    Outcome
======================= ============================================ ========================================
``equiv-case``          synthesized netlist with cap_out_data[5]     exit 1, difference at cap_out_data[5]
                        inverted (``equiv_inverted_output.py``)      (80 s)
``resetsim-case``       RTL with tx_sop left out of its reset        tx_sop X from reset on
                        (``reset_x_unreset_sop.patch``)
``capcheck-case``       bit 17 with its second stage made an         1 stage, and 3 stages; the copy with
                        inverter, and with a third stage in front;   another input fails as a clock through
                        its first stage clocked through a copy of    an unknown cell, the faithful copy
                        the clock multiplexer with one input         passes
                        changed, and through a faithful copy
                        (``cap_path_stages.py``)
``rateswitch-case``     enable of the clk_g2 clock gate tied high    low phases of 51 ps at tx_clk and 68 ps
                        (``rate_switch_open_gate.py``)               at the mux output, after the first switch
``scanshift-case``      scan enable of capture bit 5's first stage   chain 0 shifts wrong bits
                        tied low (``scan_shift_open_enable.py``)
``scanshift-sram-case`` test enable of every SRAM clock gate tied    0 of 30 SRAM clock pins at every shift
                        low (``scan_shift_sram_test_enable.py``)     edge, while the chains shift correctly
======================= ============================================ ========================================

9 Not covered
=============

The points below are outside these checks.

* Glitches and crossings in the equivalence check (section 2).
* Power-up without core reset, and a clk_g3 that stops during core reset.
  Both break rules of the Lakeshore-TPG Interface, section 2.
* Metastability at the synchronizers in the rate switch simulation.
* Capture in scan mode. The shift simulation checks the chains alone.
* Timing of the SRAM macros, whose views are typical-only estimates.
