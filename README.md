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
commit a87269e (release 1.2 in preparation). `make layout-picture` draws it
from the routed DEF.

## Targets and results

The table gives each target of the specification against the figure of
release 1.1, measured on the layout of commit 2753045 in the
clean-checkout run of record R19 unless a row names another source.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Setup, every mode at SS with 5% OCV | >= 0 | +17.8 ps gen3, +23.3 ps gen2 | sign-off `slack` |
| Hold, every mode at SS and FF | >= 0 | +5.7 ps (FF, a scan path into the ECRC state) | sign-off `slack` |
| Uncertainty setup / hold | 3% / 10 ps | as limited | sign-off `sdc` |
| core_clk insertion from clk_g3 / clk_g2 (SS) | < 380 ps | 312.1 / 324.7 ps | own clock check |
| core_clk skew, every sink incl. gated and SRAMs, both rate modes | < 60 ps | 29.6 ps (SS), 26.7 ps (FF) | own clock check |
| Macro clock lead | <= 25 ps | 7.4 ps | own clock check |
| cap_clk insertion / skew (SS) | < 380 / < 60 ps | 236.7 / 12.1 ps | own clock check |
| Die area (goal) | <= 69,100 um2 | 67,901 um2, core 323.1 x 203.0 um (1.59:1) | sign-off `goals`, flow outline step |
| Routing layers | to M7 | signals M2 to M7, grid to M7 | sign-off `routing`, floorplan check |
| SLVT share | <= 28% | 16.7% of 87,234 cells | own SLVT check |
| Static IR drop per rail | < 3% | 2.39% VSS, 2.34% VDD (default feed); 2.56% with a feed point on every M7 strap every 10.8 um | sign-off `ir`, R19 |
| Power (workload, gen3, TT) | -- | 269.9 mW, clock 6.6 mW | sign-off `power` |
| Inject trigger to first beat | <= 10 cycles | 9 | bench `inject` |
| 256-byte write | 17 cycles | 17 | bench `workload` |
| core_clk and tx_clk pulse | >= 280 ps | shortest 302 ps at the mux output and 294 ps at tx_clk (SS), 309 and 302 ps (FF), 100 switches each way with core resets, no beat lost or repeated | `make rateswitch` |
| Size | about 80,000 cells, 30 SRAMs | 71,362 synthesized cells (71,117 logic cells) at 18 streams, 30 SRAMs | sign-off `size` |
| DRC, LVS, router faults | 0, pass, 0 | 0, pass, 0 (also after the ECO) | sign-off, `make route` |
| Coverage, lines / branches | 90% | 99.3% / 99.0% | sign-off `coverage` |
| Mutants, all / control | 85% / 70% | 96.7% / 95% | sign-off `mutants` |
| Liberty views against flat timing | within 2% of the period | 1.71% worst (gen3 SS) | `make viewcheck` |
| Scan shift, 16 chains | every chain flushes | longest 1,077 flip-flops, at SS and FF | `make scanshift` |
| Global route, edges over the adjusted capacity (reserves of R05) | 0 | 0 in the guides that the detailed route follows; the layout tool's own global route, which the stage's repairs time, reports 11 | `make route`, R19 |

## Release 1.1

Release 1.1 is tagged `v1.1`. It changes only how the detailed route is
guided (record R19): its guides now come from a global route with no edge
over the adjusted capacity. Its layout is that of commit 2753045, with the
Liberty views of cd8c889; the commits after it change documents and records only. From a
clean checkout of cd8c889, `make signoff SIGNOFF_ARGS="-j 8 --record"`
gave `SIGNOFF PASS tpg: 29 passed`, and every project check passed on the
same layout. The same checkout, moved to commit f3b89b1 with the
recorded figures, then gave `SIGNOFF PASS tpg: 30 passed` with
`signoff run signoff/tpg.toml --release` (record R19). Nothing is open in
`tb/pending` or `signoff/pending`. Release 1.0 (tag `v1.0`, layout of dd9a626, record R18)
is the layout before this change.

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
pins, the capture bus, power and the chip-grid feed, scan and the views.

What stays open in this release:

- The layout tool's own global route, which the repairs of the global
  route stage time, still ends with 11 gcell edges over the adjusted
  capacity, each by one track. Its router stops once no edge lacks tracks;
  a 9% larger die and a seventh routing layer left 29 and 17 (record R19).
  The detailed route follows OpenROAD's guides instead, which have none on
  the same placement, layers and reserves.
- Halving the M6 straps for routing raised the static drop from 1.31% to
  2.39%, and the chip grid must feed every M7 strap every 10.8 um to keep
  the drop under 3% (every second strap in rows of 21.6 um gives 3.77%).
- Setup (+17.8 ps) and hold (+5.7 ps) are met but thin, and every figure
  that involves the SRAMs rests on their typical-only views.

## Work towards release 1.2 (open)

Release 1.1 (tag `v1.1`) is the signed-off release; the table above gives
its figures. The commits after it prepare release 1.2, whose layout is
that of commit a87269e with the Liberty views of c5dee57. Release 1.2 is
not signed off: the clean-checkout `make signoff SIGNOFF_ARGS="-j 8
--record"` and the `--release` run have not been run to the end on it,
and it is not tagged. What was run on its layout, in the working build:

- sign-off groups corners, parasitics, slack and electrical: all passed;
  setup +19.6 ps (gen3 SS, a stream's beat count to the arbiter), hold
  +5.8 ps (FF, a scan path), capture inputs in shift +10.9 ps; constrained
  passed on the layout before the last hold margins (record R20);
- the project's clock check: core_clk insertion 327.2 / 323.9 ps (clk_g3
  / clk_g2, SS), skew 44.3 ps (SS) and 36.3 ps (FF) over 13,140 sinks;
  SLVT 15.4%; spare check and its failing case; route check;
- on the layout before the last hold margins: equivalence of the routed
  netlist with the RTL, reset from X, capture path, SRAM models, rate
  switch (four runs), scan shift (16 chains, longest 1,093) and the view
  check (worst 1.83% of the period);
- static drop at chip feed points (record R21): every second M7 strap in
  rows of 10.8 um gives 2.91% (VDD) and 2.01% (VSS), the chosen chip-feed
  pattern; the default full-strap feed was not run on this layout.

What it changes:

- Spare cells for metal-only fixes (specification section 5.4, record
  R20): 97 clusters, 1,552 spares of 12 kinds and 291 tie cells, 1.8% of
  the logic cells, every logic cell within 30 um (28.4 um at worst) of a
  spare of every kind; spare flip-flops on their unit's clock tree and
  scan chains. `make sparecheck` checks them; `make eco-trial` takes a
  spare gate and flip-flop into use on the routed layout, and the
  sign-off's frozen check of base layers, pins, pin order and outline
  passed (4 of 4, 0 cells changed, 6 nets rerouted). The routed picture
  marks the clusters with white squares. The plan was reviewed before it
  was built (design review section 4.1).
- An M6 strap pair at the core's north edge (record R21).
- The specification's unit sizes as synthesized and its outline as built
  (sections 1.1 and 5.1, record R22). The planned size is the synthesized
  71,362 cells, 10.8% under the requirement's estimate of about 80,000,
  because the clock-gated groups lost their hold multiplexers (record
  R16); nothing was padded or cut.

Weaknesses found for release 1.2: the spares are RVT and may be too slow
for a fix on a 1.6 GHz critical path, and their flavour cannot change in
metal; a used spare clock gate sits one gate after the balanced leaves;
the spare flip-flops raised the core_clk skew from 29.6 to 44.3 ps; the
trial change was checked for frozen layers only, not for timing, DRC or
LVS; the integration notes still give some figures of release 1.1 where
they name record R19.

Open for release 1.2: the clean-checkout sign-off with `--record`, the
`--release` run, the full-strap IR figure, the record of the release run
(R23) and the tag `v1.2`.

## Metal-only changes

The release 1.2 database is the base of any later metal-only change. The
flow is deterministic at its fixed 8 threads (record R18 rebuilt the
routed DEF byte for byte); the clean-checkout rebuild of release 1.2 has
not been run yet. A metal-only change may touch only:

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
base layers. `make eco-trial` shows the procedure on two spares (record
R20): the frozen check passed with no cell added, moved, resized or
removed. The spares and their clusters are listed in
[doc/tpg_spares.txt](doc/tpg_spares.txt).

## Status

The figures above come from commit 2753045 (layout) and cd8c889 (its
Liberty views). Later commits hold documents and records only; the RTL,
constraints and flow are those of 2753045.

Changes closed in release 1.1:

- The detailed route follows the guides of OpenROAD's global router, which
  ends with no gcell edge over the adjusted capacity on the placement where
  the layout tool's router left 11 (record R19). Setup and hold at
  sign-off stay within 0.1 ps of release 1.0; the routed wire grew 1.7%.
  `make guidecheck-case` sees the guide step fail where the reserves leave
  too few tracks.

Changes closed in release 1.0, beyond those of the previous layout
(forwarded tx_clk, functional clock gating, the scripted hold ECO, the
project's own SRAM models and the hand-off views, records R11 and R14 to
R17):

- The M6 straps have the pitch of M7 and the north row's channels are
  9.4 um wide, which took the global route from 45 to 11 edges over the
  adjusted capacity (record R12).
- Each finding of the clock-gating review has a check in the testbench
  that was seen to fail on a changed copy of the RTL (test plan section
  2.1). The u_g3_held_sync mutant is now caught.
- The integration notes state the block's requirements on the chip.

Weaknesses that pass but are noted:

- The flow's timer chooses the reference register of the scan_clk port
  budgets in shift 8.7 ps later than the sign-off does, so the hold ECO
  keeps 15 ps on those inputs.
- The claim that clock gating changes no function rests on the bench and
  on each netlist's equivalence to the gated RTL; an equivalence check of
  the gated against the ungated RTL gave no answer within its budget.
  Two mutants survive: u_back.u_credit.beat_fit stuck at 1 (control) and
  one bit of be_npd_avail inverted. The test plan gives the reason for
  each: no port can show them.
- The held-tag check of core_reset reads the map 221 cycles after the
  release, 35 cycles inside the 256-cycle hold, and that margin depends on
  ring timing.
- The synthesized size is 71,362 cells with the clock gates (sign-off
  count), against the requirement of about 80,000; the gated groups lost
  their hold multiplexers.
- The Liberty views give up to 11.8 ps more hold slack than flat timing on
  the link-layer inputs, 1.71% of the period in gen3 (1.31% in release
  1.0), against the limit of 2%.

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
