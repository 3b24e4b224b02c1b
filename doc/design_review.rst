.. =========================================================================
.. design_review.rst   Lakeshore-TPG plan review results
.. =========================================================================

================================
Lakeshore-TPG Design Review
================================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and every later change to the architecture gets
the same review. Each finding below was shown with a failing case, and the
plan was fixed before design work began. Section numbers in the fix column
are those of the Lakeshore-TPG Specification unless the Lakeshore-TPG
Interface is named.

1 Findings
==========

The table below gives the findings of the review, with the run or check
that covers each.

+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| ID   | Failing case                               | Severity | Fix in this design                       | Covered by                   |
+======+============================================+==========+==========================================+==============================+
| R1   | With Acks held back, one-beat writes at    | high     | Index entries and data beats are         | bench run replay_space,      |
|      | one a cycle overwrote the index entry of   |          | resources of the credit gate and of      | model gate_pipeline          |
|      | an unacknowledged TLP, and 256-byte writes |          | eligibility (2.2, 2.3).                  |                              |
|      | overran the 2,048 data beats. A replay     |          |                                          |                              |
|      | then sent wrong data under a valid         |          |                                          |                              |
|      | sequence number.                           |          |                                          |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| R2   | A core reset inside a clk_g3 high phase,   | high     | The mux has no asynchronous reset. The   | own rate-switch netlist      |
|      | with the mux enables reset asynchronously, |          | reset requests clk_g2 through a plain    | simulation with resets at    |
|      | let a clk_g2 edge through 17.5 ps after    |          | synchronizer and the normal handshake,   | random phase, bench run      |
|      | the clk_g3 pulse, or stopped core_clk with |          | and tx_valid is gated by the             | core_reset                   |
|      | tx_valid still high.                       |          | asynchronous reset (2.4, 4.2).           |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| R3   | With 256 reads outstanding and NPH credits | high     | Free tags less the non-posted TLPs       | bench run tags               |
|      | free, read 257 was granted with no free    |          | granted and not yet tagged are a term of |                              |
|      | tag, so it reused a busy tag or stalled    |          | non-posted eligibility (2.3).            |                              |
|      | posted traffic. Two reads granted a cycle  |          |                                          |                              |
|      | apart with one free tag failed alike.      |          |                                          |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| R4   | A core reset with tags outstanding while   | high     | After core reset every tag is held until | bench run core_reset         |
|      | the receive side kept running. A new read  |          | it is returned, the completion timeout   |                              |
|      | took tag 0, the old completion then freed  |          | has run once or the ring releases it     |                              |
|      | it, and tag 0 was issued twice.            |          | (3.2).                                   |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| R5   | A TLP with TD set had its digest outside   | high     | The digest lane is reserved at header    | bench run digest             |
|      | tx_lcrc, so it was Nak'd on every replay.  |          | build and counted in beats, tx_dw_valid  |                              |
|      | A 4-DW 256-byte write with a digest is 18  |          | and replay length. The LCRC folds in the |                              |
|      | beats but was given 17.                    |          | digest and sequence terms at stage 9     |                              |
|      |                                            |          | (2.1).                                   |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| R6   | A pattern-store beat reached the header    | high     | A pattern-read stage precedes the header | bench runs workload          |
|      | build one cycle after a 3-DW header's      |          | build. The pipeline has nine stages,     | (write256_cycles) and inject |
|      | first beat needed it, so back-to-back      |          | inside the trigger latency limit (2.1).  | (inject_cycles)              |
|      | 256-byte writes took 18 cycles.            |          |                                          |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| R7   | tx_ready fell for one cycle but was read   | high     | tx_ready acts directly on the output     | bench run tx_ready           |
|      | through a register, so the output register |          | register and the skid buffer, and a      |                              |
|      | loaded the next beat and the held beat was |          | registered copy stalls the pipeline      |                              |
|      | lost. At Gen3 tx_ready is low in about 38% |          | (2.4).                                   |                              |
|      | of cycles.                                 |          |                                          |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| R8   | Macro clock pins 50 ps early gave a        | high     | The 60 ps skew covers every sink, with a | own skew script, sign-off    |
|      | core_clk spread of 75 ps against the 60 ps |          | macro lead of at most 25 ps. SRAM hold   | hold at FF                   |
|      | limit, and the SRAM hold at FF still       |          | is met by delay cells in the pin         |                              |
|      | needed about 40 ps of added delay.         |          | channels, and SRAM inputs are budgeted   |                              |
|      |                                            |          | at 440 ps (6.1 to 6.3).                  |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| R9   | Two streams each held a read with one NPH  | medium   | Two registered eligibility bits per      | placed timing at SS, bench   |
|      | credit free. Dropping the second after the |          | class, selected by the last grant's      | run credits                  |
|      | first grant needed a 16-way select,        |          | class. The gate keeps the exact check,   |                              |
|      | subtract, compare and round-robin in one   |          | and the arbiter is estimated at 2,000    |                              |
|      | cycle (500 to 550 ps at SS), and counts a  |          | cells (1, 2.2, 2.3).                     |                              |
|      | cycle old granted both.                    |          |                                          |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| R10  | One stream looping on 3-DW reads loaded    | medium   | Each stream computes its fields one TLP  | bench run workload           |
|      | its request from state that had not seen   |          | ahead (2.3).                             |                              |
|      | the grant, so it sent a TLP twice or left  |          |                                          |                              |
|      | every second cycle empty.                  |          |                                          |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| R11  | Back-to-back one-beat TLPs wrote the       | medium   | Index entries are written two to a word. | bench runs replay_space and  |
|      | replay index and the outstanding-request   |          | A table read that has waited 16 cycles   | tags                         |
|      | table every cycle, so Ack purges, ring     |          | takes the port, and tag allocation       |                              |
|      | reads and the timeout scan never got the   |          | pauses for one cycle (3.2).              |                              |
|      | port.                                      |          |                                          |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| R12  | In shift, the mux's synchronizer           | medium   | The mux's flip-flops are clocked through | sign-off early and full runs |
|      | flip-flops ran on clk_g3 and clk_g2 with   |          | test multiplexers, and clk_g3, clk_g2    | in shift, scan shift         |
|      | no test multiplexer, so they were          |          | and a core_clk root are timed in shift   | simulation                   |
|      | unclocked endpoints outside full scan.     |          | (4.1, 4.4).                              |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| R13  | The 260 ps tree figure came from an SLVT   | medium   | The tree and mux are SLVT with clock     | own insertion script at SS   |
|      | tree at 52,000 cells while RVT was the     |          | wires on M5 and above, the pin-to-mux    |                              |
|      | default. An LVT tree at 80,000 cells left  |          | run is one buffered segment, and the     |                              |
|      | about 5 ps of margin.                      |          | split is re-derived at the first         |                              |
|      |                                            |          | clock-tree run (6.3).                    |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+

2 Second reading
================

A second reading of the plan found the cases below. The last row records
the decision that data credits do not count the ECRC digest, where the plan
had counted it.

+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| ID   | Failing case                               | Severity | Fix in this design                       | Covered by                   |
+======+============================================+==========+==========================================+==============================+
| S1   | Two grants of different classes in         | high     | Eligibility with a margin of two in      | bench run replay_space,      |
|      | consecutive cycles each passed its own     |          | every resource whenever a grant was made | model gate_pipeline (class   |
|      | class term, and together they overfilled   |          | in the last two cycles, which covers the | and margin forms)            |
|      | the replay buffer.                         |          | replay space of every class (2.3).       |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| S2   | With clk_g3 stopped at power-up and its    | high     | clk_g3 must run for 16 of its cycles     | bench run rate_switch, own   |
|      | branch enable at 1, the enable never       |          | after core reset is asserted (Interface  | reset-from-X and rate-switch |
|      | cleared, the Gen2 branch never opened and  |          | 2), and a synchronized core reset in the | netlist simulations with the |
|      | core_clk never started.                    |          | clk_g3 domain holds the enable low       | enable at 0 or 1             |
|      |                                            |          | (4.2).                                   |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| S3   | The link layer received neither core_clk   | high     | tx_clk and tx_beat ports, and a transfer | bench runs rate_switch and   |
|      | nor the Gen1 beat phase, so it could not   |          | needs tx_valid, tx_ready and tx_beat     | tx_ready                     |
|      | time tx_* or tell which cycles carry a     |          | (4.2, Interface 3.1).                    |                              |
|      | beat at Gen1.                              |          |                                          |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| S4   | A link partner that advertises infinite    | medium   | Six INF_CREDIT bits, one for each credit | bench run credits            |
|      | credits could not be expressed with the    |          | kind (Interface 5.1).                    |                              |
|      | limit inputs.                              |          |                                          |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| S5   | After a core reset alone, the block        | high     | CONTROL.link_ready low blocks grants     | bench run core_reset         |
|      | restarted at sequence 0 with no credits    |          | after reset, and software sets it after  |                              |
|      | consumed while the live link kept its old  |          | the link has restarted (2.3, Interface   |                              |
|      | numbers and counts.                        |          | 5.5).                                    |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| S6   | Ring writes to the pattern store waited    | medium   | After 32 cycles the ring access takes    | bench run ring_load          |
|      | for a cycle without an engine read, which  |          | the port and stage 4 stalls for one      |                              |
|      | back-to-back pattern traffic never leaves. |          | cycle (3.2).                             |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| D1   | Data credits counted the ECRC digest, so a | medium   | Data credits count the payload only, as  | bench runs credits and       |
|      | TLP with TD set and a payload of a whole   |          | PCIe does. The digest still counts in    | digest                       |
|      | number of 16-byte units took one data      |          | beats, tx_dw_valid and replay length     |                              |
|      | credit more than the link partner frees.   |          | (2.1, Interface 5.1).                    |                              |
|      | Posted traffic with digests stopped for    |          |                                          |                              |
|      | good once the excess reached the partner's |          |                                          |                              |
|      | buffer.                                    |          |                                          |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+

3 Later changes
===============

Each change to the architecture after the review was reviewed in the same way,
by working its failing cases through the design. The table below gives them.

+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| ID   | Failing case                               | Severity | Fix in this design                       | Covered by                   |
+======+============================================+==========+==========================================+==============================+
| C1   | The planned eligibility, with two bits per | high     | Two bits per stream: the first exact for | model gate_pipeline (margin  |
|      | class selected by the last grant's class   |          | every grant at least two cycles old, the | form, with margins of one    |
|      | and a separate replay-space term, took     |          | second with a margin of two in every     | and two), bench runs         |
|      | about 1.1 ns at SS in a trial synthesis,   |          | resource, used after any grant in the    | credits, tags and            |
|      | so the grant loop missed the period.       |          | last two cycles. Back-to-back grants are | replay_space                 |
|      |                                            |          | only possible for one-beat TLPs, so the  |                              |
|      |                                            |          | margin is exact (2.3).                   |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| C2   | The clk_g3 enable of the core clock mux    | medium   | A synchronized core reset in the clk_g3  | own reset-from-X simulation  |
|      | was cleared only through an unreset        |          | domain holds the enable low, and the     | of the netlist, own rate-    |
|      | handshake, so a four-state netlist         |          | clk_g2 side drops its grant once it sees | switch simulation, bench     |
|      | simulation never left X after reset and    |          | that (4.2).                              | runs core_reset and          |
|      | the enable's state at power-up was not     |          |                                          | rate_switch                  |
|      | bounded.                                   |          |                                          |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| C3   | The requirements list clock gating among   | medium   | Register groups that share a load enable | all twelve bench runs,       |
|      | the modes, but the only clock gates were   |          | are clocked through tpg_clock_gate. Each | equivalence of the           |
|      | the two of the core clock mux. Every       |          | gate enable comes from registers through | synthesized netlist, own     |
|      | register with a load enable held its value |          | at most three gate levels, as a coarser  | reset-from-X simulation,     |
|      | through a multiplexer on the free-running  |          | registered condition where the load      | mutants and coverage         |
|      | 1.6 GHz tree, and the sign-off power check |          | enable is deeper. A group whose gate     |                              |
|      | read 289.6 mW.                             |          | opens exactly at its load has no hold    |                              |
|      |                                            |          | multiplexer, and scan_en opens every     |                              |
|      |                                            |          | gate in shift (4.5).                     |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| C4   | The link layer receives core_clk as tx_clk | medium   | tx_clk is a generated clock on its port  | sign-off slack in every      |
|      | and samples tx_* and launches rx_* and     |          | in every mode, and tx_*, tx_ready and    | mode at SS and FF, own rate- |
|      | tx_ready on it, but tx_clk was a clock in  |          | rx_* are timed against it at the pin     | switch simulation (tx_clk    |
|      | gen3 only. In gen2 and shift it was timed  |          | (6.4). The port buffer of tx_clk hangs   | pulses)                      |
|      | as data against core_clk's mean register   |          | one level above the leaf clock nets, so  |                              |
|      | arrival, with delay buffers ahead of the   |          | the clock leaves the block about when    |                              |
|      | port, so tx_clk left the block 136 ps late |          | the port registers are clocked, without  |                              |
|      | and the tx_ready input missed setup by     |          | delay buffers.                           |                              |
|      | 56.8 ps at SS once timed at the pin.       |          |                                          |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+

C3 is meant to change no function. Its reason is the requirement and the
power reading of the sign-off check. The twelve bench runs pass unchanged,
coverage stays at 99.3% of lines and 99.0% of branches, and 96.7% of all
mutants and 95% of the control mutants are killed (record R18). Each
finding of the review of the gating section has a testbench check that
was seen to fail on a changed copy of the RTL (test plan section 2.1). The routed netlist is
proved equal to the gated RTL, the RTL and the synthesized netlist pass the
reset-from-X simulation, and the routed netlist passes the scan shift
simulation through all 16 chains with the gates in. An equivalence check
of the gated against the ungated RTL gave no answer within its budget, so
the claim of no function change rests on the bench.
Synthesis gives 70,705 cells against 78,418 for the same constraints before,
because the groups whose gate opens exactly at their load lost their hold
multiplexers. Run record R16 gives the clock trees and the power.

4 Release 1.2
=============

Three findings were raised against release 1.1 as a production block
before its base masks. The table below gives each with the run or check
that closes it.

+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| ID   | Failing case                               | Severity | Fix in this design                       | Covered by                   |
+======+============================================+==========+==========================================+==============================+
| E1   | The routed layout held no spare cell, so   | high     | Clusters of 16 spares and three tie      | own spare check and its      |
|      | any functional fix after the base masks    |          | cells on a 27 um grid, two more in each  | case, record R20 (metal-only |
|      | would have needed every mask again.        |          | of five units and more for a reach of 30 | trial, sign-off frozen       |
|      |                                            |          | um; inputs tied, outputs open,           | check)                       |
|      |                                            |          | flip-flops and clock gate on their unit  |                              |
|      |                                            |          | clock and scan chain (5.4).              |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| E2   | The top M6 strap lay 7.7 um below the      | medium   | One more M6 pair 1.2 um inside the north | sign-off ir, feed-point runs |
|      | core's north edge, so the cells of the     |          | edge, far from the hot spot of the       | of record R21                |
|      | script-store channels reached M7 over long |          | global route (7.1 of the integration     |                              |
|      | M5 straps and the drop at the chip's feed  |          | notes).                                  |                              |
|      | points passed 3% unless every M7 strap was |          |                                          |                              |
|      | fed every 10.8 um.                         |          |                                          |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| E3   | The unit table still gave the estimates at | low      | Units measured in a synthesis that keeps | ``make unit-cells``, record  |
|      | 16 streams, and the outline section a core |          | them apart, the flat total, and the      | R22                          |
|      | of an older layout.                        |          | outline and utilization of this release  |                              |
|      |                                            |          | (1.1, 5.1).                              |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+

4.1 Review of the spare-cell plan
---------------------------------

Section 5.4 of the specification was reviewed before it was built, by a
reviewer who had only the requirements and that section. Each serious
finding got a change and a check or run; the minor findings and notes are
listed with what was done about them.

+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| ID   | Failing case                               | Severity | Fix in this design                       | Covered by                   |
+======+============================================+==========+==========================================+==============================+
| V1   | All spare flip-flops ran on core_clk, but  | serious  | The ring node's two clusters take        | own spare check (clock pin   |
|      | the ring node, one of the units named for  |          | ring_clk from its test multiplexer       | of each cluster), scan shift |
|      | late changes, runs on ring_clk, so a fix   |          | (5.4).                                   | simulation (chain 15)        |
|      | there had no usable flip-flop.             |          |                                          |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| V2   | Spare flip-flops off the chains become     | serious  | Spare flip-flops are stitched into the   | scan shift simulation at SS  |
|      | unscanned X sources once used, against     |          | chains of their domain, SE on scan_en    | and FF, own spare check (SI  |
|      | full scan.                                 |          | (5.4).                                   | and QN on a chain)           |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| V3   | A spare clock gate with SE tied low stops  | serious  | The spare clock gate's SE is on the test | own spare check (SE net)     |
|      | its group in shift once used.              |          | enable of the design's clock gates       |                              |
|      |                                            |          | (5.4).                                   |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| V4   | The plan did not say what a metal-only     | serious  | Section 5.4 lists the checks of a        | own equivalence check of the |
|      | change must verify again, nor show that    |          | change. The routed netlist with its      | routed netlist, record R20   |
|      | the equivalence check passes with the      |          | spare flip-flops is proved equal to the  | trial                        |
|      | spare flip-flops in.                       |          | RTL.                                     |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| V5   | Spare clock pins spread over the channels  | minor    | Measured: insertion and skew with and    | own clock check              |
|      | lengthen the tree.                         |          | without the spares (record R20).         |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| V6   | A used clock gate sits at leaf latency,    | minor    | Stated in 5.4; its change must time hold | written down                 |
|      | one gate after the rest.                   |          | at FF.                                   |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| V7   | BUFx4 is too fast for a hold fix.          | minor    | One HB1xp67 delay cell a cluster.        | own spare check (mix)        |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| V8   | No tie-high cell for forcing an enable     | minor    | One TIEHIx1 a cluster, output open.      | own spare check (mix)        |
|      | high.                                      |          |                                          |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| V9   | The reach rule leaves little room for      | minor    | Built at 28 um, checked at 30 um on the  | own spare check (reach)      |
|      | legalization and repair cells.             |          | routed layout, with every repair cell    |                              |
|      |                                            |          | counted.                                 |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| V10  | Tied D pins may show as unconstrained      | minor    | Checked: the sign-off constrained check  | sign-off constrained         |
|      | endpoints.                                 |          | passes.                                  |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| V11  | The base layers were not named, and        | minor    | Named in 5.4, with the layer rule for    | sign-off frozen, antenna     |
|      | antenna repair is not open to a metal      |          | long new nets.                           |                              |
|      | change.                                    |          |                                          |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| V12  | OR2, the second gate of the statistics,    | note     | NAND2 and NOR2 with inverters make OR2;  | written down                 |
|      | was missing and AO32 was called the        |          | the text names AO22 and AO32.            |                              |
|      | multiplexer.                               |          |                                          |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| V13  | RVT spares may be too slow for a fix on a  | note     | Listed as a weakness; the flavour cannot | written down                 |
|      | 1.6 GHz critical path.                     |          | change after release.                    |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| V14  | The kit has no gate-array or ECO filler    | note     | Stated in 5.4.                           | written down                 |
|      | cells.                                     |          |                                          |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+

5 Release 1.3
=============

5.1 Review of change E1
-----------------------

Change E1 (specification section 9.1, interface sections 5.2, 7.2 and 8)
was reviewed before it was built, by a reviewer who had the requirements,
those sections, the changed RTL and the planned mapping onto spares. The
reviewer checked the mapping's equations against the RTL over every input
and state, and evaluated the release 1.2 nets that it reads on the routed
netlist. Each serious finding got a change and a run; the rest are listed
with what was done.

+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| ID   | Failing case                               | Severity | Fix in this design                       | Covered by                   |
+======+============================================+==========+==========================================+==============================+
| E1   | The text said the link layer retrains on   | serious  | Interface 5.2 and specification 9.1 say  | bench nak_replay (bit read   |
|      | the bit, but the Base Specification's      |          | that the bit only reports, that the      | after each rollover)         |
|      | transmitter waits for retraining before    |          | replay is sent at once, who polls the    |                              |
|      | the fourth replay, which this block sends  |          | bit and from which cycle it reads 1.     |                              |
|      | at once; "four times in a row" was vague.  |          |                                          |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| E2   | A Nak taken in the cycle in which a replay | minor    | Kept, as REPLAY_COUNT counts it; stated  | bench nak_replay (Nak in the |
|      | starts restarts it before any beat leaves, |          | in interface 5.2, with the Nak that      | replay's first cycles)       |
|      | and both count.                            |          | joins a waiting replay.                  |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| E3   | A Nak or timeout whose Ack frees every TLP | minor    | The text and the table say that no       | bench nak_replay             |
|      | starts no replay, against "counts 1".      |          | replay runs and nothing counts.          |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| E4   | Two nets from deep logic cross 27 um       | minor    | The first layout missed setup by 53 ps   | sign-off slack, record R24   |
|      | between the clusters behind x1 gates.      |          | there. Both events are now registered,   |                              |
|      |                                            |          | so the count's logic starts at spare     |                              |
|      |                                            |          | flip-flops (specification 9.1).          |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| E5   | New loads slow REPLAY_COUNT's start term,  | minor    | The freeing-Ack term is no longer read;  | sign-off slack and           |
|      | the freeing-Ack term and the reset         |          | the start term gets one flip-flop input; | electrical, record R24       |
|      | inverter.                                  |          | slack and slew measured on the changed   |                              |
|      |                                            |          | layout.                                  |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| E6   | Short paths inside a cluster may miss hold | minor    | Measured at FF in every mode.            | sign-off slack               |
|      | at FF.                                     |          |                                          |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| E7   | The change stood as whole modules, not as  | minor    | The change is the patch                  | make eco-sources, CI         |
|      | a patch applied to a copy, and had no      |          | eco/e1_rollover.patch, applied to a copy |                              |
|      | frozen check.                              |          | under build/; signoff/tpg.toml carries   |                              |
|      |                                            |          | [frozen] against release 1.2.            |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| E8   | The spare flip-flops' D pins were tied, so | note     | Stated in the integration notes; the     | scan shift simulation        |
|      | scan patterns must be generated again; the |          | core reset clears the count and the bit  | (chains), reset from X       |
|      | count and bit are unknown until core       |          | through D.                               |                              |
|      | reset.                                     |          |                                          |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| E9   | The count cannot be read, a STATUS read in | note     | Section 8 of the interface gives the     | bench nak_replay             |
|      | the set cycle returns 0, and REPLAY_COUNT  |          | read in the set cycle and the clear in   |                              |
|      | can read 0 with the bit set.               |          | it.                                      |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| E10  | Checked with no fault: polarity through    | note     | none                                     | own equivalence check,       |
|      | QN, the read term limited to register      |          |                                          | sign-off equiv and rtl       |
|      | reads, store reads at 0003h, rate switch   |          |                                          |                              |
|      | and reset.                                 |          |                                          |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+

6 Release 2.0
=============

6.1 Review of the power plan
----------------------------

Section 10 of the specification was reviewed before release by a reviewer
who had the requirements, the specification and the plan. Each serious
finding got a run on the layout; the minor findings and notes are listed
with what was done about them.

+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| ID   | Failing case                               | Severity | Fix in this design                       | Covered by                   |
+======+============================================+==========+==========================================+==============================+
| P1   | The gate into a 25 fF macro clock pin is   | serious  | Measured on the layout: the tree builder | record R26, own clock check  |
|      | about 70 ps at SS, not the 30 ps that the  |          | puts a BUFx16f after each gate, and gate |                              |
|      | plan gave, with a slow output slew.        |          | and buffer take about 55 ps at SS        |                              |
|      |                                            |          | (10.2).                                  |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| P2   | With the gate's clock early by its delay,  | serious  | Measured: every gating check keeps at    | sign-off slack (gating       |
|      | the gating check costs 50 to 60 ps against |          | least the setup slack that R26 gives at  | checks), record R26          |
|      | ce_in's own setup, and the deep pattern-   |          | gen3 SS, well above the worst path, so   |                              |
|      | store and table enables could miss.        |          | ce_in stays the enable (10.2).           |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| P3   | Nothing made the tree builder balance a    | serious  | Measured: skew and macro lead hold. The  | own clock check in gen3 and  |
|      | macro branch through its gate, so the      |          | first layout's Gen2 insertion missed,    | gen2 at SS and FF, record    |
|      | macro pins could lag by 70 ps, or the      |          | from the mux cells that the builder      | R26                          |
|      | registers' insertion reach 380 ps.         |          | moved; they are now fixed before the     |                              |
|      |                                            |          | tree (10.2).                             |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| P4   | The gate's rise and fall delays differ and | minor    | The 280 ps limit holds at every sink;    | sign-off clocks (pulse       |
|      | shorten the high pulse at the macro pins.  |          | the rate-switch simulation measures the  | width)                       |
|      |                                            |          | mux output and tx_clk only.              |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| P5   | Hold cells on ce_in could land ahead of    | minor    | Covered by the measured gating-check     | sign-off slack               |
|      | the gate's enable branch and slow it.      |          | slack.                                   |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| P6   | The 10% SRAM derate is set on cell delays  | minor    | Stated in 6.1: the derate acts on the    | written down                 |
|      | only, so SRAM setup and hold are timed at  |          | macros' delays. The timed checks are the |                              |
|      | the view's 50 ps, not 55 ps.               |          | views'.                                  |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| P7   | The breakdown put the macros' Liberty      | minor    | scripts/power_breakdown.py takes the     | record R25                   |
|      | leakage (3.87 mW) in a remainder and the   |          | input pins from the timer's own internal |                              |
|      | input pins too high.                       |          | power and leakage from its column (R25). |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| P8   | Without activity on the gated macro clock  | minor    | The breakdown fails on a macro pin       | scripts/power_breakdown.py   |
|      | pins the timer charges them at the full    |          | without activity; the gated pins carry   |                              |
|      | rate.                                      |          | the run's edges (R26).                   |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| P9   | The workload is posted-only and busy in    | minor    | Stated in 10.1: other traffic draws      | written down                 |
|      | 27% of its cycles, and the plan said it    |          | more; the ring loads at the start are    |                              |
|      | had no ring load.                          |          | named.                                   |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| P10  | Several sums and counts of the plan did    | note     | Corrected from the run's own counts      | record R25                   |
|      | not add up.                                |          | (10.1, 10.4).                            |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| P11  | A zero-delay netlist simulation with kit   | minor    | The netlist simulations run with delays  | own reset-from-X check       |
|      | models can race at a gated macro clock.    |          | or pass from X; the reset check on the   |                              |
|      |                                            |          | synthesized netlist passes.              |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| P12  | Using ce_in as the enable is sound; two    | note     | 10.3 corrected.                          | written down                 |
|      | statements of 10.3 on core reset and the   |          |                                          |                              |
|      | script store's ring access were wrong.     |          |                                          |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| P13  | A resized or buffered macro gate changes   | note     | The sign-off's equivalence and the       | sign-off equiv, own          |
|      | the netlist's mapping.                     |          | project's own check compare the routed   | equivalence check            |
|      |                                            |          | netlist with the RTL directly.           |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+

7 Derivative tpg_tall
=====================

7.1 Review of the tall plan
---------------------------

Section 11 of the specification was read against the requirements, the
specification and the plan, with the first tall layout at hand (record
R28, run 1), before the floorplan was settled. Each serious finding got a
run on the layout; the minor findings are listed with what was done
about them.

+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| ID   | Failing case                               | Severity | Fix in this design                       | Covered by                   |
+======+============================================+==========+==========================================+==============================+
| T1   | core_clk insertion 428.7 ps from clk_g3 at | serious  | The mux moves 50 um south of the         | own clock check in gen3 and  |
|      | SS on the first tree (placement estimate;  |          | centroid, over the index channel, with   | gen2 at SS and FF on the     |
|      | tpg 392.0 at the same stage). The source   |          | the source pins straight below it        | routed layout, record R30    |
|      | segment took 112 ps to the gate against    |          | (11.4). The tree builder's latency then  |                              |
|      | 66 ps in tpg.                              |          | matches tpg's (R28, run 6).              |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| T2   | In shift the core registers were clocked   | serious  | The ring test multiplexer stands beside  | sign-off hold in shift at SS |
|      | 240 ps after the ring registers, because   |          | the core clock mux, so that scan_clk     | and FF, scan shift           |
|      | scan_clk reached the core test multiplexer |          | reaches both at once, and three buffers  | simulation at SS and FF,     |
|      | through a data-buffered detour at 384 ps;  |          | on scan_clk ahead of the core and ring   | record R30                   |
|      | 2,700 more hold buffers stood round the    |          | test multiplexers keep hold on           |                              |
|      | ring node.                                 |          | scan_in[0] within its bound (11.4, R28). |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| T3   | Setup missed at global route (-3.2 ps) on  | serious  | Settled with T2: global route of run 6   | sign-off slack, record R30   |
|      | ring-to-core paths that carried the hold   |          | ends at +11.3 ps in gen3 and +4.8 ps in  |                              |
|      | buffers of T2.                             |          | gen2 at SS.                              |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| T4   | 53 gcell edges over capacity in the middle | medium   | The capture pins stand level with the    | layout tool's global route,  |
|      | band under P3 and P4, with capture-bus     |          | north band, so that the bus crosses over | guides, router faults,       |
|      | nets among them.                           |          | its macros on M6 (11.3). Run 6 ends with | record R30                   |
|      |                                            |          | 3 edges over.                            |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| T5   | The ring node and the tag manager are not  | medium   | The specification now gives the          | written down (11.2)          |
|      | where section 11.2 placed them.            |          | placement as the placer makes it. No     |                              |
|      |                                            |          | region is imposed, as in tpg.            |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| T6   | The source clock pins stood under the      | medium   | Settled with T1: the pins stand in the   | floorplan check (clock pins) |
|      | outstanding-request table, and the root    |          | index channel below the mux.             |                              |
|      | buffer drove 152 um alone.                 |          |                                          |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| T7   | Macro clock lead 14.0 ps on the first tree | minor    | Measured on the routed layout.           | own clock check, record R30  |
|      | against 3.2 ps in tpg (limit 25).          |          |                                          |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| T8   | Some scan pins lie under the replay wall   | minor    | Kept in the pin order of tpg. Their      | sign-off drc and antenna,    |
|      | and the script store.                      |          | wires pass over the macros on M5.        | scan shift simulation        |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| T9   | A pocket of 8.36 x 43.2 um behind the      | minor    | The index stands back to back with S0,   | floorplan                    |
|      | replay index took 360 cells.               |          | which removes the pocket (11.2).         |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| T10  | Figures of section 11 without a run, or    | minor    | Section 11 was rewritten from the runs   | specification section 11     |
|      | wrong (centroid, rows, middle band).       |          | of record R28 and R30.                   |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| T11  | No static drop run or chip feed for the    | minor    | The sign-off's ir group runs on the tall | sign-off ir,                 |
|      | tall outline.                              |          | layout, and signoff/tpg_tall_feed.toml   | signoff/tpg_tall_feed.toml,  |
|      |                                            |          | gives the chip feed of the integration   | record R30                   |
|      |                                            |          | notes.                                   |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
| T12  | Changes made after the first run had no    | medium   | Runs 2 to 6 of record R28 judge each     | record R28                   |
|      | run yet.                                   |          | change at the clock tree and global      |                              |
|      |                                            |          | route.                                   |                              |
+------+--------------------------------------------+----------+------------------------------------------+------------------------------+
