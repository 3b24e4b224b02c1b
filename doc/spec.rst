.. =========================================================================
.. spec.rst   Lakeshore-TPG block specification
.. =========================================================================

==============================
Lakeshore-TPG Specification
==============================

Lakeshore-TPG is the transmit traffic generator and TLP builder of a PCIe
Gen3 x16 exerciser. Scripts loaded over the register ring start up to 20
stream engines. An arbiter grants one TLP at a time, and the TLP is
assembled, protected by ECRC and LCRC, checked against flow-control
credits, sent to the link layer one 128-bit beat per core_clk cycle and
kept in a replay buffer until it is acknowledged.

The block is built flat in ASAP7 at 1.6 GHz and signed off as the single
level tpg, with the top module tpg_top. Its synthesized netlist has 70,726
cells and 30 SRAM macros (section 1.1). Ports, formats, registers and the outcome of requests that
meet are given in the Lakeshore-TPG Interface.

1 Function and units
====================

The RTL is divided into the units below. The stream count is the parameter
NUM_STREAMS of tpg_top and tpg_frontend (4 to 20 accepted, 16 built).

================== ==================== ============ ================================================
Unit               Instance             Module       Function
================== ==================== ============ ================================================
clocks and resets  u_clkrst             tpg_clkrst   core clock mux, test clock multiplexers, reset
                                                     synchronizers
ring node          u_ring               tpg_ring     framed 16-bit ring, register file, store load
                                                     and read-back, ring-to-core crossing
capture path       u_capture            tpg_capture  two cap_clk stages of the 272-bit capture bus
front end          u_front              tpg_frontend stages 1 to 6
script engine      u_front/u_script     tpg_script   descriptor fetch and decode, dispatch to
                                                     streams, loops and waits, script store
stream engine      u_front/u_stream<k>  tpg_stream   address, length and loop counters, header
                                                     fields, LFSR and counting payload
arbiter            u_front/u_arb        tpg_arb      eligibility and round-robin grant, triggered
                                                     streams first
crossbar           u_front/u_xbar       tpg_xbar     header build, tag insertion, payload merge and
                                                     DW alignment, pattern store
tag manager        u_front/u_tags       tpg_tags     free-list bitmap, two returns a cycle,
                                                     outstanding-request table, completion timeout
back end           u_back               tpg_backend  stages 7 to 9 and replay
ECRC               u_back/u_ecrc        tpg_ecrc     parallel CRC-32 with DW-granular ends, digest
LCRC               u_back/u_lcrc        tpg_lcrc     parallel CRC-32 over sequence number and TLP
credit gate        u_back/u_credit      tpg_credit   credit check and consumption, sequence number,
                                                     replay address
replay buffer      u_back/u_replay      tpg_replay   data store and index, Ack purge, replay on Nak
                                                     or timeout, replay timer
transmit port      u_back/u_txport      tpg_txport   output register, skid buffer, Gen1 beat enable
================== ==================== ============ ================================================

Every SRAM, clock gate, clock multiplexer, clock OR and synchronizer sits
behind its own wrapper (tpg_sram_256x128, tpg_sram_256x64, tpg_sram_256x32,
tpg_clock_gate, tpg_clock_mux2, tpg_clock_or, tpg_sync, tpg_reset_sync).

1.1 Size
--------

The plan estimated about 80,000 cells at 16 streams. The table below gives
the synthesized size at 16 streams with clock gating (record R34). The
flow's netlist is flat, and its cells lose their unit once synthesis
optimizes across the borders, so each unit is measured in a synthesis of
the same RTL, script and constraints that keeps the units apart (``make
unit-cells``). Cells count without the SRAM macros, and a unit's wrappers
count in it.

========================= ============ ====== ========== ======= =========
Unit                      Module       Places Cells each SRAMs   Cells all
========================= ============ ====== ========== ======= =========
clocks and resets         tpg_clkrst        1         67                67
ring node                 tpg_ring          1      2,754             2,754
capture path              tpg_capture       1      1,088             1,088
front end, between units  tpg_frontend      1         81                81
script engine             tpg_script        1      2,300       4     2,300
stream engine             tpg_stream       16      1,841            29,456
arbiter                   tpg_arb           1      4,276             4,276
crossbar                  tpg_xbar          1      8,894       8     8,894
tag manager               tpg_tags          1      9,835       1     9,835
back end, between units   tpg_backend       1      2,110             2,110
ECRC                      tpg_ecrc          1      2,829             2,829
LCRC                      tpg_lcrc          1      3,417             3,417
credit gate               tpg_credit        1      1,502             1,502
replay buffer             tpg_replay        1      3,767      17     3,767
transmit port             tpg_txport        1      1,114             1,114
top, between units        tpg_top           1         18                18
all units                                                     30    73,508
flat netlist              tpg_top                                   70,726
========================= ============ ====== ========== ======= =========

The flat netlist that the flow lays out has 70,726 cells and 30 SRAMs,
3.8% fewer than the units apart. It lies 12% below the estimate of about
80,000, because the clock gating of section 4.5 took the hold multiplexers
out of the gated groups (record R16). The tag manager's 256-bit map of the
tags taken in the running epoch and its pointer search (section 3.2) take
about 3,300 of its cells. The layout adds the repair and hold buffers, the
clock trees, the taps and the spare cells of section 5.4 (record R31).

The limits of the sign-off give the block's size as 160,000 cells. That
figure is a ceiling, not the estimate: it is twice the estimate of about
80,000, because synthesis settings alone can move the count by half. The
sign-off's bar is 1.5 times it, 240,000 logic cells. The design lies well
inside both, so nothing is missed.

2 Transmit pipeline
===================

2.1 Stages
----------

The pipeline moves one beat per core_clk cycle and leaves no bubble between
TLPs. The table below gives what each stage registers at its end.

===== ======================================================================= ====================
Stage Registered at the end of the stage                                      Unit
===== ======================================================================= ====================
1     rx_trigger at the port                                                  tpg_script
2     trigger mapped to its armed stream, request raised                      tpg_stream
3     grant                                                                   tpg_arb
4     granted stream's header fields and payload beat selected, pattern-store tpg_xbar
      address issued to the macro
5     pattern-store beat, in the wrapper next to its macro                    tpg_xbar
6     header built with its tag, payload merged and aligned to DW lanes,      tpg_xbar
      digest lane reserved
7     ECRC lane terms, the TLP's part of the LCRC, exact credit and           tpg_ecrc, tpg_lcrc
      replay-space needs
8     credit check and consumption, sequence number, replay address, ECRC     tpg_credit, tpg_ecrc
      completed
9     digest in its lane, LCRC completed with the sequence and digest terms,  tpg_lcrc, tpg_txport
      output register driving tx_*
===== ======================================================================= ====================

A 256-byte memory write with a 3-DW or 4-DW header and no digest is 17 beats
and takes exactly 17 cycles while tx_ready is high. A TLP with TD set counts
its digest DW from stage 6 on, in its beats, tx_dw_valid and replay length,
so a 4-DW 256-byte write with a digest is 18 beats. Data credits count the
payload only, never the digest. The LCRC is linear, so the TLP's own part is
computed at stage 7, and the terms of the 12-bit sequence number and of the
digest DW are folded in at stage 9.

With no other traffic, a trigger sampled at the end of stage 1 puts the
first beat of a header-only TLP on tx_* at the end of stage 9. That is nine
cycles as the Lakeshore-TPG Interface counts them (section 5.4), against
the limit of 10, with the beat driven eight cycles after the edge that
samples the trigger.

2.2 Credit gate
---------------

The credit gate closes a single-cycle loop at stage 8. In one cycle it
checks the TLP's needs, computed at stage 7, against the six credit counts
(PH, NPH, CPLH, PD, NPD, CPLD), consumes them, and assigns the next sequence
number, a replay-index entry and the replay-data beats, so TLPs can pass the
gate back to back. The credit rule is given in the Lakeshore-TPG Interface,
section 5.1.

The arbiter grants only TLPs that fit (section 2.3), but the gate makes the
exact check all the same. If the check fails, the gate holds the pipeline
until the TLP fits, so an error in the eligibility terms costs throughput
rather than data.

2.3 Eligibility
---------------

The arbiter grants only a stream whose next TLP fits every resource, so a
stream that waits for credits, tags or replay space never blocks the others.
The front end keeps reservations for this. At each grant it adds the TLP's
needs (one header credit, its data credits, one index entry, its beats and,
for a non-posted TLP, one tag), and it removes them when the TLP passes the
gate. The registered free counts from the back end less the reservations
are then exact for every TLP in stages 4 to 7.

A grant enters the registered reservations two cycles later, and an exact
recount over 16 streams in the cycle after a grant does not fit the period
(about 1.1 ns at SS in a trial synthesis). Each stream therefore holds two
registered eligibility bits, as the table below gives. A stream is eligible
when every term is true.

================ ============================================================================
Term             Rule
================ ============================================================================
first bit        The stream's next TLP against the free counts less the reservations of
                 every grant made at least two cycles earlier: credits of its class, free
                 tags for a non-posted TLP, index entries and data beats.
second bit       The same check with margins of two. Index entries and beats take the
                 margin whenever a grant was made in either of the last two cycles, and
                 the header credits, data credits and tags of a class only when one of
                 those grants was of that class.
link ready       CONTROL.link_ready low blocks every grant.
trigger          An armed stream is eligible only after its trigger has released it.
================ ============================================================================

The margin of two is exact, not a guess. The crossbar takes a new grant
only in the cycle in which stage 4 becomes free, so grants in two
consecutive cycles are possible only for one-beat TLPs, and each such TLP
needs at most one header credit, one data credit, one index entry, one beat
and one tag. A TLP with the larger of its 3-DW and 4-DW beat counts is
reserved, so a stream that crosses the 4 GB boundary never reserves too
little. The separate replay-space term of the plan, which after any grant
also takes off the largest need of any class, is covered by the same margin.
A grant of one class uses no header credit, data credit or tag of another,
so a stream never waits on a count that the recent grants cannot have used.
The first and second bits are therefore kept apart for the shared counts
and for the class counts, and each half is chosen on its own.

Among eligible streams, those released by a trigger are granted first and
the others in round-robin order. Each stream computes its fields one TLP
ahead, so a stream granted in one cycle can be granted again in the next.

2.4 Transmit port
-----------------

A beat is transferred when tx_valid, tx_ready and tx_beat are high at a
rising edge of tx_clk (Lakeshore-TPG Interface, section 3.1). tx_ready acts
directly on the output register and the skid buffer, so no beat is lost
when it falls for a single cycle. A registered copy of it stalls stages 4 to
6, and the skid buffer takes the beats that are in flight meanwhile. At Gen1
the port advances only in cycles with tx_beat high. tx_valid is gated by the
asynchronously asserted core reset.

3 Memories
==========

3.1 Macros
----------

The block contains 30 single-port SRAM macros of the ASAP7 platform, used as
the table below gives.

========================= ====== ================ ==================================== ===========================
Store                     Macros Cell             Organization                         Instances
========================= ====== ================ ==================================== ===========================
script store (16 KB)      4      fakeram_256x128  1,024 descriptors of 128 bits        u_front/u_script/u_store<k>
pattern store (32 KB)     8      fakeram_256x128  2,048 beats of 128 bits, one bank    u_front/u_xbar/u_pattern<k>
                                                  read per cycle
outstanding-request table 1      fakeram_256x64   one 64-bit entry for each of 256     u_front/u_tags/u_table
                                                  tags
replay data (32 KB)       16     fakeram_256x64   8 banks of two macros, 2,048 beats   u_back/u_replay/u_data<k>
                                                  of 128 bits
replay index              1      fakeram7_256x32  512 entries of 16 bits, two to a     u_back/u_replay/u_index
                                                  word
========================= ====== ================ ==================================== ===========================

The macro views are typical-only, so every figure that rests on their
timing or power is an estimate, and the macro instances carry a timing
derate of 10%.

Each wrapper registers the macro's read data in its own output register
next to the macro, so a read has a latency of two cycles. An address taken
at edge t gives data in the wrapper register after edge t+1. The wrapper
captures only in the cycle after a read, because the macro model drives X on
its outputs while ce_in is low. ce_in is held low whenever the macro is
idle, and the wrapper's clock gate passes the macro an edge only when ce_in
is high (section 10.2). The macros have no write mask.

3.2 Port sharing
----------------

Every macro has one port, shared as the table below gives.

========================= ======================== ===================== ==========================================
Store                     Main use                 Other use             Rule
========================= ======================== ===================== ==========================================
script store              script engine reads      ring reads and writes The ring access takes a cycle without an
                                                                         engine read. After waiting 32 cycles it
                                                                         takes the port, and the script engine
                                                                         stalls for one cycle.
pattern store             stage 4 reads            ring reads and writes As for the script store, with stage 4
                                                                         stalling for one cycle.
outstanding-request table writes at tag allocation ring reads, timeout   A read takes a cycle without an
                                                   scan                  allocation. A read that has waited 16
                                                                         cycles takes the port, and allocation
                                                                         pauses for one cycle. The ring read
                                                                         goes first.
replay data               writes of new TLPs       replay reads          Never in one cycle, because a replay
                                                                         stops new TLPs.
replay index              writes, two entries at   Ack purge and replay  The port is free at least every second
                          a time                   reads                 cycle.
========================= ======================== ===================== ==========================================

A ring store access takes at least 12 ring_clk cycles of request and
response words, which is 76 core_clk cycles at Gen3, so ring loads cost at
most one beat in 76. The sustained throughput is measured without them.

Returned tags clear their bitmap bits directly, two a cycle, with no table
read. The completion timeout scan reads only the entries of tags in use
that were taken before the running epoch. An epoch lasts CPL_TIMEOUT + 1
units of 256 cycles, so a tag taken in the running epoch cannot have
expired yet. The scan steps to the next such tag after each read, and
costs allocation at most one cycle in 17, only while such tags exist. With
C of them, each is read at least once in 17 x C cycles. While tags are
taken in every cycle and returned soon, C is the number of lost or slow
completions, so a lost one is found soon after it expires (Lakeshore-TPG
Interface, section 5.3). After a core reset every tag is held in use until it is returned, the
completion timeout has run once or the ring releases it (Lakeshore-TPG
Interface, section 5.3), because completions of reads sent before the reset
can still arrive.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The clocks are those of the sign-off limits and are asynchronous to each
other. The table below gives them, with periods in ns.

========= ============================================ ======= =================
Clock     Source                                       Period  Modes
========= ============================================ ======= =================
clk_g3    port, PHY Gen3 PLL                           0.625   gen3, gen2, shift
clk_g2    port, PHY Gen2 PLL                           1.000   gen3, gen2, shift
core_clk  core clock mux output from clk_g3            0.625   gen3
core_clk  core clock mux output from clk_g2 (Gen2,     1.000   gen2
          Gen1)
core_clk  core clock mux output from scan_clk          10.000  shift
cap_clk   port, analyzer                               1.250   gen3, gen2
ring_clk  port, register ring                          4.000   gen3, gen2
scan_clk  port                                         10.000  shift
========= ============================================ ======= =================

In shift, the core_clk root carries scan_clk through the test multiplexer,
and the flip-flops of the core clock mux are clocked from clk_g3 and clk_g2
through their own test multiplexers.

4.2 Core clock mux
------------------

The core clock mux contains the parts below.

* One clock gate for each source, enabled by a two-stage synchronizer in
  that source's domain, with break-before-make feedback so that a branch
  opens only after the other has closed.
* An OR of the two gated clocks.
* A test multiplexer that selects scan_clk while test_mode is high.

The clock path passes only the gate, the OR and the test multiplexer. No
flip-flop of the mux is reset asynchronously. A new rate is requested by
CONTROL.gen3, a core register written over the ring, so a ring reset alone
never changes the rate. core_rst_n reaches each source domain through a
plain two-stage synchronizer and acts there as a request for clk_g2, so a
core reset in mid-traffic moves the clock through the normal handshake and
never cuts a pulse. One clock tree below the mux serves both sources.

Because the mux flip-flops have no asynchronous reset, the source clocks
must follow two rules.

* clk_g2 runs whenever core_rst_n is asserted and when it is released.
* clk_g3 runs during core reset until the Gen3 branch has closed, and may
  stop only while clk_g2 is selected.

Otherwise a Gen3 enable that powers up at 1 with clk_g3 stopped never
closes, the Gen2 branch never opens and core_clk never starts. The rules
are stated to the user in the Lakeshore-TPG Interface, section 2.

Core reset ends with clk_g2 selected, Gen1 on and CONTROL.link_ready low.
Gen1 is core_clk from clk_g2 with the transmit port advancing in every
second cycle. It is timed as gen2, with no multicycle path.

tx_clk is core_clk forwarded to the link layer. It is driven from a leaf of
the core_clk tree in the west strip, balanced with the transmit port
registers, so it leaves the block with their clock. tx_beat is a register
output of the transmit port in the same strip, so the link layer receives
both the clock and the Gen1 beat phase at the boundary. cap_clk and ring_clk
each pass a test multiplexer.

4.3 Resets
----------

Both resets are asynchronous and active low at the port. They are asserted
asynchronously and released through a synchronizer in their own domain, as
the table below gives.

=========== =========== =============================================== ============================
Reset       Domain      Release                                         Not affected
=========== =========== =============================================== ============================
core_rst_n  core_clk    reset synchronizer, registered again in every   ring node, capture path
                        unit, plus a clk_g2 request in each source
                        domain of the mux
ring_rst_n  ring_clk    reset synchronizer in the ring node             core, capture path
(none)      cap_clk     the capture path has no reset                   
=========== =========== =============================================== ============================

Logic other than the synchronizers uses synchronous, active-high resets,
because ASAP7 has no scan flip-flop with an asynchronous reset. The second
register in each unit keeps the reset tree inside one cycle. What a reset of
one domain alone does at the ports is given in the Lakeshore-TPG Interface,
section 2.

4.4 Modes
---------

The modes below are those of the sign-off limits. Each has its own SDC.

====== ===================== ============================================= ===============================
Mode   SDC                   Held by case analysis                         Timed clocks
====== ===================== ============================================= ===============================
gen3   constraints/gen3.sdc  test_mode 0, scan_en 0, clk_g2 branch off     core_clk at 0.625, clk_g3,
                                                                           clk_g2, cap_clk, ring_clk
gen2   constraints/gen2.sdc  test_mode 0, scan_en 0, clk_g3 branch off     core_clk at 1.000, clk_g3,
                                                                           clk_g2, cap_clk, ring_clk
shift  constraints/shift.sdc test_mode 1, scan_en free, so that shift and  scan_clk, core_clk root,
                             capture are both timed                        clk_g3, clk_g2
====== ===================== ============================================= ===============================

The design has full scan with 16 chains, each within one functional clock
domain, and clock gating through tpg_clock_gate.

4.5 Clock gating
----------------

Registers that keep their value between uses are clocked through one clock
gate for each group that shares a load enable. The gate is tpg_clock_gate,
the kit's latch-based integrated clock gate ICGx2_ASAP7_75t_SL. Where the
gate opens exactly when its registers load (descriptor fields and registers,
time base and timeout count, SRAM read data, skid buffer), the registers have
no hold multiplexer. In the other groups each register keeps its own load
enable as a multiplexer at its D input, so the gate need only be open in
every cycle in which one of its registers may load. The block behaves
exactly as it does on a free-running clock.

A gate may be placed high in the core_clk tree, where its clock arrives
about 150 ps before the clock of its registers. Its enable therefore comes
from registers through at most three simple gate levels, and never from SRAM
read data, an adder or comparator, a wide reduction or a port. Where a load
enable is deeper than that, the gate opens on a coarser registered condition
that covers it, such as the stream's grant in grant_q or a new beat at
stage 7. A group with a synchronous reset has the unit's registered reset in
its enable, so its gate is open during reset.

The table below gives the groups. Levels is the depth of the enable in gates
from registers, and the flip-flops are counted in the synthesized netlist.

================ ============================ ================================== ====== ========== =========
Module           Registers                    Gate enable                        Levels Flip-flops Instances
================ ============================ ================================== ====== ========== =========
tpg_stream       descriptor fields            load                               0      87         16
tpg_stream       TLP count, address, beats,   load, the stream's grant_q bit,    2      220        16
                 payload seed                 seed steps left (skip not 0)
tpg_script       descriptor registers         state LATCH                        1      213        1
tpg_script       loop and delay counts        state EXEC or DELAY                1      32         1
tpg_ring         register file, store         reset, store access running,       2      338        1
                 request, response data       request not yet acknowledged
tpg_tags         held-tag map                 reset, held_expired low            1      256        1
tpg_tags         time base (now, since_reset) reset, tick_full                   1      33         1
tpg_tags         completion timeout count     reset, count clear, expiry         1      16         1
tpg_credit       consumed credits, sequence   reset, count clear, beat of a new  2      130        1
                 number, replay addresses,    TLP at stage 7
                 consume report, TLP count
tpg_replay       replay index pair            first beat of a new TLP at stage 7 1      38         1
tpg_replay       replay reader and replayed   reset, replay requested or         1      191        1
                 beat                         running, replayed beat held
tpg_replay       acknowledged sequence,       reset, count clear, Ack or Nak     1      60         1
                 counters                     received, replay requested
tpg_txport       skid buffer                  beat pushed while the skid buffer  2      178        1
                                              is empty
tpg_sram_256x128 read data register           read_done                          0      128        12
tpg_sram_256x64  read data register           read_done                          0      64         17
tpg_sram_256x32  read data register           read_done                          0      22         1
tpg_sram_*       macro clock pin              ce_in, a leaf gate (section 10.2)  --     --         30
================ ============================ ================================== ====== ========== =========

In the synthesized netlist the 73 gates clock 9,057 of the 12,576 core_clk
flip-flops, a gated share of 72.0%. Registers that load in most cycles
(pipeline stages, eligibility, CRC state, the free-tag map and the port
input registers) stay on the free-running clock, as do the capture path,
the ring_clk side of the ring node and the core clock mux. The 30 macro
clock gates of section 10.2 come on top of these 73 and clock no
flip-flop.

The test enable of every gate is driven by scan_en, so each scan flip-flop
is clocked while the chains shift. test_mode does not open the gates. The
insertion and skew limits of section 6.3 hold for the registers behind the
gates as for every other core_clk sink.

5 Floorplan
===========

5.1 Outline
-----------

The outline follows from a starting utilization of 62%, counted as standard
cells plus macros over the core, and from an aspect ratio of 1.6:1, wide.
The table below gives the macro areas from the LEF sizes.

================ ============= ========== ===== ============
Cell             Size (um)     Area (um2) Count Total (um2)
================ ============= ========== ===== ============
fakeram_256x128  16.72 x 84.0  1,404.48   12    16,853.76
fakeram_256x64   16.72 x 42.0  702.24     17    11,938.08
fakeram7_256x32  8.36 x 42.0   351.12     1     351.12
all macros                                30    29,142.96
================ ============= ========== ===== ============

The standard-cell area is to be recomputed from the first synthesis. Until
then it is estimated at 12,000 um2, from 15,000 scan flip-flops at 0.365 um2
(5,475 um2) and 65,000 other cells at 0.10 um2 (6,500 um2). The core follows
as below.

* Core area (29,143 + 12,000) / 0.62 = 66,360 um2.
* Width sqrt(1.6 x 66,360) = 325.8 um, rounded to 326 um.
* Height 66,360 / 325.8 = 203.7 um, rounded to 204 um.

The core is 326 x 204 um (66,504 um2), and the same rule is applied again
to the synthesized area by the flow's outline step. The table below gives
the outline as built in release 3.1 (record R34), measured by
``scripts/utilization.py`` on the DEF of each stage. Utilization counts
cells, taps and macros over the core; fill and decap cells are left out.

============================ ===================================================
Item                         Release 3.1
============================ ===================================================
synthesized cell area        11,031.8 um2 with the scan flip-flops, 70,726 cells
core                         322.704 x 203.04 um, 65,522 um2, 1.59:1
die                          327.024 x 207.36 um, 67,812 um2 (goal 69,100 um2)
utilization, floorplan       61.8%
utilization, placed          63.4%, with the spare and tie cells
utilization, routed          64.9%
standard cells outside the   31.3% at the floorplan, 36.8% routed
macros
============================ ===================================================

Releases 1.2 to 2.1 had a core of 323.136 x 203.04 um, from 71,362 and
71,579 synthesized cells at 18 streams (records R22 and R26).

Macros cover 44% of the core. The standard cells fill 37% of the rest
after the clock trees, repairs and hold buffers, which leaves room for
the pin channels and the capture-bus repeaters.

5.2 Macro placement
-------------------

Data moves east to west, from the stream engines to the transmit port. The
streams, script engine and arbiter are therefore placed east, and the
credit gate, LCRC and replay control next to the replay wall in the west.
Every macro has its pins on one vertical edge, the west edge at R0, so each
macro is placed R0 or MY to face its channel or its logic and is never
rotated. The table below gives the macro groups, in um from the core
origin.

=========================== ===================== ============== ======== ======================================
Group                       Macros                x              y        Orientation
=========================== ===================== ============== ======== ======================================
replay wall                 replay data, 16       12.0 to 98.9   0 to 168 four columns of four, two pairs facing
                                                                          a 10 um channel each (MY, R0)
north row                   pattern P0 to P5,     101.0 to 315.2 120 to   five pairs facing a 9.4 um channel each
                            script S0 to S3                      204      (MY, R0), pattern pairs west
south pattern pair          P6, P7                101.0 to 143.4 0 to 84  one pair facing a 9 um channel
replay index                1                     146.0 to 154.4 0 to 42  MY, pins toward the replay control
outstanding-request table   1                     164.4 to 181.1 0 to 42  MY, pins toward the tag manager
=========================== ===================== ============== ======== ======================================

A facing pair of 256x64 columns is 2 x 16.72 + 10 = 43.44 um wide, so the
wall ends at 12 + 2 x 43.44 = 98.88 um. Its columns are four macros or
168 um high. The north row runs from 101 um to the east strip at 314 um,
213 um for five pairs of 33.44 um, which leaves 9.16 um for each channel.
The core of the synthesized netlist leaves 9.4 um, so the last pair ends at
101 + 5 x 42.84 = 315.2 um. The wider channels relieve the crossbar below
the row, where the pattern-store read data leaves them (record R12). The
coordinates move with the core when it is recomputed.

The west strip (x below 12 um) holds the transmit output registers, the
skid buffer, the tx_clk driver, the receive input registers and the first
capture stage. The east strip (x above 314 um) holds the second capture
stage. The crossbar, ECRC, credit gate, LCRC and the replay and tag control
lie between the two macro rows and above the replay wall. The core clock mux
is placed at the centroid of its sinks.

5.3 Pins and routing
--------------------

The table below gives the pins on each edge.

====== ============================================================ ===== ===========
Edge   Ports                                                        Pins  Length (um)
====== ============================================================ ===== ===========
west   tx_* (182), rx_* (96), cap_in_data (272), cap_clk             551   204
east   cap_out_data                                                 272   204
north  ring_in_*, ring_out_*, ring_clk, ring_rst_n                  36    326
south  clk_g3, clk_g2, core_rst_n, scan_clk, test_mode, scan_en,    38    326
       scan_in, scan_out
====== ============================================================ ===== ===========

The west edge has one pin per 0.37 um, against a track pitch of 48 nm on M4
and 64 nm on M6. clk_g3 and clk_g2 enter on the south edge below the mux.
Routing goes up to M7. The macros block M1 to M4 only, so power straps and
long wires pass over them. The capture bus crosses the die on M6 and M7
over the replay wall and the logic, where its repeaters are placed. Its 272
wires take 17.4 um of M6 tracks.

5.4 ECO readiness
-----------------

The base layers (wells, implants, active, gate, the local interconnect
LISD and LIG, V0 and M1, which make the cells) are released once. A
functional fix after that is made in metal only, by taking spare cells into
use, so the routed layout carries clusters of spare cells from its first
placement on. The kit has no gate-array or ECO filler cells, so these
spares are the only logic that such a change can use.

Mix. Each cluster holds the cells below, chosen from the gates that
synthesis uses most in the control logic (the synthesized netlist of
release 1.1 has 13,950 inverters, 3,876 OR2, 2,077 XOR2 and 1,425 XNOR2,
991 NAND2, 955 NOR2, 640 OAI22, and 9,334 AO32 and 772 AO22, in which it
builds its multiplexers). NAND2 and NOR2 with the inverters make any
function, OR2 among them. All are RVT, the flavour of 82% of the
synthesized cells, except the clock gate, which is SLVT as every
tpg_clock_gate is.

======= ==================== ===== =====================================================
Kind    Cell                 Count Reason
======= ==================== ===== =====================================================
nand2   NAND2x1_ASAP7_75t_R  2     any function, with the inverters; x1 drives a local
                                   fan-out of four
nor2    NOR2x1_ASAP7_75t_R   2     as nand2, for OR terms and synchronous resets
inv     INVx2_ASAP7_75t_R    2     polarity fixes and the select of the mux; x2 drives
                                   up to 30 um of new wire
buf     BUFx4_ASAP7_75t_R    1     a repeater on a rerouted net
dly     HB1xp67_ASAP7_75t_R  1     a hold fix on a new short path at the fast corner
aoi22   AOI22x1_ASAP7_75t_R  1     and-or terms of enables and next-state logic
oai22   OAI22x1_ASAP7_75t_R  1     the or-and dual
xor2    XOR2x2_ASAP7_75t_R   1     parity, CRC and compare fixes; the drive that the
                                   CRC logic uses
mux     AO22x1_ASAP7_75t_R   1     a 2-to-1 multiplexer with one inverter: the kit has no
                                   multiplexer cell
tiehi   TIEHIx1_ASAP7_75t_R  1     a constant 1, to force an enable or a select
dff     SDFHx1_ASAP7_75t_R   2     the scan flip-flop that the scan swap gives 12,580 of
                                   the design's 13,833 flip-flops
icg     ICGx2_ASAP7_75t_SL   1     the clock gate of tpg_clock_gate, for a gated group
======= ==================== ===== =====================================================

Sixteen spares and three TIELOx1 tie cells make a cluster, 2.4 um2 and 8.9
um of row. The tpg layout of release 3.1 has 103 clusters (47 on the grid,
10 in the units, 46 added for reach): 1,648 spares and 309 tie cells,
1.87% of its 88,094 logic cells (record R34). Each tie cell holds about ten of the cluster's 29 tied inputs.
The kinds, counts and pins are kept in flow/spare_mix.txt, which the flow
and the spare check both read.

Placement. Clusters stand on a grid of 27 um centred on the core. A grid
point on a macro or within 2 um of one is dropped. Two more clusters go into
each unit where late changes are most likely (the register file and ring
node, the credit gate, the arbiter, the tag manager and the replay
control), at the register nearest the median of each half of the unit's
registers. Then, while a logic cell lies more than 28 um (Manhattan,
centre to centre) from every cluster, a cluster is added at the farthest
such cell; the channels between macros get theirs so. No logic cell of the
routed layout lies more than 30 um from a spare of every kind; the 2 um
between the two figures covers legalization and the cells that the repairs
add. The spare check measures it on the routed layout.

The clusters are made after the first global placement, as a block of rows
at their point, and legalized with the rest, so that detailed placement,
the clock tree and the repairs work around them.

Connections. Every logic input is tied low through the cluster's tie cells,
and every logic output is open. The spare flip-flops and the clock gate
take the clock of their unit ahead of the tree: ring_clk at the output of
its test multiplexer in the ring node's two clusters, whose registers all
run on it, and core_clk at the output of the core clock mux everywhere
else. Both carry scan_clk in shift. A flip-flop taken into use therefore
lands on a branch that the tree builder balanced, and the clock checks of
section 6.3 count these pins. A used clock gate sits at the leaves, so its
group's registers come one gate later than the rest; its change must time
hold at the fast corner. The scan flip-flop has no reset pin, and the
design's registers reset synchronously through their D logic (section
4.3), so a spare flip-flop taken into use gets its reset from a spare gate
on D, from the unit's registered reset.

Every spare, tie cell and tie net is kept from the repairs (dont_touch),
so none is resized or removed. The tree builder stops on a kept sink, so
the tree step frees the spare flip-flops and clock gates while it builds
the tree and keeps them again before its repairs. Without that, the
placement repair had upsized five spare flip-flops whose outputs drive a
long chain hop (record R20).

Scan. The spare flip-flops are stitched into the scan chains of their clock
domain with the rest, SE on scan_en, and the spare clock gate's SE is on
the test enable of the design's clock gates. A flip-flop taken into use is
then scanned and observed as it stands, and a used clock gate passes the
clock in shift, as the design's do. The chains grow by the spare
flip-flops, about 13 each.

Checks. scripts/check_spares.py lists the spares of the routed DEF by
cluster and kind, and checks that each cluster has the whole mix, that
every tied input is on a tie net, that every clock and test pin is on its
net, that every logic output is open, and the 30 um reach. The final
netlist stays equivalent to the RTL, the structure and crossing checks
pass, and the scan shift simulation flushes every chain with the spare
flip-flops in it.

Metal-only change. A change takes spares into use by reconnecting their
pins, removes the wires of every net whose pins changed, and routes those
nets again on M2 to M7, incrementally. No cell is added, moved, resized or
removed, so the base layers stay as released. The change is then signed
off again in full:

* the sign-off's frozen check against the released layout, keeping base
  layers, pins, pin order and outline;
* equivalence of the changed netlist with the changed RTL;
* every mode at both corners on parasitics extracted anew, and the clock
  checks;
* crossings, the four-state reset simulation and the scan shift
  simulation;
* DRC, LVS, antennas (no diode can be added, so a long new net must change
  layer) and static drop.

Record R20 gives a trial of this procedure, and record R35 the trial of
``make eco-trial`` on the release 3.1 layouts of both levels, with the
frozen, routing, DRC, LVS and slack groups and the mask comparison.

Change E1 (section 9) is the first change made so. It takes 28 spares of
the three clusters nearest its logic into use. spare_c017 (149.9 um, 63.3
um, on the grid) lies within 10 um of the replay control's registers and of
the replay start net, so it holds the two count flip-flops and their
next-state logic. spare_c096 (165.6 um, 47.0 um, added for reach) lies
within 20 um of the nine freed_entries registers, whose NOR it makes, and
holds the register of the replay start.
spare_c018 (177.2 um, 63.2 um, on the grid) lies within 6 um of the STATUS
decode and of the clear_counts register, and within 26 um of the read
multiplexer of response bit 7, so it holds the status flip-flop and the
read term. The replay control's own clusters, spare_c055 and spare_c056,
stand among the replay data registers 75 um and more away, and the ring
node's clusters run on ring_clk. The table below gives each spare's new
function. The ECO script takes the existing nets by name and checks each
one's driver and loads.

=================== ====== ========================================================
Spare               Cell   Function
=================== ====== ========================================================
spare_c096_dff_0    SDFHx1 replay_started, the replay start a cycle late
spare_c096_inv_0    INV    replay_started from the flip-flop's QN
spare_c096_nand2_0  NAND2  freed_entries[0] or [1]
spare_c096_nand2_1  NAND2  freed_entries[2] or [3]
spare_c096_aoi22_0  AOI22  freed_entries[4] or [5] (a NAND2, B pins tied)
spare_c096_oai22_0  OAI22  freed_entries[6] or [7] (a NAND2)
spare_c096_nor2_0   NOR2   none of freed_entries[3:0]
spare_c096_nor2_1   NOR2   none of freed_entries[7:4]
spare_c096_mux_0    AO22   none of freed_entries[7:0] (an AND2)
spare_c017_nand2_1  NAND2  forward progress: freed_entries not zero
spare_c017_dff_0    SDFHx1 replay_num[0]
spare_c017_dff_1    SDFHx1 replay_num[1]
spare_c017_nor2_0   NOR2   count bit 0 without progress
spare_c017_nor2_1   NOR2   count bit 1 without progress
spare_c017_xor2_0   XOR2   next count bit 0
spare_c017_mux_0    AO22   reset term of count bit 0 (an AND2)
spare_c017_nand2_0  NAND2  carry into count bit 1, low active
spare_c017_inv_0    INV    carry into count bit 1
spare_c017_inv_1    INV    count bit 1 inverted
spare_c017_aoi22_0  AOI22  next count bit 1, inverted (an XNOR2)
spare_c017_oai22_0  OAI22  reset term of count bit 1 (a NOR2)
spare_c018_dff_0    SDFHx1 stat_rollover
spare_c018_inv_0    INV    stat_rollover from the flip-flop's QN
spare_c018_aoi22_0  AOI22  set or hold of stat_rollover, inverted
spare_c018_nor2_0   NOR2   reset term of stat_rollover
spare_c018_inv_1    INV    STATUS address decode
spare_c018_nand2_0  NAND2  read term of STATUS bit 7, low active
spare_c018_mux_0    AO22   read term into the multiplexer of response bit 7
                           (an AND2)
=================== ====== ========================================================

The spare flip-flops keep their scan chains and their core_clk branches.
The change leaves 1,524 spares, and every cluster but these three whole.

6 Budgets
=========

6.1 Cycle budget
----------------

Setup is timed at SS (0.63 V, 100 C) with 3% of each period as uncertainty,
5% derates on cells and nets and 10% on the SRAMs. Hold is timed at SS and
FF with 10 ps of uncertainty. The table below gives what a Gen3 cycle leaves
for logic and wire, in ps, with the kit's LVT DFFHQNx1 at SS and a light
load as the flip-flop.

=============================== ============== ============== ==============
Item                            Register to    Register to    SRAM output to
                                register       SRAM input     register
=============================== ============== ============== ==============
period                          625            625            625
setup uncertainty (3%)          19             19             19
setup at the capturing pin      14             55             14
clock to output at the launch   50             50             240
macro clock lead, worst case    0              25             0
left for the path               542            476            352
after the 5% derate             516            453            335
planned logic and wire          about 515      440            wire only
=============================== ============== ============== ==============

A launch from an SLVT flip-flop (clock to output about 43 ps) leaves about
525 ps, and a Gen2 cycle leaves about 860 ps, so Gen3 sets the budgets. A
stage is planned at 12 to 14 gates at SS.

The SRAM figures are estimates. The macro's clock to output of 218 ps
(240 ps derated) leaves about 335 ps, too little for a wire to the logic and
a stage of logic, so read data is registered in the wrapper next to the
macro. SRAM inputs are budgeted at 440 ps because the derated setup of 55 ps
replaces the flip-flop's and the macro clock may lead by 25 ps. The 10%
derate of the macros is set on their cell delays, so the timed setup and
hold at an SRAM input are the views' own 50 ps, and the 55 ps of the table
is kept as margin.

6.2 SRAM hold
-------------

The kit's SRAM views ask for 50 ps of hold on every input at every corner.
With the 10% derate and 10 ps of uncertainty, and a flip-flop clock to
output of about 34 ps at FF, an SRAM input fed straight from a register
needs up to about 30 ps of added delay (an estimate), less any macro clock
lead. Hold at FF is met with delay cells on the SRAM inputs, placed in
the pin channels. There are 2,956 SRAM input pins, which gives the 3,000 to
6,000 delay cells counted in section 1.

Note that a delay cell also lies on the setup path of its input, where it
is about twice as slow at SS as at FF. Hold repair on an input whose setup
path is near 440 ps must therefore be checked by placed timing at SS.

6.3 Clock budgets
-----------------

The core_clk insertion from either source pin must stay under 380 ps in
both rate modes, and cap_clk has the same limit. The table below gives the
split at SS, in ps.

=========================================== ======== =======
Segment                                     core_clk cap_clk
=========================================== ======== =======
source pin to mux, one buffered segment     25       25
clock gate, OR and test multiplexer         55       20
tree to flip-flops and macro clock pins     260      295
margin                                      40       40
total                                       380      380
=========================================== ======== =======

cap_clk passes only a test multiplexer, and its two stages lie at opposite
edges of the core, so its tree takes what the gate and OR leave. The tree
and the mux use SLVT cells of the BUFx12 class, with clock wires on M5 and
above. The split is re-derived from the first clock-tree run.

The skew limit of 60 ps covers every core_clk sink, macro clock pins
included, in both rate modes, and every cap_clk sink. Macro clock pins may
lead the flip-flops by at most 25 ps, so a macro that leads by the full
amount leaves 35 ps for the spread of the flip-flops.

No core_clk pulse may be shorter than 280 ps. The table below gives the
duty-cycle distortion that the mux and tree may add, with the source clocks
at 50% duty cycle.

============== =========== ====== ============
Clock          High phase  Limit  Allowance
============== =========== ====== ============
core_clk Gen3  312.5 ps    280 ps 32 ps
core_clk Gen2  500 ps      280 ps 220 ps
cap_clk        625 ps      none   not budgeted
============== =========== ====== ============

One tree serves both rates, so the Gen3 allowance of 32 ps holds for the
mux and tree. cap_clk has no pulse limit beyond the cells' own minimum
pulse width.

6.4 Port budgets
----------------

The budgets are fractions of the named clock's period for the delay outside
the block, with minimum delays of 0. The link layer receives core_clk as
tx_clk and times both of its buses against it at the block's pin, so tx_*,
tx_ready and rx_* count from the tx_clk pin (a generated clock on the port in
every mode). The ring and capture ports count from the mean clock arrival at
their port registers. Every port is driven by BUFx4_ASAP7_75t_R and loaded
with 5 fF. The table below gives the time left inside the block.

================ ========================== ================= ======= ===============================
Interface        Ports                      Clock             Outside Inside
================ ========================== ================= ======= ===============================
link layer out   tx_* outputs               tx_clk at the pin 45%     344 ps at Gen3, 550 ps at Gen2
link layer in    tx_ready                   tx_clk at the pin 50%     312 ps at Gen3, 500 ps at Gen2
receive side     rx_*                       tx_clk at the pin 50%     312 ps at Gen3, 500 ps at Gen2
register ring    ring_in_*, ring_out_*      ring_clk, mean    40%     2,400 ps
capture bus      cap_in_data, cap_out_data  cap_clk, mean     40%     750 ps
shift, core      link, scan, core_rst_n     core_clk, mean    40%     6,000 ps
shift, side      ring, capture, ring_rst_n  scan_clk, mean    40%     6,000 ps
================ ========================== ================= ======= ===============================

The time inside the block for the link layer counts from tx_clk at the pin.
An output meets setup when its register's clock arrival plus clock-to-output
and the path to the pin stays within 55% of the period after tx_clk leaves
the pin, and meets hold when it changes no earlier than tx_clk. An input
meets hold only if its path is longer than tx_clk's lead over the register
clock. Both hold because the port buffer of tx_clk hangs on the net that
drives the leaf buffers of the port registers, so that tx_clk leaves the
block about when their clock arrives, at every corner.

In shift the tester drives and samples every port on scan_clk. Each port
counts from the mean clock arrival at its own registers: the link layer, scan
ports and core_rst_n from core_clk (scan_clk behind the core clock mux), the
ring and capture ports and ring_rst_n from scan_clk's own trees.

tx_ready drives the enables of the output register and the skid buffer,
several hundred flip-flops, within its 312 ps at Gen3, so its buffer tree is
placed in the west strip next to them.

6.5 Power
---------

Static IR drop must stay under 3% of the supply on VDD and on VSS. The
macros are counted at the power that the table below gives.

================ ===== ====== ==========
Cell             Count Each   Total
================ ===== ====== ==========
fakeram_256x128  12    6 mW   72 mW
fakeram_256x64   17    4 mW   68 mW
fakeram7_256x32  1     2 mW   2 mW
all macros       30           142 mW
================ ===== ====== ==========

The logic's power is taken from the activity of the sustained workload run,
and section 10 derives the power of the design.
The grid runs from the M1 and M2 rails over M5 straps (5.4 um pitch) and
M6 straps to M7 straps (10.8 um pitch), over the macros too, and is fed at
the points where the chip's upper grid meets the block. M6 is the only
horizontal layer over the SRAMs, so its straps take the pitch of M7 and
not that of M5 (record R12). The block is one level, so the whole 3%
belongs to this grid.

6.6 Threshold voltage mix
-------------------------

SLVT cells are limited to 28% of the cell count. RVT is the default, LVT and
SLVT are used on critical paths only, and the clock tree and mux are SLVT.

6.7 Timing across levels
------------------------

The block is flat and signed off as one level, so there is no timing across
levels.

7 Replay rules and model results
================================

The replay rules (sequence numbers, Ack purge, replay on Nak or timeout) and
the credit gate's single-cycle loop are model-checked before their RTL is
written. The models, what they leave out and what they found are given in
the Lakeshore-TPG Replay Model. Every counterexample becomes a testbench
test.

8 Verification
==============

A reference model of the TLP stream, written from this specification and
the Lakeshore-TPG Interface, predicts every beat with its tx_dw_valid,
tx_seq and tx_lcrc, and checks the testbench's scoreboard. The self-checking
top-level testbench is written from the specification by an engineer who
did not write the RTL. The table below gives its runs.

============= ===================================================== ===================================================
Run           Stimulus                                              Checks
============= ===================================================== ===================================================
workload      back-to-back 256-byte writes from the pattern store   FIGURE write256_cycles (limit 17), one read a
              with 3-DW headers, then one stream of back-to-back    cycle, activity for power
              3-DW reads
inject        triggers with no other traffic                        FIGURE inject_cycles (limit 10)
core_reset    core reset alone in mid-traffic at Gen3 with tags     no transfer during reset, no tag issued twice,
              outstanding and returned late, access in the first    no grant before link_ready, sequence from 0
              cycle after reset
ring_reset    ring reset alone in mid-traffic, frame word in the    traffic and registers unaffected, partial frame
              first ring_clk cycle after reset                      discarded
rate_switch   power-up with both source clocks running, rate        no beat lost or repeated, tx_clk and tx_beat
              switches and Gen1 by enable during traffic            at every rate
nak_replay    Naks, replay timeouts, Acks and Naks during a replay  replay order, counters
credits       exhaustion of each credit kind, INF_CREDIT, 16        no TLP beyond its credits, no stream blocked by
              streams of header-only reads with one credit free     another
tags          completions withheld until 256 tags are in use with   no tag issued twice, posted traffic continues,
              posted writes alongside, ring reads of the            table read within its bound
              outstanding-request table under full read traffic
replay_space  Acks held back past 511 TLPs and past 2,048 beats,    no unacknowledged index entry or data beat
              grants of different classes back to back, one-beat    overwritten (assertion)
              TLPs back to back with frequent Acks
tx_ready      random tx_ready with single-cycle drops, at Gen3 and  every beat transferred exactly once
              Gen1
ring_load     ring loads of both stores during traffic              ring access within 32 cycles, one-cycle stall,
                                                                    store contents
digest        TD set and clear, 3-DW and 4-DW headers, one-beat     tx_lcrc, digest and tx_dw_valid against the
              and 18-beat TLPs                                      reference model
============= ===================================================== ===================================================

The testbench runs on the RTL and on the netlists. Mutants are run from the
first landing whose testbench passes, and coverage is collected from RTL
freeze on.

The project's own scripts cover what the sign-off command does not measure:

* a netlist simulation of 100 rate switches each way at random phase, with
  core resets at random phase, in which every core_clk pulse is at least
  280 ps,
* a simulation of the core clock mux that powers up with the Gen3 enable
  at 1,
* the skew over every core_clk sink in both rate modes, with the lead of
  the macro clock pins,
* the insertion from each source pin at SS in both rate modes,
* a scan shift simulation through every chain,
* a short four-state simulation in which no control output is unknown
  after reset.

The two models of section 7 run outside CI with make model. Results of
every run are kept in runs/.

9 Changes
=========

A change after release 1.2 is numbered. Change E1 was made in metal only
on the spare cells of section 5.4 for release 1.3, on the routed database
of release 1.2 (record R24). Release 2.0 carries it in the RTL, so every
stage reads rtl/ and tb/ again, the layout is new and every spare is free.
A later metal-only change starts from the routed database of the
released layout, takes spares into use by a script on it, and is judged by
the sign-off's frozen group against that database. Release 3.0 is a new
layout of both levels, for the repairs of the completion timeout and of
the eligibility margin and for the stream count of 16 (record R31).
Release 3.1 lays out both levels again, for the repair of the replay count
when an Ack frees every TLP in the cycle of a replay start (record R34).

9.1 Change E1: replay-number rollover
-------------------------------------

The link layer retrains the link when the replay buffer has replayed four
times in a row without forward progress (REPLAY_NUM rollover, PCI Express
Base Specification, Data Link Layer, the retry buffer). The block's pins
are frozen, so it reports the event in STATUS bit 7, which read 0 in
release 1.2. The Lakeshore-TPG Interface gives the rule (section 5.2), the
bit (section 7.2) and the cases that meet (section 8).

The replay control gains a 2-bit count, replay_num, and a status flag,
stat_rollover. Both are reset by the unit's registered core reset. The
count takes its two events one cycle late: forward progress from the
registered freed_entries (not zero in the cycle after a valid Ack or Nak
freed at least one TLP), and the replay start from a register of
replay_counted, the term that REPLAY_COUNT counts. In each cycle the count
first returns to 0 on progress and then adds 1 for a start, so a freeing
Ack and a replay start of one cycle keep that order. The flag is set when
a start finds the count at 3 after that first step, and cleared by
clear_counts unless it is set in the same cycle. The ring node reads the
flag as STATUS bit 7.

Both events are registered because their own terms end late in the cycle.
replay_counted arrives about 100 ps before the setup time at SS, and the
first layout, which read it directly through four spare gates, missed
setup by 53 ps at stat_rollover (record R24). The table below gives the
decided cases.

======================= ====================================================
Case                    Decision
======================= ====================================================
Nak that frees TLPs     the count returns to 0 in the next cycle, and its
and starts a replay     replay, at least two cycles after the Nak, counts 1
Nak that frees every    no replay runs and nothing counts
TLP
Nak during a replay     its restart counts, as in REPLAY_COUNT, also when
                        it comes in the replay's first cycle
Ack during a replay     a freeing Ack returns the count to 0, and the
                        running replay does not count again
Timeout in the cycle    the Ack returns the count to 0 and the timeout's
of a freeing Ack        replay counts 1
Replay start in the     the Ack goes first and the replay counts 1
cycle of a freeing Ack
clear_counts in the     the set wins, so that no rollover is lost
cycle of a set
Count after a set       wraps to 0 and counts on, and a later rollover
                        keeps the bit set
Rate switch during a    core_clk pauses, and the count and the flag keep
replay                  their values
======================= ====================================================

The block reports the rollover and does not wait for retraining. It has
no port on which to ask for it, so the replay that sets the bit is sent at
once, unlike the transmitter of the Base Specification. The link layer or
software polls STATUS and retrains the link.

In release 1.3 the change took four spare flip-flops and 24 spare gates,
and read the release 1.2 logic at three places: the nine freed_entries
registers, the existing replay start net, and the STATUS decode and
register-read term of response bit 7. From release 2.0 it is synthesized
with the rest of the RTL. The testbench's nak_replay run covers each row
of the table with a directed case, and its random part runs Naks,
timeouts and Acks against the reference model.

10 Power
========

The sign-off power is that of the sustained workload run on the final
netlist at TT, with its parasitics and the bench's activity. The block's
part of it is set by what the design controls: the edges at the SRAM
clock pins, the clock tree and the register groups behind it, and the
logic. The macro power of section 6.5 (142 mW), the macros' Liberty views,
the corner and the workload are given and do not change.

10.1 Where the power goes
-------------------------

The table below splits the 270.3 mW of release 1.3 by kind, from the
sign-off run's instance report and pin activity (record R25,
``scripts/power_breakdown.py``). The workload averages 1.29 GHz on
core_clk, because it starts at Gen2 after core reset and then switches to
Gen3.

========================================== ========= ==========================
Kind                                       mW        Changed by the design
========================================== ========= ==========================
macro power of the specification           142.00    no
macro clock-pin energy                     104.36    yes, by the macro's clock
macro input pins and read-data nets        0.07      hardly
macro leakage (Liberty)                    3.87      no
clock tree buffers, clock gates, mux       6.66      yes, by buffer sizes
flip-flops                                 8.04      yes, by gating
combinational logic and buffers            5.04      little
leakage of standard cells (SLVT 0.23)      0.26      by the Vt mix
total                                      270.32
========================================== ========= ==========================

Each macro's Liberty view charges 1.345 pJ at every edge of its clock pin,
whatever ce_in is. A macro clocked in every cycle therefore takes
2.5865e9 edges a second x 1.345 pJ = 3.479 mW in this workload, and
4.30 mW at a steady 1.6 GHz. The 30 clock pins are 104.4 mW of the total,
while the workload accesses the macros in only 2.31% of their edges, as
the table below gives (``make access-count``, the bench's workload run).
The pattern and script store writes are the ring loads at the start of
the run.

========================= ====== =========== =========== ============
Store                     Macros Accesses    Of edges    Writes/reads
========================= ====== =========== =========== ============
replay data               16     204 each    3.40%       all writes
replay index              1      96          1.60%       48/48
pattern store             8      788         1.64% mean  20/768
script store              4      12          0.05% mean  6/6
outstanding-request table 1      2           0.03%       0/2
all macros                30     4,162       2.31%
========================= ====== =========== =========== ============

The workload sends posted writes only and keeps the pipeline busy in about
27% of its cycles. Traffic with reads clocks the table in nearly every
cycle while tags are in use, and back-to-back beats access each replay
bank in one cycle of eight, so other traffic draws more than the figures
of this section.

10.2 Macro clock gates
----------------------

Each SRAM wrapper clocks its macro through a tpg_clock_gate of its own,
whose enable is the macro's ce_in. The macro then takes an edge only in a
cycle that accesses it. With ce_in low the macro does nothing at an edge,
so an edge that the gate removes changes nothing the block can see, and no
register of the wrapper moves to the gated clock.

ce_in is the exact access condition. It is a decode of registers in most
stores, but the pattern store's enable passes the stage-4 take and the
grant's bank, and the table's the in-use count, both deeper than the
three levels that section 4.5 allows a gate high in the tree. The macro
gates are leaf gates. The gate and the buffer that the tree builder puts
after it to drive the 25 fF clock pin take about 55 ps at SS, so the gate's
clock arrives about 90 ps before the registers' and its enable has less
time than ce_in has to the macro pin. In the release 3.1 layout every
gating check of the SRAM gates keeps at least 60.4 ps of setup at gen3 SS,
against 8.7 ps for the block's worst path, so no store needs a coarser
registered condition (record R34). On release 2.0 the least was 33.8 ps
(record R26).

Two gates could serve the two macros of a replay bank, which are always
accessed together. One gate a macro is kept because it sits beside its
own clock pin, and the 8 extra gates cost about 0.01 mW.

The tree builder balances each gate's branch with the registers, so the
macro clock pins keep their place in the core_clk tree. Their insertion,
skew and lead are judged with every other sink (section 6.3). The clock
mux's path cells are fixed before the tree is built, because the builder
otherwise moves the Gen3 gate, the OR and the test multiplexer toward its
root and leaves the Gen2 gate on a long wire (record R26).

10.3 Decided cases
------------------

The gate is the kit's latch-based gate, so its output follows core_clk
while the latched enable is high and stays low otherwise. The table below
gives the cases that could meet.

=============================== ===============================================
Case                            Decision
=============================== ===============================================
first access after an idle      ce_in is set up by registers in the cycle
stretch                         before edge t. The latch takes it while
                                core_clk is low, so edge t, which takes the
                                address, passes.
back-to-back accesses           the enable stays high and every edge passes,
                                with no extra pulse between them
replay read while the replay    never in one cycle (section 3.2); each bank's
buffer is written               ce_in is its one-hot bank select for either
                                access
ring loads into the pattern     the ring access is part of ce_in. The pattern
and script stores               store enables the macro also in the cycles in
                                which the access waits for stage 4, so its
                                gate opens then too. The script store's ring
                                access enables the macro only when it goes.
core reset                      the enables come from registers, and the gate
                                follows them. A ring access to the table that
                                was requested before the reset may still go
                                during it, with its gate open, as before.
ring reset                      acts on the ring node only; a store access in
                                flight completes in the core as before
scan shift                      test_enable (scan_en) opens every gate, so the
                                macros are clocked while the chains shift, as
                                before
test_mode without scan_en       does not open the gates; in capture each gate
                                follows ce_in
core_clk rate switch            the gate adds no edge of its own, because its
                                output is core_clk gated by a value latched
                                while core_clk is low. A gate closed stays
                                closed over the pause, and one opening passes
                                the first edge after it in which ce_in is
                                high. The gate's rise and fall delays differ,
                                which the 280 ps pulse limit covers as for
                                every other sink.
wrapper's read_done register    stays on the free-running clock, so that it
                                falls in the cycle after a read and the read
                                data register's gate closes. On the macro's
                                gated clock it would stay high until the next
                                access, and the register would load the same
                                word in every cycle, which changes no output
                                but costs power (30 flip-flops, 0.05 mW).
=============================== ===============================================

10.4 Further levers
-------------------

The table below gives the other parts that the breakdown names, with the
gain that each could give in the workload.

================================ =========== =============================================
Lever                            Gain (mW)   Decision
================================ =========== =============================================
free-running registers while     about 3     open. The 3,714 flip-flops clocked in every
the pipeline is idle                         cycle of the run take 6.4 mW, and the
                                             pipeline is busy in about 27% of the cycles.
                                             Their load enables (stall, the stage valid
                                             bits) end late, so each group would need a
                                             coarser registered gate condition of its own,
                                             in every unit of the pipeline.
clock tree leaves, BUFx12f to    up to 1.5   not taken. The 632 leaf buffers take 5.2 mW,
smaller buffers                              and the 32 ps duty-cycle allowance and the
                                             60 ps skew of section 6.3 rest on the BUFx12
                                             class.
gated groups that open more      under 0.5   not taken. The 3,295 flip-flops that the
often than they load                         functional gates clocked in some cycles take
                                             0.45 mW in all.
idle toggling of macro inputs    under 0.1   not taken. The macro input pins and
and wide datapaths                           read-data nets take 0.07 mW.
SLVT where slack allows          under 0.2   not taken. Leakage at TT is 0.26 mW in all.
================================ =========== =============================================

10.5 Result
-----------

The table below gives the workload's power before and after (records R25
and R26).

================================ ============ ============
Part                             Release 1.3  Release 2.0
================================ ============ ============
macro power of the specification 142.00       142.00
macro clock pins                 104.36       2.41
macro leakage, pins and nets     3.94         3.92
clock tree, gates and mux        6.66         6.34
flip-flops                       8.04         7.96
logic and leakage                5.30         5.39
total                            270.32       168.01
================================ ============ ============

101.95 mW of the 102.31 mW saved rests on the clock-pin energy of the
macros' views, which does not depend on ce_in. A macro whose view charged
less while disabled would give a smaller saving. The parts that do not
depend on it fell by 0.33 mW. With every macro clock gated, what is left
above the given 142 mW and the macros' leakage is the logic, of which the
open lever of section 10.4 could take about 3 mW more. The layout of
release 3.0 drew 168.66 mW in the same workload (record R31), and that of
release 3.1 draws 170.18 mW (record R34).

11 Derivative tpg_tall
======================

The derivative level tpg_tall is the block of tpg in a tall
outline, for a slot whose long side faces the link layer. The RTL,
function, 16 streams, 30 SRAMs, clocks, modes, ports, constraints and
every target of sections 1 to 10 are those of tpg, and the workload power
must stay at or under 200 mW, as for tpg. It is signed off as its
own level (signoff/tpg_tall.toml, with the limits of tpg under the
derivative's name) and built by the same flow with its own plan, macro
placement, two placement steps of its own and its own build folder
(``make signoff-tall``, or any target with ``LEVEL=tpg_tall``). The
layout of tpg does not change with it. Coordinates below are in um from
the die origin unless they are marked as core coordinates.

11.1 Outline
------------

The outline follows from the same starting utilization of 62% and the
synthesized area of release 2.0 (11,269.0 um2 of cells and 29,143.0 um2 of
macros), with a core of width to height 1:1.4. Release 3.1's netlist
(11,031.8 um2 of cells) gets the same core from the outline step, whose
macro plan needs 215.8 x 297.0 um of it. The table below gives the
outline as the flow's outline step builds it.

===================== ==========================================================
Item                  tpg_tall
===================== ==========================================================
core area needed      (11,269.0 + 29,143.0) / 0.62 = 65,181 um2
core                  216.0 x 302.4 um (65,318 um2), 1:1.400
die                   220.32 x 306.72 um (67,577 um2, goal 69,100 um2), 1:1.392
utilization           62.1% at the floorplan (61.9% in release 2.1)
===================== ==========================================================

The width snaps to 0.432 um and the height to steps of 2.16 um (eight
rows), so both ratios lie within 0.6% of 1:1.4.

11.2 Macro placement
--------------------

Data still flows from the stream engines to the transmit port on the west
edge, but the core is now 216 um wide. The north row of five 256x128 pairs
(214 um) no longer fits beside the replay wall (87 um), so the macros form
two bands. The pattern store, which the crossbar reads in every beat of a
payload, lies in a north band of four facing pairs over the middle band,
where the crossbar is placed. The script store, read once for each
descriptor and only by the script engine, moves to a south band. The
replay wall stays against the west edge beside the transmit port, in the
south-west corner. The table below gives the groups, in core coordinates.

========================== ================= =============== ============ =========================================
Group                      Macros            x               y            Orientation and reason
========================== ================= =============== ============ =========================================
replay wall                replay data, 16   12.96 to 99.84  0 to 171.6   four columns of four, two pairs facing a
                                                                          10 um channel each (MY, R0), beside the
                                                                          transmit port
north band                 pattern P0 to P7  12.96 to 184.32 218.16 to    four pairs facing a 9.4 um channel each
                                                             302.16       (MY, R0), over the crossbar
south band                 script S0 to S3   130.72 to 216.0 0 to 84      two pairs facing a 9.2 um channel each,
                                                                          flush with the east edge
outstanding-request table  1                 114.0 to 130.72 0 to 42      R0, pins west toward the tag manager
replay index               1                 122.36 to       43.2 to 85.2 R0, pins west toward the replay control,
                                             130.72                       back to back with S0
========================== ================= =============== ============ =========================================

The outstanding-request table and the replay index stand back to back
with the script store and face the wall across the index channel, 14.16 um
wide, which opens north into the logic. The channel is wider than a facing
pair's 10 um plus both halos because the macros' pins face a macro's back
there, and the script pairs' channels give up 0.2 um each for it. The
wall's channels open north into the middle band, 46.56 um between the
wall and the north band. The wires that leave the wall's channels mostly
turn east over the macros on M6, as in tpg.

The logic takes the middle band and the region east of the wall and over
the south band (116 x 134 um). Placement is left to the placer inside
these regions, as in tpg. It put the crossbar, ECRC and the ring node in
the middle band, the back end beside the wall, and the stream engines,
arbiter and script engine in the east region (record R28). The west strip
(12.96 um) holds the transmit and receive port registers, and the east
strip (8.64 um) the second capture stage at the height of its pins.

11.3 Pins
---------

Every interface stays on its edge of tpg, in the same order. The table
below gives the edges.

====== ============================================================ ===== =========== ================
Edge   Ports                                                        Pins  Length (um) Span of the edge
====== ============================================================ ===== =========== ================
west   tx_* (182), rx_* (96), cap_clk, cap_in_data (272)             551   306.7       0.06 to 0.97
east   cap_out_data                                                 272   306.7       0.72 to 0.97
north  ring_in_*, ring_out_*, ring_clk, ring_rst_n                  36    220.3       0.86 to 0.97
south  core_rst_n, scan_in, scan_en, test_mode, the three source    38    220.3       as below
       clocks, scan_out
====== ============================================================ ===== =========== ================

The transmit group spans 0.06 to 0.32 of the west edge and the receive
group 0.34 to 0.56, as in tpg. The capture bus enters and leaves at 0.72
to 0.97 of its edges, level with the north band, so that its 272 wires
cross over the pattern macros on M6 and leave the middle band to the
logic. At the height of tpg's capture pins the first placement put 44
gcell edges over capacity in the middle band (record R28). cap_clk stands
at 0.70. The ring pins stand over the gap east of the north band. On the
south edge the group of core_rst_n, scan_in, scan_en and test_mode spans
0.04 to 0.20 and scan_out 0.80 to 0.96, as in tpg, and the source clock
pins stand below the core clock mux (section 11.4). Some scan pins lie
under the replay wall and the script store, where their wires pass over
the macros on M5.

11.4 Clocks
-----------

In tpg the core clock mux stands at the centroid of its sinks, 74 um north
of its source pins. In the tall core the centroid lies 159 um north of the
south edge, and the source wire up to the mux is one unbranched segment:
with the mux there, the first layout's core_clk insertion was 428.7 ps at
SS (placement estimate, against 392.0 ps for tpg at the same stage, record
R28), over the 380 ps limit. The branched tree below the mux gains less
than the source wire loses over the same distance, so the mux and the
flip-flops of its two source domains are placed 50 um south of the
centroid, over the index channel at x = 109.1 um, and the source pins
stand below them, clear of the macros.

In shift every register runs on scan_clk through the test multiplexer of
its domain, and the flow buffers scan_clk as data, as in tpg. With the mux
this near the scan_clk pin, the core registers were clocked in shift 95 ps
before the first capture stage at FF (against 64 ps in tpg). Hold on
scan_in[0], whose budget counts from the mean core_clk arrival, then
needed more delay than its 625 ps bound leaves at SS in gen3. Three
BUFx2 buffers on scan_clk ahead of the core, clk_g3 and clk_g2 test
multiplexers delay the core registers in shift alone, and the repairs
leave them in place. Moving the capture clock test multiplexer instead
upset the balance of the ring and core trees in shift (record R28).

The table below gives the split of section 6.3 for this outline, in ps
at SS, as measured on the routed layout of release 2.1 (record R30). On
release 3.1 the latest sinks are at 343.7 ps (core_clk, from clk_g2) and
232.4 ps (cap_clk), 36.3 ps inside the limit (record R34). The source segment
is the clock arrival at the flip-flops of the clk_g2 domain beside the
mux, and the mux figure is that of the plan.

=========================================== ======== =======
Segment                                     core_clk cap_clk
=========================================== ======== =======
source pin to mux, buffered by the tree     100      25
clock gate, OR and test multiplexer         55       20
tree to flip-flops and macro clock pins     191      173
total, latest sink                          345.6    217.8
margin to 380 ps                            34.4     162.2
=========================================== ======== =======

The skew limit, macro lead and pulse limits of section 6.3 are unchanged.

11.5 Power grid, feed and spares
--------------------------------

The grid of section 6.5 is drawn from the same script, so its pitches,
widths and the extra M6 pair at the north edge follow the new core. The
chip feed pattern of tpg, a feed point on every second M7 strap of each
rail in rows 21.6 um apart, gave 2.03% on VDD and 2.20% on VSS on the
tall layout of release 2.1, and is required of the chip grid for tpg_tall
too (integration notes, section 12.4). On release 3.1 the default feed
gives 1.02% and 1.06%, and the chip feed 2.04% and 2.15% (record R34).
Spare clusters
follow the rule of section 5.4, and the plan also counts a point every
3 um of free standard-cell area, because the repairs after placement put
buffers into rows that were empty when the clusters were planned: 1,568
spares in 98 clusters, 1.79% of 87,781 logic cells, every logic cell
within 30 um of each kind (record R34).
