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
commit a87269e (release 1.2), which change E1 of release 1.3 alters only in
metal on 52 nets. `make layout-picture` draws it from the routed DEF.

## Targets and results

The table gives each target of the specification against the figure of
release 1.3, measured on the changed layout in the clean-checkout run of
commit a07fd33 (record R24) unless a row names another source. The figures
that change E1 left as they were in release 1.2 are marked (=).

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Setup, every mode at SS with 5% OCV | >= 0 | +19.6 ps gen3, +24.2 ps gen2 (=) | sign-off `slack` |
| Hold, every mode at SS and FF | >= 0 | +5.8 ps (FF, a scan path between pattern stores) (=) | sign-off `slack` |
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
| Power (workload, gen3, TT) | -- | 270.3 mW (=), clock 6.6 mW, SRAMs 250.2 mW (estimate) | sign-off `power` |
| Inject trigger to first beat | <= 10 cycles | 9 | bench `inject` |
| 256-byte write | 17 cycles | 17 | bench `workload` |
| core_clk and tx_clk pulse | >= 280 ps | shortest 300 ps at the mux output and 293 ps at tx_clk (SS), 310 and 304 ps (FF), at least 100 switches each way with core resets, no beat lost or repeated (=) | `make rateswitch` |
| Size | about 80,000 cells, 30 SRAMs | 71,362 synthesized cells (71,117 logic cells) at 18 streams, 30 SRAMs; the planned size since R22 (see below) | sign-off `size` |
| Spare cells | 1 to 2% of the logic cells, every logic cell within 30 um of each kind | 1,552 spares (1.8%) in 97 clusters, 28.4 um at worst; 28 in use by change E1, 1,524 left | `make sparecheck` |
| DRC, LVS, router faults | 0, pass, 0 | 0, pass, 0 | sign-off, `make route` |
| Coverage, lines / branches | 90% | 99.3% / 99.0% | sign-off `coverage` |
| Change E1 metal only | base layers, pins, pin order, outline unchanged | 0 changes in each; masks V1 and M2 to M7 | sign-off `frozen`, `make masks-eco1` |
| Change E1 equivalence | proved | layout = reference (sign-off `equiv`), layout and reference = changed RTL (own check) | sign-off `equiv`, `rtl`; `make equiv equiv-gates` |
| Mutants, all / control | 85% / 70% | 96.7% / 95% | sign-off `mutants` |
| Liberty views against flat timing | within 2% of the period | 1.83% worst (gen3 SS) (=) | `make viewcheck` |
| Scan shift, 16 chains | every chain flushes | longest 1,093 flip-flops, at SS and FF, the four used spare flip-flops in their chains | `make scanshift` |
| Global route, edges over the adjusted capacity (reserves of R05) | 0 | 0 in the guides that the detailed route follows; the layout tool's own global route, which the stage's repairs time, reports 15 | `make route`, R23 |

The size lies 10.8% under the requirement's estimate of about 80,000
cells because the clock-gated groups lost their hold multiplexers (record
R16). Nothing was padded or cut to move it.

## Releases

A fresh clone holds no tags. The table gives the commit of each release and
the commit whose files built its layout; `git tag v1.3 COMMIT` (and so on)
tags one locally, and `git checkout COMMIT` followed by `make signoff`
rebuilds that release with its own flow, from its own RTL.

| Release | Commit | Layout commit | Record | What it adds |
|---|---|---|---|---|
| 1.3 | 5f3e3a3 | 5d1b130 (views a07fd33) | R24 | change E1 in metal only: STATUS bit 7, replay-number rollover |
| 1.2 | cf3cee4 | a87269e (views c5dee57) | R23 | spare cells, north-edge M6 pair, size and outline as built |
| 1.1 | 0dd4056 | 2753045 | R19 | global-route guides without overflow |
| 1.0 | cfeac1f | dd9a626 | R18 | first signed-off layout |

Release 1.2 stays buildable: `git checkout cf3cee4 && make signoff` builds
its layout, which is also the base that the change below starts from. In
this commit, the stages up to routing and the hold ECO read the same
files, so `make route` here gives the release 1.2 database byte for byte
(record R24).

## Release 1.3: change E1

Release 1.3 is release 1.2 with one functional change made in metal only
(specification section 9.1, interface sections 5.2, 7.2 and 8). STATUS bit
7, which read 0, now reports the replay-number rollover of the PCI Express
retry buffer: it is set when a replay starts with three replays counted
since the last Ack or Nak that freed a TLP, and held until
COMMAND.clear_counts or core reset. The block's pins are unchanged; the
block only reports the rollover and sends that replay at once.

How it is built:

- `rtl/`, the synthesis, floorplan, placement, clock-tree, routing and hold
  ECO stages are those of release 1.2 and rebuild its database byte for
  byte. The RTL and testbench changes are the patches in `eco/`, which
  `make eco-sources` applies to a copy under `build/eco/src`; that copy is
  the design that the bench, the equivalence checks and the sign-off read.
- `make eco1` runs the ECO stage `flow/eco1_change.tcl` on the routed
  release 1.2 database after the hold ECO: it takes 28 named spares of
  three clusters into use (`eco/e1_spares.txt`, specification section
  5.4), removes the wires of the 52 nets whose pins changed and routes them
  again on M2 to M7. No cell is added, moved, resized or removed.
  `make gds-eco1` makes the final report and GDS of the flow variant
  `eco1`.
- Spares used, by kind: NAND2 5, NOR2 5, inverter 5, AOI22 3, OAI22 2,
  XOR2 1, AO22 3, flip-flop 4; spares left: 1,524 (NAND2 189, NOR2 189,
  inverter 189, buffer 97, delay 97, AOI22 94, OAI22 95, XOR2 96, AO22 94,
  tie-high 97, flip-flop 190, clock gate 97). The used flip-flops stay on
  their scan chains and core_clk leaves.
- Masks touched (`make masks-eco1`, a flattened layer-by-layer comparison
  of the two GDS): V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7.
  M1, V0 and every base layer are unchanged, as are all cells and their
  placements; the sign-off's frozen check of base layers, pins, pin order
  and outline passes 4 of 4.
- Equivalence: the sign-off's equiv check proves the changed layout equal
  to its reference, the release 1.2 synthesis with the change at gate
  level, and its rtl check compares the layout with the changed RTL. The
  project's own check proves both the layout's netlist and that reference
  equal to the changed RTL (`make equiv`, `make equiv-gates`).

Figures before and after (records R23 and R24): setup +19.6 ps at gen3
and +24.2 ps at gen2, hold +5.8 ps at FF, insertion 327.2 and 323.9 ps,
skew 44.3 ps at SS, power 270.3 mW and static drop 1.72% and 1.24% are
unchanged, since the worst path of every class lies outside the change.
The change made response bit 7 44 ps slower (85.1 to 40.9 ps of slack in
the project's timer, without derates) and REPLAY_COUNT's bit 0 26 ps
slower (108.9 to 83.3 ps); its own endpoints keep 38.5 ps or more of setup
and 24.4 ps of hold. Routed wire grew by 330 um. The testbench's nak_replay
run holds a directed case for each decided case of the specification, and
a random part against the reference model; `make rollover-mutants` catches
12 of 12 mutants of the new logic.

## Metal-only changes

The release 1.2 database is the base of every metal-only change, and the
flow rebuilds it byte for byte at its fixed 8 threads. A change touches
only its patches in `eco/`, its ECO stage on the routed database (as
`flow/eco1_change.tcl`, with its targets in `eco.mk`), the sign-off
configuration with its [frozen] table, and the views, records and
documents made anew. It must not touch `rtl/`, the sources in `tb/`, the
constraints or the scripts and settings of synthesis, floorplan,
placement, clock tree and routing (`tools/synth.tcl`, `flow/config.mk`,
`flow.mk` and the flow scripts before the ECO stage), since any of these
rebuilds the base layers. Change E1 is the first such change; `make
eco-trial` keeps the earlier two-spare trial (records R20 and R23). The
spares and the ones in use are listed in [doc/tpg_spares.txt](doc/tpg_spares.txt).

## Status

Release 1.3 is signed off. The layout is that of commit 5d1b130 (the ECO
stage of change E1 on the release 1.2 base of a87269e), with the Liberty
views of a07fd33. From a clean checkout of a07fd33, `make signoff` gave
`SIGNOFF PASS tpg: 30 passed` and every project check passed on the same
layout (record R24). The same checkout, moved to commit 5f3e3a3
with the recorded figures and the testbench patch of change E1, gave
`SIGNOFF PASS tpg: 31 passed` with `signoff run signoff/tpg.toml --release`
(bench, coverage 99.3% / 99.0%, mutants 29 of 30 and 19 of 20 control,
frozen 4 of 4, record 17 of 17). Release 1.3 is commit 5f3e3a3 with the
documents of the commits after it, which change no file that the layout
or the sign-off reads but `sim.mk` and `eco.mk`, for CI's order of the
netlist checks.

Nothing is open in `signoff/pending`.

Notes:

- The limits file gives the block's size as 160,000 cells. That is the
  size ceiling, twice the requirement's estimate of about 80,000, since
  synthesis settings alone can move the count by half, and the sign-off's
  bar of 240,000 logic cells is 1.5 times it (specification section 1.1).
  The design has 71,117 logic cells.
- The layout tool's own global route, which the repairs of the global
  route stage time, ends with 15 gcell edges over the adjusted capacity,
  each by one track. The detailed route follows OpenROAD's guides, which
  have none (records R19 and R23).
- The sign-off's equivalence reference for the changed layout is the
  release 1.2 synthesis with change E1 at gate level, not a full synthesis
  of the changed RTL, against which the sign-off's check left two CRC
  registers undecided (record R24). The project's own check proves that
  reference and the layout equal to the changed RTL; the sign-off's rtl
  check rests 55 CRC registers of the layout on random runs.

Weaknesses that pass but are noted:

- Setup (+19.6 ps) and hold (+5.8 ps) are met but thin, and every figure
  that involves the SRAMs rests on their typical-only views.
- The spares are RVT and may be too slow for a fix on a 1.6 GHz critical
  path, and their flavour cannot change in metal. A spare clock gate
  taken into use sits one gate after the balanced leaves. The spare
  flip-flops raised the core_clk skew from 29.6 to 44.3 ps. Change E1
  left fewer spares near the replay control: 1,694 logic cells are now
  more than 30 um from a free AOI22, and up to 1,749 from a free AO22
  (`make sparecheck`, not judged).
- Change E1 reports the rollover and does not hold the fourth replay for
  retraining, unlike the transmitter of the Base Specification, since the
  block has no pin for it. Its scan patterns must be generated again.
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
| `make bench` | the testbench's twelve runs on the design's RTL in the sign-off bench check |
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
| `make eco-sources` | applies the patches of `eco/` to a copy of `rtl/` and `tb/` under `build/eco/src`, the design's RTL and testbench |
| `make eco1`, `make gds-eco1` | the ECO stage of change E1 on the routed release 1.2 database, then its final report and GDS |
| `make gates-eco1`, `make equiv-gates` | change E1 at gate level on the release 1.2 synthesis (the sign-off's equivalence reference), and its proof against the changed RTL |
| `make masks-eco1` | the masks that change E1 touches, from the two GDS |
| `make rollover-mutants` | twelve mutants of change E1's logic against the nak_replay run (`ROLLOVER_OPTIONS=--equivalent` sees it fail) |
| `make unit-cells` | the cells of each unit, from a synthesis that keeps the units apart |
| `make ci` | what CI runs on every landing (`.ci/run` calls it) |
| `make signoff` | rebuilds release 1.2 and change E1 to GDS and runs the whole sign-off and the project's own checks |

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
