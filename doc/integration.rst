.. =========================================================================
.. integration.rst   Lakeshore-TPG notes for chip integration
.. =========================================================================

==================================
Lakeshore-TPG Integration Notes
==================================

Lakeshore-TPG is the transmit traffic generator and TLP builder of a PCIe
Gen3 x16 exerciser. It is delivered as a hard block in ASAP7 with the top
module tpg_top, built flat with 16 stream engines and 30 SRAM macros. The
link layer meets it on the west edge and the register ring on the north
edge, and the capture bus passes through it from west to east. Ports,
formats and registers are given in the Lakeshore-TPG Interface, and the
derivations of floorplan and budgets in the Lakeshore-TPG Specification.

Unless a figure names another record, it was measured on the layout of
tpg of release 3.1, laid out from synthesis of commit 06264ad in a clean
checkout, whose views commit 666151f brings in (record R34). It has 70,726
synthesized cells and 90,072 cells after routing, 1,648 spare cells among
them, none in use. Section 12 gives the figures of the tall derivative.

1 Outline and layers
====================

The outline follows from the synthesized area (62% utilization, 1.6:1),
so it moves whenever the netlist changes. Coordinates are in um from the
lower left corner of the die. The table below gives outline and layers.

=================== =========================================================
Item                Value
=================== =========================================================
die                 327.024 x 207.36 um, 67,812 um2 (goal 69,100 um2)
core                inset 2.16 um on every side, 322.704 x 203.04 um
signal routing      M2 to M7
abstract blockage   M1 to M7 over the whole die
signal pins         897, on M4 (west and east edges) and M5 (north and south)
supply pins         VDD and VSS, 30 straps each on M7
=================== =========================================================

The top routes over the block on M8 and above. Each pin shape is 0.084 x
0.024 um and lies inside the blockage, as in the kit's SRAM abstracts.

2 Clocks
========

2.1 Sources
-----------

The block receives five clocks, asynchronous to each other, and forwards
one. The table below gives them.

========= ====== ============ ============= ================= ==================================
Clock     Edge   Frequency    Period (ns)   Modes             Use
========= ====== ============ ============= ================= ==================================
clk_g3    south  1.6 GHz      0.625         gen3, gen2, shift Gen3 source of core_clk
clk_g2    south  1.0 GHz      1.000         gen3, gen2, shift Gen2 and Gen1 source of core_clk
cap_clk   west   800 MHz      1.250         gen3, gen2        capture bus
ring_clk  north  250 MHz      4.000         gen3, gen2        register ring
scan_clk  south  100 MHz      10.000        shift             scan shift, every tree in test mode
tx_clk    west   as core_clk  0.625, 1.000, every mode        core_clk forwarded to the link
(output)                      10.000                          layer
========= ====== ============ ============= ================= ==================================

Every clock is timed with 3% of its period as setup uncertainty and 10 ps
as hold uncertainty. While test_mode is high, each tree takes scan_clk
through its own test multiplexer.

2.2 Core clock and rate switch
------------------------------

core_clk is clk_g3 or clk_g2, selected through a break-before-make clock
mux by CONTROL.gen3, a core register written over the ring. The write is
acknowledged before the switch, so software polls STATUS.gen3 for the new
rate. A ring reset alone never changes the rate. The mux flip-flops have
no asynchronous reset, so the source clocks must follow the rules below
(Lakeshore-TPG Interface, section 2).

* clk_g2 runs whenever core_rst_n is asserted and when it is released.
* clk_g3 runs during core reset for at least 16 of its cycles after
  core_rst_n is asserted, because the flip-flops that close the Gen3
  branch are clocked by clk_g3. It may stop only while clk_g2 is selected
  (STATUS.gen3 low).
* Both resets are asserted at power-up.

Core reset ends with clk_g2 selected, Gen1 on and CONTROL.link_ready low.
A switch stops core_clk and tx_clk for a few cycles of each source, and
the Lakeshore-TPG Interface allows a pause of less than 10 ns. The longest
tx_clk period measured was 4.41 ns at SS and 4.24 ns at FF.

The rate switch was simulated on the routed netlist with layout delays,
in two runs at each corner, each with at least 100 switches each way at
random phase, core resets at random phase and a stream of 256-byte writes.
Every run checked 22,981 to 23,799 beats and none was lost or repeated.
The table below gives the shortest high or low phase in ps, against the
limit of 280 ps.

====== ====================== ====================
Corner Core clock mux output  tx_clk at the port
====== ====================== ====================
SS     303                    293
FF     311                    306
====== ====================== ====================

2.3 Forwarded clock
-------------------

tx_clk is core_clk forwarded to the link layer, which samples tx_* on its
rising edge and launches tx_ready and rx_* on it. It is a generated clock
on its port in every mode, so the link ports are timed against it at the
pin (section 4). Its port buffer is not a leaf. It hangs one level above
the leaf clock nets, beside the leaf buffers of the transmit and receive
registers, so tx_clk leaves the block about when those registers are
clocked (record R14).

tx_beat is a register output of the transmit port in the west strip. It
is high in every cycle at Gen3 and Gen2 and in every second cycle at Gen1.
A beat is transferred at a rising edge of tx_clk at which tx_valid,
tx_ready and tx_beat are all high.

2.4 Clock trees
---------------

The trees are built from SLVT buffers of the BUFx12 class with trunks on
M5 to M7, and one tree below the mux serves both rates. Each SRAM's clock
pin sits behind its own clock gate and a buffer, which the tree builder
taps early so that the pin keeps its place among the registers. The table
below gives the project's clock check in ps. The core_clk skew covers all
12,808 sinks (gated and free flip-flops, the spare flip-flops on core_clk
and the 30 gated SRAM clock pins) in both rate modes.

=================================== ======== ======== ==========
Figure                              SS       FF       Limit
=================================== ======== ======== ==========
core_clk insertion from clk_g3      330.2    212.3    < 380
core_clk insertion from clk_g2      330.0    212.3    < 380
core_clk skew, every sink           42.2     30.6     < 60
macro clock lead                    15.6     11.8     <= 25
cap_clk insertion                   238.2    163.2    < 380
cap_clk skew                        25.9     21.3     < 60
=================================== ======== ======== ==========

The tree is balanced to the gated macro pins, whose gate and buffer take
about 55 ps at SS. The SRAM clock pins lead the mean flip-flop by 15.6 ps
and lag it by up to 16.7 ps at SS, which the skew covers.

3 Resets
========

Both reset ports are active low. Each is asserted asynchronously and
released through a synchronizer in its own domain. core_rst_n must be held
low for at least 16 clk_g2 cycles, because its release waits until clk_g2
drives core_clk, and ring_rst_n needs no minimum width. The table below
gives what each does when asserted alone.

.. list-table::
   :header-rows: 1
   :widths: 14 12 54 20

   * - Reset
     - Domain
     - Effect
     - Not affected
   * - core_rst_n
     - core_clk
     - tx_valid falls at once, asynchronously, and core_clk moves to clk_g2
       through the normal handshake. Every core register, stream and
       credit count, the replay state and the sequence numbers are reset,
       and all 256 tags are held in use. rx_* inputs are ignored, and ring
       requests get an error response.
     - ring node, capture path
   * - ring_rst_n
     - ring_clk
     - ring_out_frame falls at the first ring_clk edge and a partly
       received frame is discarded. A request already passed to the core
       completes there, but its response is not sent.
     - core, registers, traffic, rate
   * - (none)
     - cap_clk
     - The capture path has no reset.
     -

With a reset rising at least 100 ps before a rising edge of its clock,
inputs present at the fourth rising edge after it (rx_* for core_rst_n, a
frame word for ring_rst_n) are taken. No TLP is sent after core reset
until CONTROL.link_ready is set over the ring. core_rst_n reaches tx_valid
through a gate, and that path is bounded at 625 ps together with the
output budget of tx_valid, which leaves 175 ps inside the block in gen2
(record R04). Its worst slack is +27.6 ps at SS in gen2.

test_mode and scan_en must be low in functional operation. While
test_mode is high the reset synchronizers are bypassed, so the two reset
ports drive the resets of the scanned logic directly.

4 Port timing
=============

Each budget is the share of the clock period taken outside the block, with
a minimum delay of 0. The link ports count from tx_clk at the block's pin.
The ring and capture ports, and every port in shift, count from the mean
clock arrival at their own port registers inside the block, which the
hand-off SDC turns into offsets for each corner (section 9). The table
below gives the budgets, in ps.

============= ============================= ===== ====================== ======= ======
Interface     Ports                         Mode  Clock                  Outside Inside
============= ============================= ===== ====================== ======= ======
link, out     tx_* outputs, tx_beat         gen3  tx_clk at the pin      45%     343.75
              included, tx_clk not
link, out     tx_* outputs                  gen2  tx_clk at the pin      45%     550
link, in      tx_ready, rx_*                gen3  tx_clk at the pin      50%     312.5
link, in      tx_ready, rx_*                gen2  tx_clk at the pin      50%     500
ring          ring_in_*, ring_out_*         gen3, ring_clk, mean arrival 40%     2,400
                                            gen2
capture       cap_in_data, cap_out_data     gen3, cap_clk, mean arrival  40%     750
                                            gen2
shift, core   tx_*, tx_ready, rx_*,         shift core_clk, mean arrival 40%     6,000
              scan_in, scan_en, scan_out,
              core_rst_n
shift, side   ring_*, cap_in_data,          shift scan_clk, mean arrival 40%     6,000
              cap_out_data, ring_rst_n
============= ============================= ===== ====================== ======= ======

In gen3 and gen2, scan_in, scan_out, core_rst_n and ring_rst_n are bounded
at 625 ps from or to the port, without clock latency and without a hold
check, and test_mode and scan_en are held at 0 by case analysis. In shift,
core_clk is scan_clk behind the core clock mux and tx_clk runs at 10 ns.
Every input is driven by BUFx4_ASAP7_75t_R and every output is loaded with
5 fF. Cells and nets carry derates of 5%, the SRAMs 10%.

A link output meets hold when it changes no earlier than tx_clk at the pin,
and an input when its path is longer than the lead of tx_clk over its
register clock. The thinnest port paths are the rx_cplh_limit[2] input
into the credit gate (+13.3 ps setup, gen3 at SS) and the capture input
cap_in_data[161] in shift (+13.7 ps hold at FF). Inside the block the worst
setup path runs from a stream engine's beat count into the arbiter
(+8.7 ps, gen3 at SS).

5 Pins
======

Pins of one interface stay together on their edge, and each bus runs in
ascending bit order from the lower or western end. The table below gives
the groups in order along each edge, with the pin centres in um from the
lower end (west and east) or the western end (north and south), read from
the committed abstract.

====== ===== ============================================= ===== ================== =====
Edge   Layer Group, in order                               Pins  Span (um)          Pitch
====== ===== ============================================= ===== ================== =====
west   M4    tx_valid, tx_clk, tx_data, tx_dw_valid,       181   13.500 to 65.340   0.288
             tx_sop, tx_eop, tx_beat, tx_seq, tx_lcrc
west   M4    tx_ready, rx_ph_limit, rx_nph_limit,          97    72.588 to 114.060  0.432
             rx_cplh_limit, rx_pd_limit, rx_npd_limit,
             rx_cpld_limit, rx_ack_valid, rx_ack_nak,
             rx_ack_seq, rx_tag_valid, rx_tag0, rx_tag1,
             rx_trigger
west   M4    cap_clk                                       1     121.308
west   M4    cap_in_data                                   272   129.228 to 194.268 0.240
east   M4    cap_out_data                                  272   129.228 to 194.268 0.240
north  M5    ring_in_data, ring_in_frame, ring_clk,        36    197.820 to 259.980 1.776
             ring_rst_n, ring_out_frame, ring_out_data
south  M5    core_rst_n, scan_in, scan_en, test_mode       19    14.604 to 63.852   2.736
south  M5    clk_g2, clk_g3, scan_clk                      3     190.524 to 192.444 0.960
south  M5    scan_out                                      16    263.292 to 312.252 3.264
====== ===== ============================================= ===== ================== =====

The edges hold 551 pins (west), 272 (east), 36 (north) and 38 (south).
Each group takes a fixed share of its edge, so its span scales with the
die. The clock pins sit below the core clock mux, at the centroid of the
free core area, so they move with the macro plan. core_rst_n and tx_valid
stand at the south-west corner because the reset takes tx_valid down
within the gen2 output budget, and tx_ready stands next to the transmit
registers that it enables.

6 Capture bus
=============

cap_in_data[271:0] enters on the west edge and leaves as
cap_out_data[271:0] on the east edge, at the same height, exactly two
cap_clk cycles later. The path has no reset, no logic and no other
function. The first cap_clk stage lies in the west strip (the 12.96 um of
core next to the west edge) and the second in the east strip (the 8.64 um
next to the east edge). Between them the 272 wires cross the die on M6 and
M7 over the replay wall, with repeaters only. Each end has 750 ps inside
the block, counted from the mean cap_clk arrival at its own stage, and
cap_clk passes only a test multiplexer before its tree. The project's
capture path check (272 bits, two cap_clk stages each, buffers and
inverters only) passed. In shift both stages run on scan_clk and lie on
the chain of the cap_clk domain.

7 Power
=======

7.1 Grid
--------

The grid runs from the M1 rails to straps on M7, over the SRAMs too, and
is fed from above on the M7 straps. Each rail has one strap per pitch, and
the VDD and VSS straps of a pitch stand the given spacing apart. The table
below gives the layers of the grid, in um.

=========== ================================== ======= ======= ======
Layer       Use                                Width   Spacing Pitch
=========== ================================== ======= ======= ======
M1          rails along the cell rows          0.018           0.54
M2          rails over the M1 rails            0.018           0.54
M5          vertical straps                    0.120   0.072   5.4
M6          horizontal straps                  0.288   0.096   10.8
M7          vertical straps, the supply pins   0.544   0.128   10.8
M5 (SRAMs)  straps over each SRAM to its M4    0.120   0.072   2.7
            supply bars
=========== ================================== ======= ======= ======

One more M6 pair stands 1.2 um inside the core's north edge (VSS at
y = 204.00 um, VDD at 204.38 um), so the top rows reach M6 there too
(record R21). Vias join M1 to M2, M2 to M5, M5 to M6 and M6 to M7. M6 is the only
horizontal routing layer over the SRAMs, so its straps take the pitch of
M7, not that of M5 (record R12). In the committed
abstract the VDD straps stand at x = 4.56 + 10.8 k um (k from 0 to 29),
each VSS strap 0.672 um west of its VDD strap, and both run from y = 2.151
to 205.209 um.

7.2 Current
-----------

The sign-off power of the sustained workload (gen3, TT) is 170.2 mW. On
the release 2.0 layout it was 168.0 mW, of which the SRAMs took 148.3 mW:
the specification's 142 mW, 2.4 mW at their gated clock pins and 3.9 mW of
Liberty leakage (records R26 and R27), and 270.3 mW before the SRAM clocks
were gated. The SRAMs' share rests on
their typical-only views and the specification's macro power, so it is an
estimate. The kit's typical supply is 0.7 V, the nominal voltage of its TT
libraries, and the IR figures use the same supply. Each rail therefore
carries 170.2 mW / 0.7 V = 243.1 mA at the workload, into the block on VDD
and back on VSS, of which 211.9 mA is the SRAMs' share. Traffic that
accesses the SRAMs more often than the workload draws more, up to about
4.3 mW more for each SRAM clocked in every cycle at 1.6 GHz.

7.3 IR drop and feed points
---------------------------

Static IR drop must stay under 3% of the supply on each rail, and the
block is one level, so the whole 3% belongs to its grid. The sign-off
feeds each rail along the full length of every M7 strap. A chip grid on M8
meets the straps only where its own straps cross them, so each rail was
also fed at points on the M7 straps, on every strap or on every second one
(21.6 um apart in x), in rows at a pitch P along the strap, with the VSS
rows half a pitch from the VDD rows. The table below gives the drop of
each pattern at the workload's power, on release 1.3 (270.3 mW, record
R23), on release 2.0 (168.0 mW, record R27), on release 3.0 (168.7 mW,
record R33) and on release 3.1 (170.2 mW, record R34). The patterns of
every strap were not run again after release 1.3.

====================================== =========== =========== =========== =========== ========
Feed points                            Release 1.3 Release 2.0 Release 3.0 Release 3.1 Points
                                       VDD / VSS   VDD / VSS   VDD / VSS   VDD / VSS   a rail
====================================== =========== =========== =========== =========== ========
every strap, full length (sign-off)    1.72/1.24%  1.11/1.12%  1.03/1.30%  1.11/1.63%  30 pins
every second strap, rows 21.6 um       3.23/2.71%  1.93/1.93%  1.91/2.17%  1.98/2.52%  135
every second strap, rows 10.8 um       2.91/2.01%  1.77/1.59%  1.72/1.81%  1.81/2.14%  285
every strap, rows 21.6 um              2.18/2.02%  --          --          --          270
every strap, rows 10.8 um              2.00/1.43%  --          --          --          570
====================================== =========== =========== =========== =========== ========

On release 3.0 both fed patterns peak near (82.7, 82.2 um), on VDD at a
cell of the logic and on VSS at a clock buffer of the core tree, where
release 2.0 peaked on VDD at a clock buffer in the replay wall's first
channel (38.9, 72.6 um). The drop fell with the current, from 386.1 mA a
rail on release 1.3 to 240.0 mA on release 2.0 and 240.9 mA on release
3.0. Release 3.1 draws 243.1 mA. Both of its patterns peak near
(82.6, 88.2 um), on VDD at a cell of the logic and on VSS at a clock
buffer of the core tree. Its drop on VSS rose from 1.30% to 1.63% with
the default feed and from 2.17% to 2.52% with the chip feed.

The block therefore now requires of the chip grid a feed point on every
second M7 strap of each rail (21.6 um apart in x), in rows at most 21.6 um
apart along the strap: 1.98% on VDD and 2.52% on VSS at the workload's
power on release 3.1 (1.91% and 2.17% on release 3.0). This relaxes the
rows of 10.8 um that release 1.3 required, and leaves 0.48% of the supply
for traffic that draws more than the workload.
``signoff/tpg_feed_coarse.toml`` holds this pattern, and
``signoff/tpg_feed.toml`` the older one, for the sign-off's power and ir
groups. The drop in the chip's own M8, M9 and bumps is not in these
figures and adds to them.

8 Scan
======

The block has full scan with 16 chains. Chain k runs from scan_in[k]
through a port buffer to its first flip-flop, and from its last flip-flop
through a port buffer to scan_out[k]. The chains are stitched by location
after the first global placement, and each stays within one functional
clock domain, with the stages of a synchronizer kept together. Each domain
has one chain and the rest go to core_clk, which holds 12 of the 16, so
the other four hold the flip-flops of cap_clk, ring_clk and the core clock
mux. Chains of one domain are cut to about equal length. The table below
gives the chains of the release layout, as the stitching step counts them.
They include the 206 spare flip-flops of section 10, 202 on core_clk and
four on ring_clk. The scan shift simulation shifts through all of them.

==================== ====== ==========================
Domain               Chains Flip-flops in each chain
==================== ====== ==========================
core_clk             12     1,064 or 1,065
cap_clk              1      544
ring_clk             1      355
clk_g2 (mux)         1      11
clk_g3 (mux)         1      5
==================== ====== ==========================

A chain may invert, so test patterns must take the polarity of each chain
from the routed netlist, whose chain walk the scan shift simulation
prints. ``make views`` writes the chains in stitched order as a DEF
SCANCHAINS section (``tpg_top_scan.def``, from that walk), next to the
netlist and the pin order.

In shift, test_mode and scan_en are high. Every tree, the core clock mux
flip-flops included, runs on scan_clk at 10 ns, and scan_en opens the test
enable of every clock gate, the 30 SRAM clock gates too, so the SRAMs are
clocked while the chains shift. The port budgets of shift are given in
section 4. The scan shift simulation of the routed netlist shifted through
all 16 chains with SS and FF delays and no timing violation after the
first shift edge. Capture in scan mode is outside the project's checks.

The project makes no test patterns. Its tools include no pattern
generator, and the open ones at hand do not reach this size: the ATPG of
the Python package fault-dft has been seen not to finish a 2,700-cell
design in four minutes, and ABC's fault test serves far smaller designs.
The hand-off for test is
therefore the scan netlist, the 16 chains with their order, length and
polarity (the SCANCHAINS file and the chain walk), the scan ports and the
shift constraints, from which the chip team generates the patterns. Since
release 3.1 is a new layout, patterns of earlier releases do not apply.

9 Hand-off views
================

``make views`` builds the views in ``build/views/`` from the routed
database of the final stage. Each Liberty view is written in a session with
one corner's libraries loaded, from the mode's constraints without
``set_driving_cell``, which the model would otherwise count into every arc
from the clock ports. The kit has one set of extraction rules, so the SPEF
of SS, TT and FF is the same file three times. The table below gives the
files.

=========================== ================================================= =========
File                        Contents                                          Committed
=========================== ================================================= =========
tpg_top.lef                 abstract                                          yes
tpg_top_<mode>_<corner>.lib Liberty view, modes gen3, gen2 and shift, corners yes
                            SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
                            (0.77 V, 0 C)
tpg_top_<mode>.sdc          stand-alone SDC of one mode                       no
tpg_top.v                   netlist without tap, fill and decap cells         no
tpg_top_<corner>.spef       parasitics of the routed layout                   no
tpg_top_pins.csv            pin order (edge, position, pin, layer, direction, no
                            x and y)
tpg_top.gds                 layout                                            no
tpg_top_scan.def            the 16 scan chains in stitched order, as a DEF    no
                            SCANCHAINS section
=========================== ================================================= =========

``make views-update`` copies the abstract and the nine Liberty views to
``views/``, and the sign-off's rebuilt group proves each committed copy
equal to the rebuilt one (10 of 10 items).

A top holds tpg_top by its abstract and the Liberty view of the mode and
corner under analysis. Before it reads the mode's SDC, it sets the Tcl
variable tpg_corner to SS, TT or FF, and the file stops with an error
otherwise. The SDC sources nothing and names ports and port clocks only.
core_clk becomes clk_g3, clk_g2 or scan_clk, and tx_clk is generated on
its port from that clock. Budgets that count from clock arrivals inside
the block carry an offset table for each corner, which also gives back the
common clock path credit of flat timing and the tree latency behind the
bounded ports. The drivers, loads and derates of the block are included.
Times are in ps and capacitances in fF. The SDC drops the doubled derate
of the SRAMs, so a port path through an SRAM would be timed with 5% only.

``make viewcheck`` compares, for each mode at SS and FF, every data port's
setup and hold slack through the Liberty view and the hand-off SDC, timed
in OpenSTA, with flat timing of the routed netlist and its SPEF. Each
difference must stay within 2% of the period of the clock that times the
port. Clock ports and ports held by case analysis are left out. The table
below gives the worst port of each case on the release layout, and all
six pass.

====== ====== ===== ================ ===== ========== ====== =======
Mode   Corner Ports Worst port       Check Difference Share  Period
                                           (ps)       (%)    (ps)
====== ====== ===== ================ ===== ========== ====== =======
gen3   SS       889 cap_in_data[269] setup      17.50   1.40    1250
gen3   FF       889 rx_cpld_limit[7] hold        5.19   0.83     625
gen2   SS       889 cap_in_data[269] setup      17.50   1.40    1250
gen2   FF       889 rx_cpld_limit[7] hold        6.57   0.66    1000
shift  SS       890 scan_out[14]     setup      24.68   0.25   10000
shift  FF       890 tx_data[46]      setup      15.10   0.15   10000
====== ====== ===== ================ ===== ========== ====== =======

The difference comes mostly from the wire between a port and its first
cell. In flat timing the port's driver sees that wire, and in the view
only the pin's capacitance. On earlier layouts the link-layer inputs
showed up to 1.83% of the period in hold (record R23), so a top should
keep a hold margin of 2% of the period on tx_ready and rx_*.

10 Spare cells and metal-only changes
=====================================

The layout holds 103 clusters of spare cells for functional fixes made in
metal only after the base masks (Lakeshore-TPG Specification, section
5.4). Each cluster has the cells below; their inputs are tied low through
three TIELOx1 cells of the cluster and their outputs are open, but for the
flip-flops and the clock gate.

===== ==================== ===== ==================================================
Kind  Cell                 Each  Connections
===== ==================== ===== ==================================================
nand2 NAND2x1_ASAP7_75t_R  2     inputs tied low, output open
nor2  NOR2x1_ASAP7_75t_R   2     inputs tied low, output open
inv   INVx2_ASAP7_75t_R    2     input tied low, output open
buf   BUFx4_ASAP7_75t_R    1     input tied low, output open
dly   HB1xp67_ASAP7_75t_R  1     input tied low, output open
aoi22 AOI22x1_ASAP7_75t_R  1     inputs tied low, output open
oai22 OAI22x1_ASAP7_75t_R  1     inputs tied low, output open
xor2  XOR2x2_ASAP7_75t_R   1     inputs tied low, output open
mux   AO22x1_ASAP7_75t_R   1     inputs tied low, output open (a 2-to-1 mux with
                                 an inverter)
tiehi TIEHIx1_ASAP7_75t_R  1     output open
dff   SDFHx1_ASAP7_75t_R   2     D tied low, CLK on core_clk (ring_clk in the ring
                                 node), SE on scan_en, SI and QN in a scan chain
icg   ICGx2_ASAP7_75t_SL   1     ENA tied low, CLK as dff, SE on scan_en, GCLK open
===== ==================== ===== ==================================================

The release layout has 1,648 spares and 309 tie cells: 47 clusters on a
27 um grid over the standard-cell area, two in each of the ring node,
credit gate, arbiter, tag manager and replay control, and 46 more added
for reach, most of them in the channels between macros, so that every
logic cell lies within 30 um of a spare of every kind (28.3 um at worst).
``doc/tpg_spares.txt`` lists each cluster with its position and kinds; the
routed picture of the README marks them. The spare flip-flops count in the scan chains of
section 8 and in the clock figures of section 2.4.

A metal-only change reconnects spare pins, removes the wires of the nets
whose pins changed and routes them again on M2 to M7; no cell is added,
moved, resized or removed. Its views and sign-off are then made anew, as
section 5.4 of the specification lists.

10.1 Changes
------------

Change E1, the replay-number rollover in STATUS bit 7 (Lakeshore-TPG
Interface, sections 5.2 and 7.2), was made in metal only on 28 spares of
the release 1.2 layout for release 1.3 (record R24). Release 2.0 carries
it in the RTL, laid out with the rest, so no spare is in use in the
released layouts. A later metal-only change starts from the routed
database of the released layout, which the flow rebuilds exactly, and
names the masks that it changes by ``make masks``, a flattened
layer-by-layer comparison of two GDS. A trial change on the release 3.1
layouts, never released, took a spare NAND2 and a spare flip-flop into
use and routed 6 nets again on each level: it changed routing layers
only (M2 to M3 on tpg, M2 to M4 on tpg_tall) and passed the sign-off's
frozen, routing, DRC, LVS and slack groups at the released slacks; the
DRC deck's sampled windows missed the trial's cells, and the router's
checker saw every changed wire (record R35).

11 Estimates and open items
===========================

The SRAM macros have typical-only views, so every figure that involves
them is an estimate. That covers the slack of paths into and out of the
SRAMs (derated by 10% for this reason), the clock figures of section 2.4,
the SRAM power of 148.3 mW with 211.9 mA of the current and every IR drop
of section 7.3, the power of their gated clock pins, and the SRAM delays in
the netlist simulations.

The items below are open.

* The chip-grid feed of section 7.3 is not a locked check. Only static
  drop was analysed.
* Setup and hold are met but thin (section 4).
* No test patterns are made for release 3.1, and capture in scan mode is
  outside the project's checks (section 8).
* The detailed route follows guides of a global route with no gcell edge
  over the adjusted capacity. The layout tool's own global route, which
  times the repairs of that stage, reports 66 such edges on tpg and 9 on
  tpg_tall, and 50 and 3 after the repairs (record R34), so an ECO that
  relies on that router's global route sees them again.
* The power of section 7.2 is that of a posted-write workload that keeps
  the pipeline busy in about 27% of its cycles. Traffic with reads or
  back-to-back beats clocks the SRAMs more often and draws more.
* The TT Liberty views and TT offsets are not compared with flat timing,
  the abstract has not been routed to in a top, and the pin order is not
  compared with the floorplan script.
* The 10 ns pause of a rate switch is reported, not checked. Stalls of
  tx_ready during a switch are not exercised, and metastability is not
  modelled.

12 Derivative tpg_tall
======================

tpg_tall is the same block, with the same ports, function, constraints and
views, laid out in a tall outline for a slot whose long side faces the
link layer (Lakeshore-TPG Specification, section 11). Sections 1 to 11
hold for it except where this section differs. Its figures were measured
on the layout of release 3.1, laid out from synthesis of commit 06264ad in
a clean checkout (record R34). Its views, committed in 666151f, are in
``views/tall/``.

12.1 Outline
------------

The table below gives the outline.

=================== =========================================================
Item                tpg_tall
=================== =========================================================
die                 220.32 x 306.72 um (67,577 um2), 1:1.392
core                2.16 to 218.16 um in x, 2.16 to 304.56 um in y
                    (216.0 x 302.4 um), 1:1.400
routing             M2 to M7 for signals, grid up to M7, pins on M4
                    (west and east) and M5 (north and south)
=================== =========================================================

12.2 Pins
---------

Every group keeps its edge and its order of section 5, spread over the
longer west edge. The table below gives the groups, with the pin centres
in um from the lower end (west and east) or the western end (north and
south), read from the committed abstract.

====== ===== ============================================= ===== ================== =====
Edge   Layer Group, in order                               Pins  Span (um)          Pitch
====== ===== ============================================= ===== ================== =====
west   M4    tx_valid, tx_clk, tx_data, tx_dw_valid,       181   19.404 to 97.164   0.432
             tx_sop, tx_eop, tx_beat, tx_seq, tx_lcrc
west   M4    tx_ready, rx_ph_limit, rx_nph_limit,          97    105.756 to 170.268 0.672
             rx_cplh_limit, rx_pd_limit, rx_npd_limit,
             rx_cpld_limit, rx_ack_valid, rx_ack_nak,
             rx_ack_seq, rx_tag_valid, rx_tag0, rx_tag1,
             rx_trigger
west   M4    cap_clk                                       1     216.252
west   M4    cap_in_data                                   272   226.668 to 291.708 0.240
east   M4    cap_out_data                                  272   226.668 to 291.708 0.240
north  M5    ring_in_data, ring_in_frame, ring_clk,        36    189.852 to 213.372 0.672
             ring_rst_n, ring_out_frame, ring_out_data
south  M5    core_rst_n, scan_in, scan_en, test_mode       19    10.044 to 42.876   1.824
south  M5    clk_g2, clk_g3, scan_clk                      3     108.108 to 110.028 0.960
south  M5    scan_out                                      16    177.660 to 210.060 2.160
====== ===== ============================================= ===== ================== =====

The capture bus enters and leaves level with the pattern-store band and
crosses over its macros. The ring pins stand over the logic east of that
band.

12.3 Clock pins
---------------

clk_g3, clk_g2 and scan_clk stand on the south edge at x = 108.108 to
110.028 um, in the channel between the replay wall and the
outstanding-request table, below the core clock mux. The mux stands 50 um
south of the centroid of its sinks, at (109.1, 106.1) um, beside the ring
clock's test multiplexer, so that scan_clk reaches both at once in shift.
The tree figures of section 2.4 are, for tpg_tall, those of the table
below (own clock check, extracted parasitics).

=============================================== ============= =============
Figure                                          SS            FF
=============================================== ============= =============
core_clk insertion from clk_g3 / clk_g2         342.9 / 343.7 233.6 / 233.4
core_clk skew over 12,798 sinks                 31.0          25.9
macro clock lead                                17.2          10.4
cap_clk insertion / skew                        232.4 / 17.4  161.3 / 14.8
=============================================== ============= =============

12.4 Power and feed
-------------------

The grid is that of section 7.1 on the tall core. In the committed
abstract the VDD straps stand at x = 4.56 + 10.8 k um (k from 0 to 19),
each VSS strap 0.672 um west of its VDD strap, and both run from
y = 2.151 to 304.569 um. The extra M6 pair stands 1.2 um inside the
core's north edge.

The sign-off power of the workload (TT) is 167.9 mW at Gen3 and
164.5 mW at Gen2 with core_clk held on clk_g2. Each rail therefore carries
167.88 mW / 0.7 V = 239.8 mA at the workload. With the default feed over
every M7 strap the static drop is 1.02% on VDD and 1.06% on VSS. Fed as
section 7.3 requires of tpg, at every second M7 strap of each rail
(21.6 um apart in x) in rows 21.6 um apart along the strap (140 points a
rail, ``signoff/tpg_tall_feed.toml``), the release 3.1 layout gives 2.04%
on VDD and 2.15% on VSS (record R34; 2.44% and 2.54% on release 3.0),
which leaves 0.85% of the supply for traffic that draws more than the
workload. tpg_tall requires the same pattern of the chip grid. The drop in the
chip's own M8, M9 and bumps adds to these figures.

12.5 Spare cells
----------------

The clusters of section 10 stand on tpg_tall's own grid and channels, and
their planning also counts the free rows, because the repairs after
placement put buffers into rows that were empty when the clusters were
planned. The layout has 98 clusters (58 on the grid, 10 in the units, 30
added for reach) with 1,568 spares and 294 tie cells, 1.79% of its 87,781
logic cells, and every logic cell lies within 30 um of a spare of every
kind (28.9 um at worst). ``doc/tpg_tall_spares.txt`` lists them, and no
spare is in use.

