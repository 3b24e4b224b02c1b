# Lakeshore-TPG

Lakeshore-TPG is the transmit traffic generator and TLP builder of a PCIe
Gen3 x16 exerciser. Scripts loaded over a 16-bit register ring drive 18
stream engines. Each granted TLP is assembled with its 3-DW or 4-DW header,
protected by ECRC and LCRC, checked against flow-control credits, sent to the
link layer one 128-bit beat per core_clk cycle and kept in a 32 KB replay
buffer until it is acknowledged. The block is implemented flat in ASAP7, at
1.6 GHz (Gen3) and 1.0 GHz (Gen2), with 30 SRAM macros, and is signed off as
one level, `tpg`, with the top module `tpg_top`.

![Routed layout: SRAMs and clock nets](doc/images/tpg_layout.png)

The picture shows the routed layout of release 2.0 with its clock nets:
the replay wall of 16 SRAMs in the west, the north row of pattern and
script stores, the last pattern pair, the replay index and the
outstanding-request table on the south edge, with a white square on each
spare-cell cluster. It is the layout of commit 0105ec5 (views 3524a9d). `make
layout-picture` draws it from the routed DEF.

## Targets and results

The table gives each target of the specification against the figure of
release 2.0, measured on its layout in the clean-checkout run of commit
0105ec5 (record R27) unless a row names another source. The figures of
release 1.3 (record R24) are in brackets where they moved.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Power, sustained workload (gen3, TT) | <= 200 mW | 168.01 mW (270.3); SRAM clock pins 2.41 mW (104.36) | sign-off `power`, `scripts/power_breakdown.py` |
| Setup, every mode at SS with 5% OCV | >= 0 | +14.5 ps gen3 (+19.6), +15.4 ps gen2 (+24.2) | sign-off `slack` |
| Hold, every mode at SS and FF | >= 0 | +4.1 ps (+5.8) | sign-off `slack` |
| Uncertainty setup / hold | 3% / 10 ps | as limited | sign-off `sdc` |
| core_clk insertion from clk_g3 / clk_g2 (SS) | < 380 ps | 355.9 / 355.1 ps (327.2 / 323.9) | own clock check |
| core_clk skew, every sink incl. gated flip-flops, gated SRAM clock pins and spare flip-flops, both rate modes | < 60 ps | 46.3 ps at SS (44.3), 39.8 ps at FF (36.3) | own clock check |
| Macro clock lead | <= 25 ps | 8.3 ps (10.6) | own clock check |
| cap_clk insertion / skew (SS) | < 380 / < 60 ps | 236.4 / 18.3 ps (221.7 / 10.0) | own clock check |
| Die area (goal) | <= 69,100 um2 | 67,901 um2, core 323.1 x 203.0 um (1.59:1) | sign-off `goals`, flow outline step |
| Utilization | 62% at the start | 62.2% at the floorplan, 64.7% routed | `scripts/utilization.py` |
| Routing layers | to M7 | signals M2 to M7, grid to M7 | sign-off `routing`, floorplan check |
| SLVT share | <= 28% | 14.7% of 89,285 cells (15.4%) | own SLVT check |
| Static IR drop per rail | < 3% | 1.11% VDD, 1.12% VSS with the default feed (1.72%, 1.24%); 1.93% on each rail with the chip feed of the integration notes, relaxed to rows of 21.6 um (1.77%, 1.59% with the old rows of 10.8 um) | sign-off `ir`, `signoff/tpg_feed*.toml` |
| Inject trigger to first beat | <= 10 cycles | 9 | bench `inject` |
| 256-byte write | 17 cycles | 17 | bench `workload` |
| core_clk and tx_clk pulse | >= 280 ps | shortest 304 ps at the mux output and 289 ps at tx_clk (SS), 310 and 299 ps (FF), 321 ps at a gated SRAM clock pin, over 100 or more switches each way with core resets, no beat lost or repeated | `make rateswitch` |
| Size | about 80,000 cells, 30 SRAMs | 71,579 synthesized cells at 18 streams, 30 SRAMs (see below) | sign-off `size` |
| Spare cells | 1 to 2% of the logic cells, every logic cell within 30 um of each kind | 1,536 spares (1.76% of 87,442 logic cells) in 96 clusters, 28.2 um at worst, none in use | `make sparecheck` |
| DRC, LVS, router faults | 0, pass, 0 | 0, pass, 0 | sign-off, `make route` |
| Coverage, lines / branches | 90% | 99.3% / 99.0% | sign-off `coverage` |
| Mutants, all / control | 85% / 70% | 96.7% / 95%; `make gate-mutants` 18 of 18 of the SRAM clock gates | sign-off `mutants` |
| Equivalence | proved | layout = synthesis of the RTL (sign-off `equiv`, 6 of 6); layout = RTL (own check) | sign-off `equiv`, `rtl`; `make equiv` |
| Liberty views against flat timing | within 2% of the period | 1.59% worst (rx_tag0[5] hold, gen3 SS) (1.83%) | `make viewcheck` |
| Scan shift, 16 chains | every chain flushes | longest 1,093 flip-flops, at SS and FF | `make scanshift` |
| Global route, edges over the adjusted capacity | 0 | 0 in the guides that the detailed route follows; the layout tool's own global route reports 15 (record R26) | `make route` |

The size lies under the requirement's estimate of about 80,000 cells
because the clock-gated groups lost their hold multiplexers (record R16).
Nothing was padded or cut to move it.

## Releases

A fresh clone holds no tags. The table gives the commit of each release and
the commit whose files built its layout; `git tag v2.0 COMMIT` (and so on)
tags one locally.

| Release | Commit | Layout commit | Record | What it adds |
|---|---|---|---|---|
| 2.0 | fb6951a | 0105ec5 (views 3524a9d) | R25 to R27 | SRAM clock gating, workload power 270.3 to 168.01 mW; change E1 in the RTL; new layout |
| 1.3 | 5f3e3a3 | 5d1b130 (views a07fd33) | R24 | change E1 in metal only: STATUS bit 7, replay-number rollover |
| 1.2 | cf3cee4 | a87269e (views c5dee57) | R23 | spare cells, north-edge M6 pair, size and outline as built |
| 1.1 | 0dd4056 | 2753045 | R19 | global-route guides without overflow |
| 1.0 | cfeac1f | dd9a626 | R18 | first signed-off layout |

Each release before 2.0 rebuilds from its own commit: `git checkout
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

The release 2.0 database is the base of every metal-only change, and the
flow rebuilds it byte for byte at its fixed 8 threads. A change takes
spares into use by a script on the routed database (as
`flow/eco_trial.tcl` does, with `make eco-trial`), routes only the nets
whose pins change, lists the spares in use for `make sparecheck
SPARE_USED=FILE`, and is judged by the sign-off's frozen group against
the routed DEF (`signoff/tpg_eco_trial.toml` shows the entry); `make
masks` names the masks that differ between two GDS. It must not touch
`rtl/`, the constraints or the scripts and settings of synthesis,
floorplan, placement, clock tree and routing, since any of these rebuilds
the base layers. Change E1 of release 1.3 was made so on release 1.2 and
keeps its patches and change script at commit 5f3e3a3.

## Status

Release 2.0 is signed off from a clean checkout. The layout is that of
commit 0105ec5, with the views of 3524a9d: a clean checkout of 0105ec5
built it, byte for byte as the working build, and was moved to 3524a9d,
which adds only the rebuilt views and a document, before the sign-off
read anything. There `make signoff SIGNOFF_ARGS="-j 8 --record"` gave
`SIGNOFF PASS tpg: 29 passed` (frozen, antenna, levels and faults not
applicable, record written), and every project check passed on the same
layout (record R27). The same checkout, moved to commit fb6951a with the
recorded figures, gave `SIGNOFF PASS tpg: 30 passed` with `signoff run
signoff/tpg.toml --release` (record 17 of 17, rebuilt views 10 of
10, bench, coverage 99.3% / 99.0%, mutants 29 of 30 and 19 of 20 control).
Release 2.0 is commit fb6951a with the documents of the commit after it,
which change no file that the layout or the sign-off reads.

Nothing is open in `signoff/pending`.

Notes:

- The limits file gives the block's size as 160,000 cells. That is the
  size ceiling, twice the requirement's estimate of about 80,000, since
  synthesis settings alone can move the count by half, and the sign-off's
  bar of 240,000 logic cells is 1.5 times it (specification section 1.1).
- The layout tool's own global route, which the repairs of the global
  route stage time, ends with 15 gcell edges over the adjusted capacity,
  each by one track and all with free tracks: ten where wires reach the
  pins on the channel edges of the replay wall's first two columns, one in
  the first channel, and four in the crossbar below the north row
  (record R26). The detailed route follows OpenROAD's guides, which have
  none.

Weaknesses that pass but are noted:

- Setup and hold are met but thin, and every figure that involves the
  SRAMs rests on their typical-only views, the power of their clock pins
  included.
- The workload sends posted writes only and keeps the pipeline busy in
  about 27% of its cycles, so traffic with reads or back-to-back beats
  draws more than 168.01 mW (specification section 10.1).
- The sign-off's power group takes its activity from the bench's
  workload run, which switches core_clk to Gen3 during bring-up in every
  mode; the locked bench has no plusarg that keeps Gen2, so no Gen2
  workload power can be measured (record R26).
- Open power lever: the 3,714 flip-flops on the free-running clock take
  6.4 mW while the pipeline idles in 73% of the workload's cycles; gating
  them would take about 3 mW more (specification section 10.4).
- The spare check's rule that a copy of the ring clock's multiplexer
  counts as the multiplexer has not been seen to reject a wrong copy; its
  other rules fail on their edited cases.
- The spares are RVT and may be too slow for a fix on a 1.6 GHz critical
  path, and their flavour cannot change in metal. A spare clock gate
  taken into use sits one gate after the balanced leaves.
- The chip-feed requirement is not a locked check, and only static drop
  was analysed.
- The flow's timer chooses the reference register of the scan_clk port
  budgets in shift 8.7 ps later than the sign-off does, so the hold ECO
  keeps 20 ps on those inputs.
- Two mutants survive the sign-off's draw: u_back.u_credit.beat_fit stuck
  at 1 (control) and one bit of be_npd_avail inverted; no port can show
  them (test plan). Of the SRAM clock gates, the mutants that change no
  output (enable tied to 1, read_done on the gated clock) cannot be caught
  by a bench, and test_enable tied to 0, which closes the gates in scan
  shift only, is seen by no check of the project.
- The held-tag check of core_reset reads the map 221 cycles after the
  release, 35 cycles inside the 256-cycle hold, and that margin depends on
  ring timing.
- No test patterns are made, since the flow has no pattern generator
  (integration notes, section 8).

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
| `make sparecheck` | the spare clusters, ties, clock and test pins and reach on the routed DEF (`sparecheck-case` sees it fail) |
| `make eco-trial` | a trial metal-only change on the routed layout and the sign-off's frozen check of it (not released) |
| `make masks` | the masks that differ between two GDS (`MASKS_FROM`, `MASKS_TO`), flattened layer by layer |
| `make gate-mutants` | eighteen mutants of the SRAM clock gates against four bench runs (`GATE_OPTIONS=--equivalent` sees it fail) |
| `make rollover-mutants` | twelve mutants of change E1's logic against the nak_replay run (`ROLLOVER_OPTIONS=--equivalent` sees it fail); both take the bench of `make bench` |
| `make access-count` | the SRAM accesses of the bench's workload run against the macros' clock edges |
| `make unit-cells` | the cells of each unit, from a synthesis that keeps the units apart |
| `make ci` | what CI runs on every landing (`.ci/run` calls it) |
| `make signoff` | rebuilds the layout to GDS and runs the whole sign-off and the project's own checks |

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
