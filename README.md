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
edge. `make layout-picture` draws it from the routed DEF.

## Status

**SIGNOFF PASS** at the `tpg` level from a clean checkout. Commit 4b38402 was
cloned into an empty folder with `build/` linked to an empty folder under
/var/cache, and `make signoff SIGNOFF_ARGS="-j 8 --record"` rebuilt the
layout from synthesis and gave `SIGNOFF PASS tpg: 29 passed` (all three
modes, slow, typical and fast corners, extracted parasitics). Every
project check passed on the same layout: clock insertion and skew, SLVT
share, equivalence, reset from X, capture path, SRAM models, rate
switches, scan shift through all 16 chains and the hand-off view check.
The figures below come from that run unless a row names another; run
record R17 has the run and excerpts of its reports, and runs/signoff.csv
the recorded figures. The RTL, constraints and flow have not changed since
that commit; later commits hold documents and records only.

Changes closed in this release of the layout:

- tx_clk is a generated clock on its port in every mode, and tx_*,
  tx_ready and rx_* are timed against it at the pin (record R14, design
  review C4).
- Functional clock gating through tpg_clock_gate clocks 74.7% of the
  core_clk flip-flops. Sign-off power fell from 289.6 to 270.3 mW, clock
  power from 11.5 to 6.8 mW (record R16, design review C3).
- The route stage ends with a scripted hold ECO on the routed database
  (record R17).
- The project's simulations read SRAM models written here, which replace
  the word on a write where the kit's models OR it in (record R11,
  `make srammodel`).
- The hand-off views (abstract LEF, nine Liberty views, standalone SDC per
  mode, netlist, SPEF, pin order) are built by `make views`, and the LEF
  and Liberty views are committed under `views/` and proved equal to the
  rebuilt ones by the sign-off (record R15).

Open items:

- The global route still ends with 45 gcell edges over the adjusted
  capacity (48 tracks) over the replay wall, at M6's reserve of 0.15.
  Detailed routing clears them with no fault, but the area has no room
  for an ECO. One floorplan change (the wall's rows against the core's
  north and south edges) was tried at global route and gave 36 edges on
  an earlier layout, so the cause is not yet fixed.
- The locked IR limit is judged with the sign-off command's default feed
  points (every M7 supply pin, 1.31%). With feed points on every second
  M7 strap in rows 21.6 um apart, as a chip grid would give, the final
  layout drops 2.11% on VDD and 2.23% on VSS (record R13); rows 43.2 um
  apart exceeded 3% on an earlier layout. The integration notes that
  would state this pitch as the block's requirement are not yet written.
- Release 1.0 (`signoff run --release`, tag v1.0) is not made.

Weaknesses that pass but are noted:

- Setup slack (+14.6 ps at SS, tx_ready into the transmit output register)
  and hold slack (+6.3 ps at FF, a capture input in shift) are met but
  thin, and every figure that involves the SRAMs rests on their
  typical-only views, so it is an estimate.
- The flow's timer chooses the reference register of the scan_clk port
  budgets in shift 8.7 ps later than the sign-off does, so the hold ECO
  keeps 15 ps on those inputs. A budget with a reference register of its
  own would remove the difference.
- The claim that clock gating changes no function rests on the bench and
  on each netlist's equivalence to the gated RTL; an equivalence check of
  the gated against the ungated RTL gave no answer within its budget.
  A review of the gating section raised findings (stream counters gated on
  the grant, reset terms of some gate enables, the held-tag map at expiry,
  the replay timer) that are not yet each covered by a test of their own.
  One control mutant survives (u_back.u_credit.beat_fit stuck at 1), as do
  two others (u_clkrst.u_g3_held_sync.d stuck at 0, one bit of
  be_npd_avail inverted); they need better tests.
- The synthesized size is 71,362 cells with the clock gates (sign-off
  count), against the requirement of about 80,000; the gated groups lost
  their hold multiplexers.
- The Liberty views give up to 10.1 ps (1.62% of the period) more hold
  slack than flat timing on the link-layer inputs (record R15).

The placed layout with its cells is in
[doc/images/tpg_placed.png](doc/images/tpg_placed.png).

## Targets and results

The table gives each target of the specification against the figure
measured on the layout of commit 4b38402, with the check that made it.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Setup, every mode at SS with 5% OCV | >= 0 | +14.6 ps gen3, +19.0 ps gen2 | sign-off `slack`, R17 |
| Hold, every mode at SS and FF | >= 0 | +6.3 ps (shift, FF), +6.4 ps (gen3, FF) | sign-off `slack`, R17 |
| Uncertainty setup / hold | 3% / 10 ps | as limited | sign-off `sdc` |
| core_clk insertion from clk_g3 / clk_g2 (SS) | < 380 ps | 315.3 / 325.8 ps | own clock check, R16 |
| core_clk skew, every sink incl. gated and SRAMs, both rate modes | < 60 ps | 31.7 ps (SS), 28.0 ps (FF) | own clock check, R16 |
| Macro clock lead | <= 25 ps | 2.6 ps | own clock check, R16 |
| cap_clk insertion / skew (SS) | < 380 / < 60 ps | 241.4 / 16.4 ps | own clock check |
| Die area (goal) | <= 69,100 um2 | 67,901 um2, core 323.1 x 203.0 um (1.59:1) | sign-off `goals`, flow outline step |
| Routing layers | to M7 | signals M2 to M7, grid to M7 | sign-off `routing`, floorplan check |
| SLVT share | <= 28% | 15.9% of 86,773 cells | own SLVT check |
| Static IR drop per rail | < 3% | 1.31% (9.2 mV), default feed points | sign-off `ir` |
| Power (workload, gen3, TT) | -- | 270.3 mW, clock 6.8 mW | sign-off `power`, R16 |
| Inject trigger to first beat | <= 10 cycles | 9 | bench `inject` |
| 256-byte write | 17 cycles | 17 | bench `workload` |
| core_clk and tx_clk pulse | >= 280 ps | shortest 302 ps at the mux output and 293 ps at tx_clk (SS), 310 and 304 ps (FF), 100 switches each way with core resets, no beat lost or repeated | `make rateswitch`, R11 |
| Size | about 80,000 cells, 30 SRAMs | 71,362 synthesized cells (71,117 logic cells) at 18 streams, 30 SRAMs | sign-off `size` |
| DRC, LVS, router faults | 0, pass, 0 | 0, pass, 0 (also after the ECO) | sign-off, `make route` |
| Coverage, lines / branches | 90% | 99.3% / 99.0% | sign-off `coverage` |
| Mutants, all / control | 85% / 70% | 93.3% / 95% | sign-off `mutants` |
| Liberty views against flat timing | within 2% of the period | 1.62% worst (gen3 SS) | `make viewcheck`, R15 |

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
| `make ci` | what CI runs on every landing (`.ci/run` calls it) |
| `make signoff` | rebuilds to GDS and runs the whole sign-off and the project's own checks |

The test command of this project is `make ci`.

## Documents

- [Specification](doc/spec.rst): units, pipeline, memories, clocking,
  floorplan and budgets, with their derivations.
- [Interface](doc/interface.rst): ports, TLP and descriptor formats, ring
  protocol, registers and the outcome where requests meet.
- [Design review](doc/design_review.rst): the review table.
- [Replay model](doc/replay_model.rst): the Murphi models and their results.
- [Netlist checks](doc/netlist_checks.rst): the project's own checks.
- [Test plan](tb/test_plan.rst) and [runs/](runs/): the run table and records.
