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

**SIGNOFF PASS** at the `tpg` level. The whole sign-off run (all three modes,
slow, typical and fast corners, extracted parasitics, `--record`) gave
`SIGNOFF PASS tpg: 28 passed` on the routed layout built from the RTL,
constraints and flow of commit 7426351 with the sign-off configuration of
commit 6dc24ce; neither has changed since. The layout was built by `make` in
a working build, not from a clean checkout, so `make signoff` from a clean
checkout has not been run yet. The project's own checks (clock insertion
and skew, SLVT share, floorplan, router faults and slack, equivalence, reset
from X, capture path, rate switching and scan shift) pass on the same
layout. Run record R07 has the runs and excerpts of their reports, and
runs/signoff.csv the recorded figures.

CI (`.ci/run`, about 20 minutes on this machine) passes on commit 35739ce
from a clean checkout: bench, mutants, coverage, the flow through detailed
routing with its slack and router-fault check, the early sign-off run on the
placed DEF, the floorplan check, equivalence of the routed netlist, the
reset-from-X simulation and the capture path check.

**RTL freeze.** The RTL is frozen at this landing. The routed die is
329.6 x 209.5 um (69,061 um2), the core 325.3 x 205.2 um (66,751 um2), and
the utilization of cells, taps and macros over the core is 63.6%. A later
RTL change needs a reason from a report, a review or a failing test.

Open items, in [signoff/pending](signoff/pending) as the project's own rows:

- The locked limits plan 160,000 cells where the requirements ask for about
  80,000, so the size check is twice as loose as the requirement (the design
  has 77,946 logic cells).
- The locked catch-all clock entry refuses a forwarded tx_clk in gen2 and
  shift, so tx_clk is a generated clock in gen3 only and is timed as data
  against core_clk in the other modes.

Weaknesses that pass but are noted:

- Setup slack (+13.7 ps at SS) and hold slack (+0.7 ps at FF) are met but
  thin, and every figure that involves the SRAMs rests on their typical-only
  views, so it is an estimate.
- The IR drop is read with the sign-off command's default feed points (the
  block's supply pins on M7), not with modelled feed points of the chip's
  upper grid.
- The project's own simulations read the kit's SRAM models, which OR each
  write into the old word; the sign-off command corrects them.

The placed layout with its cells is in
[doc/images/tpg_placed.png](doc/images/tpg_placed.png).

## Targets and results

The table gives each target of the specification against the figure
measured, with the run that made it.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Setup, every mode at SS with 5% OCV | >= 0 | +13.7 ps gen3, +22.1 ps gen2, +361 ps shift | sign-off, R07 |
| Hold, every mode at SS and FF | >= 0 | +0.7 ps (shift, FF), +5.7 ps (gen3, FF) | sign-off, R07 |
| Uncertainty setup / hold | 3% / 10 ps | as limited | sign-off `sdc` check |
| core_clk insertion from clk_g3 / clk_g2 (SS) | < 380 ps | 304 / 320 ps | own clock check, R03 |
| core_clk skew, every sink, both rate modes | < 60 ps | 25.0 ps | own clock check, R03 |
| Macro clock lead | <= 25 ps | 4.2 ps | own clock check, R03 |
| cap_clk insertion / skew (SS) | < 380 / < 60 ps | 246 / 13.2 ps | own clock check, R03 |
| Starting utilization, outline | 62%, 1.6:1 | 61.4% at the floorplan, core 325.3 x 205.2 um (1.59:1) | flow outline step |
| Routing layers | to M7 | signals M2 to M7, grid to M7 | floorplan check |
| SLVT share | <= 28% | 13.6% of 91,728 cells | own SLVT check |
| Static IR drop per rail | < 3% | 1.41% (9.9 mV), default feed points | sign-off, R07 |
| Inject trigger to first beat | <= 10 cycles | 9 | bench `inject` |
| 256-byte write | 17 cycles | 17 | bench `workload` |
| core_clk pulse | >= 280 ps | pulse-width checks pass; shortest tx_clk phase 287 ps (SS) and mux output phase 302 ps over 110 switches to Gen3, 100 to Gen2 and 16 core resets per run, four runs | sign-off `slack`, `make rateswitch` on the routed layout |
| Size | about 80,000 cells, 30 SRAMs | 78,251 synthesized cells at 18 streams, 30 SRAMs | sign-off `size`, R01 |
| DRC, LVS, router faults | 0, pass, 0 | 0, pass, 0 | sign-off, R07 |
| Coverage, lines / branches | 90% | 99.3% / 99.0% | sign-off |
| Mutants, all / control | 85% / 70% | 93% / 100% | sign-off |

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
