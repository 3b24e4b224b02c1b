# Lakeshore-TPG

Lakeshore-TPG is the transmit traffic generator and TLP builder of a PCIe
Gen3 x16 exerciser. Scripts loaded over a 16-bit register ring drive 16
stream engines. Each granted TLP is assembled with its 3-DW or 4-DW header,
protected by ECRC and LCRC, checked against flow-control credits, sent to the
link layer one 128-bit beat per core_clk cycle and kept in a 32 KB replay
buffer until it is acknowledged. The block is implemented flat in ASAP7, at
1.6 GHz (Gen3) and 1.0 GHz (Gen2), with 30 SRAM macros and the top module
`tpg_top`. It is signed off as two levels of the same design: `tpg`, in a
wide outline (1.6:1), and the derivative `tpg_tall`, in a tall outline
(1:1.4) for a slot whose long side faces the link layer.

![Routed layout: SRAMs and clock nets](doc/images/tpg_layout.png)

The picture shows the routed layout of release 3.1 with its clock nets:
the replay wall of 16 SRAMs in the west, the north row of pattern and
script stores, the last pattern pair, the replay index and the
outstanding-request table on the south edge, with a white square on each
spare-cell cluster. It is the layout of commit 06264ad, which the later
commits rebuild byte for byte. `make
layout-picture` draws it from the routed DEF, and `make layout-picture
LEVEL=tpg_tall` draws that of tpg_tall
([doc/images/tpg_tall_layout.png](doc/images/tpg_tall_layout.png)).

## Targets and results

The table gives each target of the specification against the figures of
both levels in release 3.1. Both levels are measured in the clean-checkout
runs of commit 06264ad (record R34), whose layouts the later commits
rebuild byte for byte. Release 3.0's figures stand in brackets where they
moved. A row that names another source was
measured there on the same layout.

| Target (specification) | Limit | tpg | tpg_tall | Source |
|---|---|---|---|---|
| Power, sustained workload (TT), gen3 / gen2 | <= 200 mW | 170.18 mW (168.66) / 166.64 mW (165.31) | 167.88 mW (168.85) / 164.49 mW (165.32) | sign-off `power`; gen2 by `make power-gen2` |
| Setup, every mode at SS with 5% OCV | >= 0 | +8.7 ps gen3 (+8.0), a stream engine's beat count into the arbiter's beat room; +15.6 ps gen2 (+12.2) | +16.1 ps gen3 (+9.7), the same class of path; +20.2 ps gen2 (+10.1), and +22.5 ps on core_rst_n to tx_valid | sign-off `slack` |
| Hold, every mode at SS and FF | >= 0 | +6.6 ps (+5.3) | +7.0 ps (+6.5) | sign-off `slack` |
| Uncertainty setup / hold | 3% / 10 ps | as limited | as limited | sign-off `sdc` |
| core_clk insertion from clk_g3 / clk_g2 (SS) | < 380 ps | 330.2 / 330.0 ps (330.2 / 328.5) | 342.9 / 343.7 ps (354.1 / 354.0) | own clock check |
| core_clk skew, every sink incl. gated flip-flops, gated SRAM clock pins and spare flip-flops, both rate modes | < 60 ps | 42.2 ps at SS (41.0), 30.6 ps at FF (33.9) | 31.0 ps at SS (38.6), 25.9 ps at FF (33.1) | own clock check |
| Macro clock lead | <= 25 ps | 15.6 ps (19.9) | 17.2 ps (10.9) | own clock check |
| cap_clk insertion / skew (SS) | < 380 / < 60 ps | 238.2 / 25.9 ps (237.7 / 16.1) | 232.4 / 17.4 ps (229.5 / 14.7) | own clock check |
| Die area (goal), outline | <= 69,100 um2 | 67,812 um2, core 322.7 x 203.0 um (1.59:1) | 67,577 um2, die 220.32 x 306.72 um (1:1.392), core 216.0 x 302.4 um (1:1.400) | sign-off `goals`, floorplan check |
| Utilization | 62% at the start | 61.8% at the floorplan, 64.9% routed | 62.1% at the floorplan, 64.8% routed | `scripts/utilization.py` |
| Routing layers | to M7 | signals M2 to M7, grid to M7 | the same | sign-off `routing`, floorplan check |
| SLVT share | <= 28% | 26.0% of 90,072 cells (16.7%) | 18.0% of 89,664 cells (16.7%) | own SLVT check |
| Static IR drop per rail | < 3% | 1.11% VDD, 1.63% VSS with the default feed; 1.98% / 2.52% with the chip feed of the integration notes | 1.02% VDD, 1.06% VSS with the default feed; 2.04% / 2.15% with the chip feed | sign-off `ir`, the chip feed with `signoff/tpg_feed_coarse.toml` and `signoff/tpg_tall_feed.toml` (record R34) |
| Inject trigger to first beat | <= 10 cycles | 9 | 9 | bench `inject` |
| 256-byte write | 17 cycles | 17 | 17 | bench `workload` |
| core_clk and tx_clk pulse | >= 280 ps | shortest 303 ps at the mux output and 293 ps at tx_clk (SS), 311 and 306 ps (FF), 317 ps at a gated SRAM clock pin, over 100 or more switches each way with core resets, no beat lost or repeated | shortest 301 ps at the mux output and 291 ps at tx_clk (SS), 310 and 307 ps (FF), 318 ps at a gated SRAM clock pin, no beat lost or repeated (two seeds at each corner) | `make rateswitch` |
| Size | about 80,000 cells, 30 SRAMs | 70,726 synthesized cells at 16 streams, 30 SRAMs | the same netlist | sign-off `size` |
| Spare cells | 1 to 2% of the logic cells, every logic cell within 30 um of each kind | 1,648 spares (1.87% of 88,094 logic cells) in 103 clusters, 28.3 um at worst, none in use | 1,568 spares (1.79% of 87,781) in 98 clusters, 28.9 um at worst, none in use | `make sparecheck` |
| DRC, LVS, router faults | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | sign-off, `make route` |
| Coverage, lines / branches | 90% | 99.3% / 99.0% | 99.3% / 99.0% | sign-off `coverage` |
| Mutants, all / control | 85% / 70% | 96.7% / 100% | 96.7% / 100% | sign-off `mutants` |
| Equivalence | proved | layout = synthesis of the RTL (sign-off `equiv`, 6 of 6); layout = RTL (own check) | the same on its layout | sign-off `equiv`, `rtl`; `make equiv` |
| Liberty views against flat timing | within 2% of the period | 1.40% worst (cap_in_data[269] setup, SS) (1.46%) | 1.28% worst (rx_pd_limit[4] hold, gen3 SS; cap_in_data[250] setup, gen2 SS) (1.20%) | `make viewcheck` |
| Scan shift, 16 chains, and every SRAM clock pin at each shift edge | every chain flushes | longest 1,065 flip-flops, at SS and FF; 30 of 30 SRAM clock pins | longest 1,064 flip-flops, 30 of 30 SRAM clock pins, at SS and FF | `make scanshift` |
| Reset from X, capture path | known outputs, two stages a bit | pass | pass on its netlist | `make resetsim`, `make capcheck` |
| Global route, edges over the adjusted capacity | 0 | 0 in the guides that the detailed route follows; the layout tool's own global route ends with 50 | 0 in the guides; the layout tool's own ends with 3 | `make route` |

The size lies under the requirement's estimate of about 80,000 cells
because the clock-gated groups lost their hold multiplexers (record R16).
Nothing was padded or cut to move it.

## Releases

A fresh clone holds no tags. The table gives the commit of each release and
the commit whose files built its layout; `git tag v2.0 COMMIT` (and so on)
tags one locally.

| Release | Level | Commit | Layout commit | Record | What it adds |
|---|---|---|---|---|---|
| 3.1 | tpg_tall | 666151f | 06264ad (views 666151f) | R34 | the replay-start repair, the testbench's timeout-start, completion-timeout and class-margin cases, new layout |
| 3.1 | tpg | 666151f | 06264ad (views 666151f) | R34 | the same, new layout |
| 3.0 | tpg_tall | 121c13c | 6a0cbe9 (layout of 01126ee) | R31 | the completion-timeout and eligibility repairs, 16 streams, new layout, setup ECO, spares over the free rows |
| 3.0 | tpg | 121c13c | f3f2b67 | R31 | the same repairs and stream count, new layout |
| 2.1 | tpg_tall | d8e264c | 0acd514 | R28 to R30 | first release of the tall derivative |
| 2.1 | tpg | d8e264c | 0105ec5 (views 3524a9d), unchanged | R29, R30 | Gen2 workload power, SRAM gate check in scan shift |
| 2.0 | tpg | fb6951a | 0105ec5 (views 3524a9d) | R25 to R27 | SRAM clock gating, workload power 270.3 to 168.01 mW; change E1 in the RTL; new layout |
| 1.3 | tpg | 5f3e3a3 | 5d1b130 (views a07fd33) | R24 | change E1 in metal only: STATUS bit 7, replay-number rollover |
| 1.2 | tpg | cf3cee4 | a87269e (views c5dee57) | R23 | spare cells, north-edge M6 pair, size and outline as built |
| 1.1 | tpg | 0dd4056 | 2753045 | R19 | global-route guides without overflow |
| 1.0 | tpg | cfeac1f | dd9a626 | R18 | first signed-off layout |

Each release rebuilds from its own commit. The metal-only machinery of
`eco.mk` was last run on the release 3.1 layouts of both levels (record
R35). Each
release before 2.0 rebuilds from its own commit: `git checkout
5f3e3a3 && make signoff` builds release 1.3, the release 1.2 database and
its change E1 stage. A rebuild of b79aafa (release 1.3 with its documents)
gave the recorded +19.6 ps of setup, +5.8 ps of hold and 270.32 mW with the
sign-off's slack and power groups (record R25). The sign-off command now
compares the project's testbench with a locked copy, which is release
1.3's testbench with its patch applied. At 5f3e3a3 `tb/` still holds the
release 1.2 testbench and the patch stands in `eco/`, so the lock group
fails there (`signoff lock`: 2 of 3 locked files changed), and a whole
sign-off of that commit would end in SIGNOFF FAIL for that reason, though the
bench that it runs is the patched copy. The other groups were not run
again in full.

## Release 3.1: replay-start repair, both levels laid out again

Release 3.1 mends a fault of the replay unit and lays out both levels
again from synthesis, with the outlines, floorplans, pins and targets of
release 3.0 (record R34).

- Replay (`rtl/tpg_replay.v`): an Ack or Nak of the last sent TLP taken
  in the very cycle of a replay start still counted a replay, stepped the
  replay number after the progress and held STATUS bit 4 for five cycles
  with nothing to send. Interface section 5.2 takes the Ack first, and a
  replay counts only with TLPs left. The start and the count now see
  that Ack in their own cycle.
- Testbench: nak_replay ends with directed cases that drive such an Ack
  one cycle before, in and one cycle after the start of a timeout replay;
  the RTL before the repair fails them. The waits count cycles, because
  Verilator can end the first wait on an event inside a class task at
  once, so that both simulators now drive the same stimulus. Random Acks
  name only sent TLPs. The tags run adds completion timeouts with ten and
  with 224 tags lost, and the credits run the class-wise margin for PH,
  NPH, PD and CPLD (test plan, sections 2.2 and 2.4).
- Layouts: tpg closes at +8.7 ps of setup after the setup ECO took six
  hold buffers off the credit gate's inputs, tpg_tall at +16.1 ps with no
  ECO change. tpg's clock pins clk_g3, clk_g2 and scan_clk moved 4.5 um
  west with the core clock multiplexer; every other pin is unchanged.
  tpg's SLVT share rose from 16.7% to 26.0% (limit 28%).

## Release 3.0: two repairs, 16 streams, both levels laid out again

Release 3.0 mends two faults of the RTL, sets the stream count to the
planned 16 and lays out both levels again from synthesis, with the same
outlines, floorplans and targets. Record R31 gives the faults, the bench
phases that show them, the layouts and their runs.

- Completion timeout (`rtl/tpg_tags.v`): with a tag taken in every cycle
  the timeout scan never got the table port, so a lost completion held
  its tag for as long as reads went on. The scan now takes a forced slot
  like the ring read, and reads only the tags in use that were taken
  before the running epoch of CPL_TIMEOUT + 1 units (specification
  section 3.2). Interface section 5.3 states the bound: two units past
  CPL_TIMEOUT while at most nine other tags stay in use longer than 64
  cycles, 19 units at any load. The tag manager grew by 3,264 cells.
- Eligibility (`rtl/tpg_arb.v`): the margin of two for the grants of the
  last two cycles applied to every count, so a one-beat stream granted in
  every cycle kept a stream with one or two credits or tags of its own
  class free from ever being granted. A class's header, data and tag
  counts now take the margin only after a recent grant of that class
  (specification section 2.3).
- Streams: NUM_STREAMS of tpg_top is 16 (4 to 20 accepted), 70,957
  synthesized cells and 30 SRAMs (specification section 1.1).
- Testbench: the tags and credits runs end with a phase each that fails
  before the repair and passes after it (test plan, section 2.4).
- Flow: a setup ECO after the hold ECO takes surplus hold buffers off the
  port paths under +10 ps, and gives the slowest RVT or LVT cell of a path
  without one its SLVT twin, while every path through it keeps 10 ps of
  hold (`flow/setup_eco.tcl`, two passes). The hold buffers went in at the
  clock-tree repair, before global routing buffered the far inputs.
  tpg_tall plans its spare clusters for the free rows too, because the
  repairs put buffers into rows that were empty at planning.
- CI lays out and checks both levels side by side.
- Documents: the interface gives the minimum width of core reset (16
  clk_g2 cycles), the Acks that can still send a freed TLP during a
  replay (within 6 cycles), the beats that COMMAND.stop still sends, and
  eleven more rules that were missing.

## Release 2.1: the tall derivative tpg_tall

Release 2.1 keeps the layout of `tpg` from release 2.0 unchanged and adds
its first derivative, `tpg_tall`: the same RTL, netlist, constraints,
targets and testbench, laid out in a core of 216.0 x 302.4 um (1:1.4)
inside the same die-area goal. Specification section 11 gives the plan,
record R28 the six layouts that led to the floorplan, the design review
section 7 the review of the plan, and the integration notes section 12
what chip integration needs.

![tpg_tall routed layout: SRAMs and clock nets](doc/images/tpg_tall_layout.png)

What differs from `tpg`:

- Floorplan: two macro bands instead of one row. The eight pattern-store
  macros stand as four facing pairs along the north edge over the
  crossbar, the four script-store macros as two pairs in the south-east
  corner under the stream engines, and the replay wall of 16 macros in
  the south-west corner beside the transmit port. The outstanding-request
  table and the replay index stand back to back with the script store and
  face the wall across a 14.16 um channel.
- Pins: every interface on its edge of `tpg`, in the same order. The
  capture bus enters and leaves level with the pattern band (0.72 to 0.97
  of the east and west edges), so that it crosses over those macros; at
  tpg's height it overflowed 53 gcell edges in the middle band. The ring
  pins stand over the logic east of the pattern band.
- Clock: the core clock mux stands 50 um south of the centroid of its
  sinks, over the index channel, with the source pins below it, and the
  ring clock's test multiplexer beside it. At the centroid the source wire
  was 159 um and insertion 428.7 ps on the tree's estimate; now 345.6 ps
  routed. Three buffers on scan_clk ahead of the core and ring test
  multiplexers balance the capture stages against the core in shift.
- Grid: the same script on the tall core, 20 M7 straps a rail. The chip
  feed of `tpg` (every second strap, rows 21.6 um) gives 2.03% / 2.20%.
- Worst paths: gen3 setup is set by tx_ready into the transmit output
  register (+10.6 ps; in `tpg` the worst input path was rx_cpld_limit at
  +18.7 ps), register paths by the tag manager's expiry scan (+17.8 ps),
  and hold by a replay data input at FF (+5.5 ps). Record R30 gives every
  class beside release 2.0's.

The flow scripts of both levels are shared: each level has a plan file
(aspect ratio, pin interfaces, least core) and `tpg_tall` its own macro
placement and two placement steps under `flow/tall/`. After the shared
scripts changed, the `tpg` layout rebuilt with the same SHA-256 of its
final DEF and database as release 2.0, in the working build and again in
a clean checkout (record R29).

Also in this release, for both levels: a Gen2 workload bench outside the
locked testbench (`tests/power/`, `design_gen2.json`, `make power-gen2`),
which gives 164.77 mW for `tpg` and 164.34 mW for `tpg_tall`; and a check
in the scan shift simulation that every SRAM clock pin follows the shift
clock, which catches the clock gates' test_enable tied to 0 (record R29).

## Release 2.0: SRAM clock gating

Release 2.0 cuts the power of the sustained workload from 270.3 mW to
168.01 mW, with every target of the specification held, as a new full
layout. The specification's section 10 gives the plan, its derivations
and decided cases; record R25 the breakdown before, and record R26 the
layout after.

What was spent: the SRAMs' Liberty views charge 1.345 pJ at every edge of
the clock pin whatever ce_in is, and every macro took core_clk in every
cycle, while the workload accesses the macros in 2.31% of their edges.

| Part (workload, gen3, TT) | Release 1.3 | Release 2.0 |
|---|---|---|
| SRAM power of the specification (fixed) | 142.00 mW | 142.00 mW |
| SRAM clock pins | 104.36 mW | 2.41 mW |
| SRAM leakage, input pins, read-data nets | 3.94 mW | 3.92 mW |
| Clock tree buffers, clock gates, mux | 6.66 mW | 6.34 mW |
| Flip-flops | 8.04 mW | 7.96 mW |
| Logic and standard-cell leakage | 5.30 mW | 5.39 mW |
| Total | 270.32 mW | 168.01 mW |

The sign-off's power group run in the gen2 mode (`signoff/tpg_power_gen2.toml`,
`--only power`) gives 270.32 mW before and 168.01 mW after, the gen3 figures
again: the group takes its activity from the bench's workload run, which
switches core_clk to Gen3 during bring-up in every mode, and the locked
bench has no plusarg that keeps Gen2 (record R26).

What changed:

- RTL: each SRAM wrapper clocks its macro through a tpg_clock_gate of its
  own, enabled by the macro's ce_in and opened by scan_en in shift. The
  wrapper's read_done stays on the free-running clock. Change E1 is folded
  into `rtl/` and `tb/`: `tb/` equals the locked testbench, and
  `design.json` reads `rtl/` and `tb/`.
- Clock tree: the 30 gates are leaf gates, each with a buffer that the tree
  builder adds before the 25 fF macro pin, and the builder taps them about
  90 ps early. The five cells of the core clock mux's path are fixed
  before the tree is built, because the builder moved the Gen3 gate, the
  OR and the test multiplexer 55 um away from the Gen2 gate and Gen2
  insertion reached 388.4 ps (record R26).
- Flow: the port-buffer step after global routing also buffers, at its
  pin, every input whose first repeater lies more than 100 um away (41
  inputs), because the Liberty view read such a long input wire 25.1 ps
  off flat timing, 2.01% of cap_clk's period (record R26). These two are
  the only new settings. The spare check accepts a copy of the ring
  clock's test multiplexer that the tree builder made.
- Every mask changes: the netlist has 30 more clock gates and is
  synthesized anew, so placement, tree, routing and fill are new. The
  abstract LEF changed only in the three source clock pins on the south
  edge (clk_g2, clk_g3, scan_clk), which follow the mux and moved 4.8 um
  east; the Liberty views are rebuilt.
- Function: the locked testbench passes unchanged in every run, with the
  workload run and its plusargs as before. The sign-off's equivalence
  compares the layout with the synthesis of the RTL directly, and the
  project's own check proves the layout's netlist equal to the RTL.

101.95 mW of the saving rests on the clock-pin energy of the macros'
views, which does not depend on ce_in; a macro whose view charged less
while disabled would give a smaller saving. The parts that do not depend
on it fell by 0.33 mW.

## Metal-only changes

The base of a metal-only change is the routed database of the released
layout, which the flow rebuilds byte for byte at its fixed 8 threads. A
change takes spares into use by a script on the routed database (as
`flow/eco_trial.tcl` does, with `make eco-trial`), routes only the nets
whose pins change, lists the spares in use for `make sparecheck
SPARE_USED=FILE`, and is judged by the sign-off's frozen group against
the routed DEF (`signoff/tpg_eco_trial.toml` shows the entry); `make
masks` names the masks that differ between two GDS. It must not touch
`rtl/`, the constraints or the scripts and settings of synthesis,
floorplan, placement, clock tree and routing, since any of these rebuilds
the base layers. None of this is part of the build or of CI. The trial
streams its GDS through the flow's merge, and `make eco-trial-layout`
runs the sign-off's routing, drc, lvs and slack groups on it
(`LEVEL=tpg_tall` for the derivative). On the release 3.1 layouts the
trial routed 6 nets again on each level; the frozen group passed, `make
masks` found the cells and their placements equal and only routing
layers changed (M2, V1, V2 and M3 on tpg, M4 and V3 too on tpg_tall), and
routing, drc, lvs and slack passed at the released slacks (record R35). Change E1 of
release 1.3 was made so on release 1.2 and keeps its patches and change
script at commit 5f3e3a3.

## Status

Release 3.1 is commit 666151f: the replay-start repair, the testbench's
new cases and a new layout of both levels. Both levels have passed their
release bars. The sign-off
runs, on clean checkouts with an empty HOME at the flow's 8 threads
(record R34):

| Level | Run | Commit | Verdict |
|---|---|---|---|
| tpg | `make signoff SIGNOFF_ARGS="-j 6 --record"` | 06264ad | `SIGNOFF FAIL tpg: 28 passed; failed: rebuilt`: the committed views were those of release 3.0; every project check passed |
| tpg_tall | `make signoff-tall SIGNOFF_ARGS="-j 6 --record"` | 06264ad | the same for tpg_tall (28 passed, rebuilt failed on the old views); every project check passed |
| tpg | `signoff run signoff/tpg.toml --release` | 666151f | `SIGNOFF PASS tpg: 30 passed`, the record compared 17 of 17 figures (2,825 s); a first run at the same commit was ended by the out-of-memory killer beside the other release run and a power run |
| tpg_tall | `signoff run signoff/tpg_tall.toml --release` | 666151f | `SIGNOFF PASS tpg_tall: 30 passed`, the record compared 17 of 17 figures (3,193 s) |
| tpg | `signoff run signoff/tpg.toml --release` | 5c3182a | `SIGNOFF PASS tpg: 30 passed`, record 17 of 17, the same figures (3,590 s, record R35) |
| tpg_tall | `signoff run signoff/tpg_tall.toml --release` | 5c3182a | `SIGNOFF PASS tpg_tall: 30 passed`, record 17 of 17, the same figures (3,911 s, record R35) |

Commit 666151f brings in the views, spare lists and figures of those
layouts. The release runs ran on the same clean checkouts moved forward
to 666151f, whose changes rebuild nothing. Not applicable in every run:
frozen, antenna, levels and faults (the record group too in a `--record`
run). The layouts of the later commits are byte for byte those of the
runs (final DEF e2e67749... for tpg, 57b8891a... for tpg_tall); the
commits after 666151f change documents, the metal-only trial's targets
and the spare check's case, which no layout stage reads. Nothing is listed in
`tb/pending`.

CI lays out both levels side by side (`make ci`). The landing CI of
commit a88f8ba passed in 1,107 s, and `.ci/run` on a clean checkout of
the same commit, with an empty HOME and alone on the machine, passed in
1,162 s (record R32). With the release 3.1 layouts the same run on
commit 7b76dc3 passed in 1,628 s, 172 s inside the 30-minute aim: the tpg
line sets the time, since its global route now takes about 8.5 minutes
against 3.3 for tpg_tall (record R34). `.ci/run` on clean checkouts of bed7b42 and
a923153, which add the spare check's copy case and the metal-only
trial's targets, passed in 1,533 s and 1,369 s.

Notes:

- The limits file gives the block's size as 160,000 cells. That is the
  size ceiling, twice the requirement's estimate of about 80,000, since
  synthesis settings alone can move the count by half, and the sign-off's
  bar of 240,000 logic cells is 1.5 times it (specification section 1.1).
- The layout tool's own global route, which the repairs of the global
  route stage time, ends with 50 gcell edges over the adjusted capacity on
  tpg and 3 on tpg_tall, each by one track (record R34). The
  detailed route follows OpenROAD's guides, which have none. On tpg they
  lie at the pin edge of two replay macros in the east pin channel of the
  replay wall, on tpg_tall at the south mouth of the pin channel between
  pattern macros 4 and 5 (record R35).

Weaknesses that pass but are noted:

- Setup and hold are met but thin (tpg +8.7 ps and +6.6 ps, tpg_tall
  +16.1 ps and +7.0 ps), and every figure that involves the SRAMs rests
  on their typical-only views, the power of their clock pins included.
  tpg reached positive setup only through the setup ECO, which takes
  surplus hold buffers off port paths and gives a few cells their SLVT
  twins (record R34).
- tpg's SLVT share is 26.0%, 2 points inside the limit of 28%, against
  16.7% on release 3.0. The rise comes from the timing repair of the
  clock-tree stage (9,381 to 23,497 SLVT cells), which sizes all cells
  of the block together: it started from 29 failing ends, the worst of
  them the first flip-flops of chains 200 to 300 um from their scan_in
  ports in the south-west, under the functional modes' 625 ps bound on
  scan data (-80 ps), and ran a second whole-block pass after one scan
  input's hold repair took its setup slack. Repair of the failing paths
  alone left those ends failing in a trial of the stage, so that is no
  cure as it stands. scan_in ports spread along the edge would take away
  the worst ends, but move pins, and core_clk paths that miss by up to
  22.5 ps after the tree would still start the whole-block sizing
  (record R35).
- The completion timeout's bounds are tested with one lost tag, with ten
  lost together (the nine-tag condition) and with 224 lost (15.2 units
  beyond CPL_TIMEOUT at the latest against the 19 allowed). The worst case
  of the 19-unit bound, 256 old tags with a tag taken in every cycle,
  cannot be set up, since a read then finds no free tag, so that bound
  rests on the derivation of record R31. The nine-tag phase catches a scan
  at half its rate but not one a little slower (test plan, section 2.4).
  The scan's map and pointer cost 3,264 cells.
- The class-wise margin is tested for PH, NPH, PD, CPLD, CPLH and the tags
  at one free beside grants in every cycle. NPD has no case, since a read
  needs no data credit, and replay entries and beats cannot be left at one
  free beside a grant in every cycle (test plan, section 2.4).
- In tpg_tall, shift-mode balance rests on the placement of the ring
  test multiplexer beside the core clock mux and on three fixed buffers,
  while scan_clk itself is still buffered as data (record R28).
- The workload sends posted writes only and keeps the pipeline busy in
  about 27% of its cycles, so traffic with reads or back-to-back beats
  draws more than 170.18 mW (specification section 10.1).
- The Gen2 power comes from a bench that holds the locked testbench's
  rate request at Gen2 by changing its queued ring words; it relies on
  the testbench's variable names and on two habits of its queue handling
  (record R29). Its CONTROL check missed a dropped data word in its first
  form; the stricter form fails on it (`make power-gen2-case`, record R30).
- Open power lever: the 3,714 flip-flops on the free-running clock take
  6.4 mW while the pipeline idles in 73% of the workload's cycles; gating
  them would take about 3 mW more (specification section 10.4).
- The spares are RVT and may be too slow for a fix on a 1.6 GHz critical
  path, and their flavour cannot change in metal. A spare clock gate
  taken into use sits one gate after the balanced leaves.
- The chip-feed requirement is not a locked check, and only static drop
  was analysed.
- The flow's timer chooses the reference register of the scan_clk port
  budgets in shift 8.7 ps later than the sign-off does, so the hold ECO
  keeps 20 ps on those inputs.
- One mutant survives the sign-off's draw on the release 3.1 RTL: one bit
  of be_npd_avail inverted, which no port can show (test plan). The
  control draw is caught in full. Of the SRAM clock gates, the mutants that change no
  output (enable tied to 1, read_done on the gated clock) cannot be caught
  by a bench; test_enable tied to 0 is now caught by the scan shift
  simulation (record R29).
- The held-tag check of core_reset reads the map 221 cycles after the
  release, 35 cycles inside the 256-cycle hold, and that margin depends on
  ring timing.
- No test patterns are made, since the flow has no pattern generator
  (integration notes, section 8).
- The chip feed leaves 0.48% of the supply on tpg and 0.85% on
  tpg_tall for traffic that draws more than the workload (record R34).
- The sign-off's DRC deck runs on about a fifth of the die's windows,
  and on the metal-only trials none of them came within 3 um of the
  trial's cells; the router's checker saw every changed wire (record
  R35).
- The directed timeout-start cases find the start cycle from the delay
  at which a second Nak restarts a replay, and read STATUS bit 4 at one
  point, 3 cycles after the Ack. The random rollover part no longer
  catches the replay-start fault, since the model now allows the count
  of a replay that an Ack empties before its first beat. nak_replay uses
  50 us of its 60 us watchdog (test plan, section 2.2).
- `make gate-mutants` (18 of 18) and `make rollover-mutants` (12 of 12)
  catch all on the release 3.1 RTL and testbench (record R34).
- The testbench's existing runs still apply core resets of 1 and 7 ns,
  shorter than the 16 clk_g2 cycles that the interface now asks for. They
  check that a short pulse resets the block, which it does, and not the
  timing of the first inputs after it.

The placed layout with its cells is in
[doc/images/tpg_placed.png](doc/images/tpg_placed.png).

## Building and checking

The project needs the installed `signoff` command (the sign-off of this
project), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, and
the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make bench` | the testbench's twelve runs on the design's RTL in the sign-off bench check |
| `make mutants` | the sign-off mutation check of the testbench |
| `make route` | synthesis, floorplan, placement, clock trees and routing at full size |
| `make early` | the sign-off constraint and tap checks on the placed DEF |
| `make floorcheck` | the placed design and flow settings against the floorplan and scan targets |
| `make checks-landing` | equivalence of the last netlist, reset from X, capture path stages |
| `make checks-signoff` | rate-switch simulation with layout delays, scan shift through every chain |
| `make views` | the hand-off views of the routed layout in `build/views/`: GDS, abstract LEF, Liberty of each mode at SS, TT and FF, netlist, SPEF, a stand-alone SDC of each mode, the pin order and the scan chains as DEF |
| `make views-update` | copies the abstract and the nine Liberty views into `views/`, which the sign-off compares with the built ones |
| `make viewcheck` | each mode at SS and FF: port slacks through the Liberty view and the hand-off SDC against flat timing |
| `make model` | the Murphi models of the replay rules (outside CI) |
| `make sparecheck` | the spare clusters, ties, clock and test pins and reach on the routed DEF (`sparecheck-case` sees it fail on a lost cluster, an open input and a wrong copy of the clock root, and pass a right copy); `make spare-list` writes the list of the integration notes (`doc/tpg_spares.txt`, `doc/tpg_tall_spares.txt`) |
| `make eco-trial` | a trial metal-only change on the routed layout, its GDS and the sign-off's frozen check of it (not released; outside the build and CI, last run on the release 3.1 layouts of both levels, record R35) |
| `make eco-trial-layout` | the sign-off's routing, drc, lvs and slack groups on the trial's changed layout |
| `make masks` | the masks that differ between two GDS (`MASKS_FROM`, `MASKS_TO`), flattened layer by layer |
| `make gate-mutants` | eighteen mutants of the SRAM clock gates against four bench runs (`GATE_OPTIONS=--equivalent` sees it fail) |
| `make rollover-mutants` | twelve mutants of change E1's logic against the nak_replay run (`ROLLOVER_OPTIONS=--equivalent` sees it fail); both take the bench of `make bench` |
| `make access-count` | the SRAM accesses of the bench's workload run against the macros' clock edges |
| `make unit-cells` | the cells of each unit, from a synthesis that keeps the units apart |
| `make ci` | what CI runs on every landing (`.ci/run` calls it): bench, mutants, coverage and the Gen2 case, beside the layout of each level, `tpg` and `tpg_tall`, to routing with the route check, its early sign-off, floorcheck, sparecheck and checks-landing (`make ci-layout LEVEL=...` runs one level's line) |
| `make signoff` | rebuilds the layout to GDS and runs the whole sign-off and the project's own checks |
| `make signoff-tall` | the same for the derivative `tpg_tall`; any target takes `LEVEL=tpg_tall` for it (build in `build/tall/`) |
| `make power-gen2` | the sign-off's power group with core_clk held at Gen2 (`LEVEL=tpg_tall` for the derivative) |
| `make power-gen2-case` | the Gen2 bench's CONTROL check on a copy of the bench that drops each CONTROL data word (must end in BENCH FAIL) |

The test command of this project is `make ci`.

## Documents

- [Specification](doc/spec.rst): units, pipeline, memories, clocking,
  floorplan and budgets, with their derivations.
- [Interface](doc/interface.rst): ports, TLP and descriptor formats, ring
  protocol, registers and the outcome where requests meet.
- [Integration notes](doc/integration.rst): what chip integration needs
  to place, time, feed and test the block.
- [Design review](doc/design_review.rst): the review table.
- [Replay model](doc/replay_model.rst): the Murphi models and their results.
- [Netlist checks](doc/netlist_checks.rst): the project's own checks.
- [Test plan](tb/test_plan.rst) and [runs/](runs/): the run table and records.
