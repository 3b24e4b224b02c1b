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

The picture shows the routed layout with its clock nets: the replay wall of
16 SRAMs in the west, the north row of pattern and script stores, the last
pattern pair, the replay index and the outstanding-request table on the south
edge, with a white square on each spare-cell cluster. It is the layout of
commit a87269e (release 1.2). `make layout-picture` draws it from the
routed DEF.

## Targets and results

The table gives each target of the specification against the figure of
release 1.2, measured on the layout of commit a87269e in the
clean-checkout run of record R23 unless a row names another source.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Setup, every mode at SS with 5% OCV | >= 0 | +19.6 ps gen3, +24.2 ps gen2 | sign-off `slack` |
| Hold, every mode at SS and FF | >= 0 | +5.8 ps (FF, a scan path between pattern stores) | sign-off `slack` |
| Uncertainty setup / hold | 3% / 10 ps | as limited | sign-off `sdc` |
| core_clk insertion from clk_g3 / clk_g2 (SS) | < 380 ps | 327.2 / 323.9 ps | own clock check |
| core_clk skew, every sink incl. gated, spare flip-flops and SRAMs, both rate modes | < 60 ps | 44.3 ps (SS), 36.3 ps (FF) | own clock check |
| Macro clock lead | <= 25 ps | 10.6 ps | own clock check |
| cap_clk insertion / skew (SS) | < 380 / < 60 ps | 221.7 / 10.0 ps | own clock check |
| Die area (goal) | <= 69,100 um2 | 67,901 um2, core 323.1 x 203.0 um (1.59:1) | sign-off `goals`, flow outline step |
| Utilization | 62% at the start | 62.1% at the floorplan, 64.6% routed | `scripts/utilization.py`, R22 |
| Routing layers | to M7 | signals M2 to M7, grid to M7 | sign-off `routing`, floorplan check |
| SLVT share | <= 28% | 15.4% of 89,244 cells | own SLVT check |
| Static IR drop per rail | < 3% | 1.72% VDD, 1.24% VSS (default feed); 2.91% VDD, 2.01% VSS with the chip feed of the integration notes | sign-off `ir`, R23 |
| Power (workload, gen3, TT) | -- | 270.3 mW, clock 6.6 mW, SRAMs 250.2 mW (estimate) | sign-off `power` |
| Inject trigger to first beat | <= 10 cycles | 9 | bench `inject` |
| 256-byte write | 17 cycles | 17 | bench `workload` |
| core_clk and tx_clk pulse | >= 280 ps | shortest 300 ps at the mux output and 293 ps at tx_clk (SS), 310 and 304 ps (FF), at least 100 switches each way with core resets, no beat lost or repeated | `make rateswitch` |
| Size | about 80,000 cells, 30 SRAMs | 71,362 synthesized cells (71,117 logic cells) at 18 streams, 30 SRAMs; the planned size since R22 (see below) | sign-off `size` |
| Spare cells | 1 to 2% of the logic cells, every logic cell within 30 um of each kind | 1,552 spares (1.8%) in 97 clusters, 28.4 um at worst | `make sparecheck` |
| DRC, LVS, router faults | 0, pass, 0 | 0, pass, 0 | sign-off, `make route` |
| Coverage, lines / branches | 90% | 99.3% / 99.0% | sign-off `coverage` |
| Mutants, all / control | 85% / 70% | 96.7% / 95% | sign-off `mutants` |
| Liberty views against flat timing | within 2% of the period | 1.83% worst (gen3 SS) | `make viewcheck` |
| Scan shift, 16 chains | every chain flushes | longest 1,093 flip-flops, at SS and FF | `make scanshift` |
| Global route, edges over the adjusted capacity (reserves of R05) | 0 | 0 in the guides that the detailed route follows; the layout tool's own global route, which the stage's repairs time, reports 15 | `make route`, R23 |

The size lies 10.8% under the requirement's estimate of about 80,000
cells because the clock-gated groups lost their hold multiplexers (record
R16). Nothing was padded or cut to move it.

## Release 1.2

Release 1.2 is tagged `v1.2` (commit cf3cee4). Its layout is that of commit a87269e, with
the Liberty views of c5dee57; the later commits change documents, records
and the feed-point configuration only. From a clean checkout of c113296,
with an empty HOME and build/ linked to an empty folder,
`make signoff SIGNOFF_ARGS="-j 8 --record"` gave
`SIGNOFF PASS tpg: 29 passed` in 61 minutes, and every project check
passed on the same layout (record R23). Its routed DEF and database are
byte for byte those of the working build. The same checkout, moved to
commit cf3cee4 with the recorded figures, then gave
`SIGNOFF PASS tpg: 30 passed` with `signoff run signoff/tpg.toml --release`.
The project's own row in `signoff/pending` (see Status) stays open.

What it changes from release 1.1:

- Spare cells for metal-only fixes (specification section 5.4, record
  R20): 97 clusters, 1,552 spares of 12 kinds and 291 tie cells, 1.8% of
  the logic cells, every logic cell within 30 um (28.4 um at worst) of a
  spare of every kind. By kind: NAND2 194, NOR2 194, inverter 194,
  buffer 97, delay 97, AOI22 97, OAI22 97, XOR2 97, multiplexer (AO22)
  97, tie-high 97, scan flip-flop 194 and clock gate 97. Spare
  flip-flops sit on their unit's clock tree and on the scan chains.
  `make sparecheck` checks them and `make sparecheck-case` sees the check
  fail. The plan was reviewed before it was built (design review section
  4.1). The routed picture marks the clusters with white squares.
- An M6 strap pair at the core's north edge (record R21). The coarsest
  chip feed that keeps both rails under 3% is a point on every second M7
  strap in rows of 10.8 um: 2.91% on VDD and 2.01% on VSS (record R23).
  Every second strap in rows of 21.6 um gives 3.23% on VDD.
- The specification's unit sizes as synthesized and its outline as built
  (sections 1.1 and 5.1, record R22).
- Hold ECO margins of 7 ps, and 20 ps on the scan_clk port budgets.

The release holds the RTL, testbench, constraints and flow that rebuild the
block, and these hand-off views:

| View | Built by | Committed |
|---|---|---|
| GDS | `make gds` (as signed off), `make views` copies it | no |
| Abstract LEF (outline, pins, supply pins, obstructions to M7) | `make views` | `views/tpg_top.lef` |
| Liberty, gen3, gen2 and shift at SS, TT and FF | `make views`, one corner a session | `views/tpg_top_*.lib` |
| Netlist and SPEF of each corner | `make views` | no |
| Stand-alone SDC of each mode | `make views` | no |
| Pin order by side and position | `make views` | no |

`make views-update` copies the abstract and the Liberty views into
`views/`, and the sign-off proves them equal to the rebuilt ones. The
[integration notes](doc/integration.rst) give clocks, resets, port timing,
pins, the capture bus, power and the chip-grid feed, scan, the views and
the spare cells.

Release 1.1 (tag `v1.1` at commit 0dd4056, layout of 2753045, record R19) is the layout
before these changes, and release 1.0 (tag `v1.0` at commit cfeac1f, layout of dd9a626,
record R18) the one before it.

## Metal-only changes

The release 1.2 database is the base of any later metal-only change. The
flow is deterministic at its fixed 8 threads, and the clean checkout of
record R23 rebuilt the routed DEF and database byte for byte. A
metal-only change may touch only:

- a new ECO stage on the routed database, written like `flow/eco_trial.tcl`
  (reconnect spare pins, remove the wires of the nets whose pins changed,
  incremental global and detailed route on M2 to M7), and its make target;
- the RTL and the sign-off configuration of the change, with [frozen]
  starting at the release DEF and keeping `base_layers`, `pins`,
  `pin_order` and `outline`, as `signoff/tpg_eco_trial.toml` does;
- the views, records and documents made anew from the changed layout.

It must not touch the synthesis, floorplan, placement, clock-tree or
routing stages (`tools/synth.tcl`, `flow/config.mk`, `flow/pdn.tcl`,
`flow/spares.tcl` and the other scripts before the ECO stage), the
constraints or `flow.mk`'s stage settings, since any of these rebuilds the
base layers. `make eco-trial` shows the procedure on two spares: on the
release layout the frozen check passed 4 of 4, with no cell added, moved,
resized or removed and 6 nets routed again (records R20 and R23). The
spares and their clusters are listed in
[doc/tpg_spares.txt](doc/tpg_spares.txt).

## Status

The figures above come from commit a87269e (layout) and c5dee57 (its
Liberty views), in the clean-checkout run of c113296 (record R23). Later
commits hold documents, records and the feed-point configuration only; the
RTL, constraints and flow are those of a87269e.

Open:

- The specification's limits file gives a planned size of 160,000 cells,
  twice the requirement's about 80,000, so the sign-off's size bar is
  240,000 logic cells in place of 120,000. The design has 71,117 and
  passes both. The limits file cannot be changed here, so the row
  `limit_planned_cells` of `signoff/pending` lists the item until it is
  corrected.
- The layout tool's own global route, which the repairs of the global
  route stage time, ends with 15 gcell edges over the adjusted capacity,
  each by one track (11 in release 1.1). The detailed route follows
  OpenROAD's guides, which have none (records R19 and R23).

Weaknesses that pass but are noted:

- Setup (+19.6 ps) and hold (+5.8 ps) are met but thin, and every figure
  that involves the SRAMs rests on their typical-only views.
- The spares are RVT and may be too slow for a fix on a 1.6 GHz critical
  path, and their flavour cannot change in metal. A spare clock gate
  taken into use sits one gate after the balanced leaves. The spare
  flip-flops raised the core_clk skew from 29.6 to 44.3 ps. The trial
  change was checked for frozen layers only, not for timing, DRC or LVS.
- The chip-feed requirement is not a locked check, and only static drop
  was analysed.
- The flow's timer chooses the reference register of the scan_clk port
  budgets in shift 8.7 ps later than the sign-off does, so the hold ECO
  keeps 20 ps on those inputs.
- The claim that clock gating changes no function rests on the bench and
  on each netlist's equivalence to the gated RTL; an equivalence check of
  the gated against the ungated RTL gave no answer within its budget.
  Two mutants survive: u_back.u_credit.beat_fit stuck at 1 (control) and
  one bit of be_npd_avail inverted. The test plan gives the reason for
  each: no port can show them.
- The held-tag check of core_reset reads the map 221 cycles after the
  release, 35 cycles inside the 256-cycle hold, and that margin depends on
  ring timing.
- The Liberty views give up to 11.4 ps more hold slack than flat timing on
  the link-layer inputs, 1.83% of the period in gen3, against the limit
  of 2%. The TT views are not compared with flat timing.

The placed layout with its cells is in
[doc/images/tpg_placed.png](doc/images/tpg_placed.png).

## Building and checking

The project needs the installed `signoff` command (the sign-off of this
project), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, and
the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make bench` | the testbench's twelve runs on the RTL in the sign-off bench check |
| `make mutants` | the sign-off mutation check of the testbench |
| `make route` | synthesis, floorplan, placement, clock trees and routing at full size |
| `make early` | the sign-off constraint and tap checks on the placed DEF |
| `make floorcheck` | the placed design and flow settings against the floorplan and scan targets |
| `make checks-landing` | equivalence of the last netlist, reset from X, capture path stages |
| `make checks-signoff` | rate-switch simulation with layout delays, scan shift through every chain |
| `make views` | the hand-off views of the routed layout in `build/views/`: GDS, abstract LEF, Liberty of each mode at SS, TT and FF, netlist, SPEF, a stand-alone SDC of each mode and the pin order |
| `make views-update` | copies the abstract and the nine Liberty views into `views/`, which the sign-off compares with the built ones |
| `make viewcheck` | each mode at SS and FF: port slacks through the Liberty view and the hand-off SDC against flat timing |
| `make model` | the Murphi models of the replay rules (outside CI) |
| `make sparecheck` | the spare clusters, ties, clock and test pins and reach on the routed DEF (`sparecheck-case` sees it fail) |
| `make eco-trial` | a trial metal-only change on the routed layout and the sign-off's frozen check of it (not released) |
| `make unit-cells` | the cells of each unit, from a synthesis that keeps the units apart |
| `make ci` | what CI runs on every landing (`.ci/run` calls it) |
| `make signoff` | rebuilds to GDS and runs the whole sign-off and the project's own checks |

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
