.. =========================================================================
.. interface.rst   Lakeshore-TPG ports, formats and registers
.. =========================================================================

==============================
Lakeshore-TPG Interface
==============================

Lakeshore-TPG builds PCIe transaction layer packets (TLPs) from scripts and
sends them to the link layer, one 128-bit beat per core_clk cycle. This
document gives what is seen at the ports and registers, fully enough to
verify the block from. The pipeline, floorplan and clocking are in the
Lakeshore-TPG Specification.

1 Ports
=======

The ports are grouped by interface and by the edge of the block that they
leave from. Every input of the core_clk domain other than tx_ready is
registered before use. tx_ready acts directly on the transmit output
register (section 3.1). The port budgets are given in the Lakeshore-TPG
Specification, section 6.4.

1.1 Link layer (west)
---------------------

The table below lists the transmit ports.

============== ===== ===== ======== ===============================================
Port           Dir   Width Clock    Description
============== ===== ===== ======== ===============================================
tx_clk         out   1     core_clk core_clk forwarded to the link layer
tx_beat        out   1     core_clk beat enable, low on every second cycle at Gen1
tx_valid       out   1     core_clk beat valid
tx_ready       in    1     core_clk link layer takes the beat
tx_data        out   128   core_clk beat data, DW lane k on bits [32k+31:32k]
tx_dw_valid    out   4     core_clk valid DW lanes (1, 3, 7 or F)
tx_sop         out   1     core_clk first beat of a TLP
tx_eop         out   1     core_clk last beat of a TLP
tx_seq         out   12    core_clk sequence number, valid with tx_sop
tx_lcrc        out   32    core_clk LCRC, valid with tx_eop
============== ===== ===== ======== ===============================================

1.2 Receive side (west)
-----------------------

The receive side returns flow-control limits, acknowledgements, tags and
trigger requests. All are inputs in the core_clk domain.

============== ===== ============================================================
Port           Width Description
============== ===== ============================================================
rx_ph_limit    8     posted header credit limit (cumulative, modulo 256)
rx_nph_limit   8     non-posted header credit limit
rx_cplh_limit  8     completion header credit limit
rx_pd_limit    12    posted data credit limit (cumulative, modulo 4096)
rx_npd_limit   12    non-posted data credit limit
rx_cpld_limit  12    completion data credit limit
rx_ack_valid   1     an Ack or Nak DLLP was received
rx_ack_nak     1     1 for Nak, 0 for Ack
rx_ack_seq     12    AckNak_Seq_Num of the DLLP
rx_tag_valid   2     bit i set: the tag on rx_tag<i> is returned
rx_tag0        8     first returned tag
rx_tag1        8     second returned tag
rx_trigger     4     trigger requests, one bit per trigger, sampled every cycle
============== ===== ============================================================

1.3 Register ring (north)
-------------------------

The ring runs on ring_clk.

=============== ===== ===== ============================================
Port            Dir   Width Description
=============== ===== ===== ============================================
ring_in_data    in    16    ring word from the previous node
ring_in_frame   in    1     ring_in_data carries a frame word
ring_out_data   out   16    ring word to the next node
ring_out_frame  out   1     ring_out_data carries a frame word
=============== ===== ===== ============================================

1.4 Capture bus (west to east)
------------------------------

cap_in_data[271:0] enters on the west edge and leaves as cap_out_data[271:0]
on the east edge, exactly two cap_clk cycles later. The capture path has no
reset and no other function.

1.5 Clocks, resets and test
---------------------------

The table below lists the clock, reset and test ports.

============ ===== ===== ======================================================
Port         Dir   Width Description
============ ===== ===== ======================================================
clk_g3       in    1     Gen3 source clock, 1.6 GHz
clk_g2       in    1     Gen2 source clock, 1.0 GHz
cap_clk      in    1     capture clock, 800 MHz
ring_clk     in    1     register ring clock, 250 MHz
scan_clk     in    1     scan shift clock, 100 MHz
core_rst_n   in    1     core reset, active low, asynchronous assertion
ring_rst_n   in    1     ring reset, active low, asynchronous assertion
test_mode    in    1     selects scan_clk for every clock tree
scan_en      in    1     scan shift enable
scan_in      in    16    scan chain inputs
scan_out     out   16    scan chain outputs
============ ===== ===== ======================================================

test_mode and scan_en must be low in functional operation.

2 Clocks and resets
===================

core_clk is clk_g3 (Gen3) or clk_g2 (Gen2 and Gen1), selected by
CONTROL.gen3 through a glitch-free multiplexer. The switch is break before
make, so core_clk stops for a few cycles of each source and never carries
a pulse shorter than the shorter of the two source pulses. tx_clk is
core_clk itself, so the link layer always times tx_* and rx_* against the
clock that the block uses.

Each domain has its own reset, and the table below gives what a reset of
one domain alone does.

============ ================================================================
Reset        Effect
============ ================================================================
core_rst_n   tx_valid falls at once, asynchronously. core_clk moves to clk_g2
             through the normal handshake. Every core register, counter,
             stream, the script engine, the credit counts, the replay state
             and the sequence numbers return to their reset values. All 256
             tags are held in use (section 5.3). rx_* inputs are ignored.
             Ring requests that reach the node get an error response. The
             script and pattern stores keep their contents. The ring node
             and the capture path are not affected.
ring_rst_n   ring_out_frame falls at the first ring_clk edge and a partly
             received frame is discarded.
             A request already passed to the core completes there, but its
             response is not sent. The core, its registers and traffic are
             not affected, so a ring reset never changes the rate.
(capture)    The capture path has no reset.
============ ================================================================

clk_g2 must run while core_rst_n is asserted and when it is released.
clk_g3 must also run for at least 16 of its cycles after core_rst_n is
asserted, because the flip-flops that close the Gen3 branch of the
multiplexer are clocked by clk_g3 and have no asynchronous reset. After
that clk_g3 may stop, and in general it may stop only while clk_g2 is
selected (STATUS.gen3 low). Core reset ends with clk_g2 selected, Gen1 on
and CONTROL.link_ready low. core_rst_n must be held low for at least 16
clk_g2 cycles, because its release waits until clk_g2 drives core_clk.
ring_rst_n needs no minimum width, because its release waits for its own
synchronizer. Both resets must be asserted at power-up.

No port accepts a transfer while the logic behind it is in reset. The
release of each reset passes two synchronizer stages and one register in
each unit. With core_rst_n rising at least 100 ps before a rising edge of
core_clk, rx_* values present at the fourth rising edge after it, and at
every later edge, are taken. With ring_rst_n rising at least 100 ps before
a rising edge of ring_clk, a frame word present at the fourth rising edge
after it is taken.

3 Transmit interface
====================

3.1 Transfer rule
-----------------

A beat is transferred on a rising edge of tx_clk at which tx_valid,
tx_ready and tx_beat are all high. While tx_valid is high and the beat is
not transferred, every tx_* output other than tx_beat and tx_clk holds
its value. The outputs are launched by the rising edge of core_clk, and
tx_clk is that clock, so the link layer samples them with the next rising
edge of tx_clk.
tx_ready may fall in any cycle, also for a single cycle, and no beat is
lost or repeated. tx_beat is high in every cycle at Gen3 and Gen2. At Gen1
(CONTROL.gen1 set while clk_g2 is selected) it is high in every second
cycle only, so a beat that is held across a cycle with tx_beat low is
transferred once.

Beats of one TLP follow each other without a gap while tx_ready has been
high for the last 12 cycles, except for one idle cycle after the first beat
of a TLP granted under an INF_CREDIT bit that was cleared before the TLP
reached the credit gate, and one idle cycle for each ring access to the
pattern store that takes the port after waiting 32 cycles (section 8). A
receiver must still accept tx_valid low between the beats of a TLP. A
256-byte memory write with a 3-DW or 4-DW header and no digest takes 17
beats, and back-to-back such writes take 17 cycles each at Gen3 with
tx_ready high.

3.2 Beat format
---------------

DW k of a TLP is carried in beat k/4, lane k mod 4, where lane j is
tx_data[32j+31:32j]. Within a lane, the DW is written as in the PCI Express
Base Specification, with the most significant bit first: bits 31 to 24
hold the first byte sent. tx_dw_valid marks the valid lanes. It is F on
every beat except the last, where it is 1, 3, 7 or F. Unused lanes of the
last beat are zero.

3.3 TLP formats
---------------

The block sends memory writes (MWr, posted), memory reads (MRd,
non-posted) and completions with data (CplD). A 4-DW header is used
for MWr and MRd exactly when address bits 63 to 32 are not all zero. A
CplD always has a 3-DW header. The table below gives
the header fields that the block sets. All fields not named are zero.

====== ====================== =============================================
DW     Field                  Value
====== ====================== =============================================
0      Fmt[2:0] (bits 31:29)  MRd 000 or 001, MWr 010 or 011, CplD 010
0      Type[4:0] (28:24)      MWr and MRd 00000, CplD 01010
0      TD (15)                descriptor td
0      Length (9:0)           descriptor length in DW (0 means 1024)
1      MWr, MRd (31:16)       REQUESTER_ID register
1      MWr, MRd (15:8)        tag: MRd the allocated tag, MWr 0
1      MWr, MRd (7:4, 3:0)    last and first byte enables of the descriptor
2      MWr, MRd, 3-DW         address[31:2], then 00
2, 3   MWr, MRd, 4-DW         address[63:32], then address[31:2] and 00
1      CplD (31:16)           completer ID, REQUESTER_ID register
1      CplD (11:0)            byte count, 4 x length modulo 4096
2      CplD (31:16)           requester ID, descriptor address[31:16]
2      CplD (15:8)            tag, descriptor address[15:8]
2      CplD (6:0)             lower address, descriptor address[6:0]
====== ====================== =============================================

The payload follows the header with no gap: payload DW i is TLP DW H + i,
where H is the header length (3 or 4). MRd has no payload. When TD is set
the ECRC digest is the last DW of the TLP. The TLP therefore has
N = H + P + TD DWs and ceil(N / 4) beats, where P is the payload length.

3.4 CRCs
--------

Both CRCs are the CRC-32 of IEEE 802.3 (polynomial 04C11DB7h, reflected
input and output, initial value FFFFFFFFh, final complement), which is the
value that zlib's crc32 returns. The byte string is taken in transmission
order, and TLP byte 4k + b is bits [31-8b:24-8b] of TLP DW k.

* ECRC is computed over the header and payload, with Type bit 0 (DW0 bit
  24) and EP (DW0 bit 14) taken as 1. The digest DW holds the ECRC value C
  as {C[7:0], C[15:8], C[23:16], C[31:24]}, so C[7:0] is the first byte
  sent.
* LCRC is computed over two bytes {4'b0000, seq[11:8]} and seq[7:0],
  followed by every TLP byte, digest included. tx_lcrc is the CRC-32 value
  itself, and the link layer sends tx_lcrc[7:0] first.

3.5 Sequence numbers
--------------------

Every new TLP takes the next 12-bit sequence number, starting at 0 after
core reset. A replayed TLP keeps its number, its data and its LCRC.

4 Payload generators
====================

Each stream has three payload sources, chosen by the descriptor.

============ =================================================================
Source       Payload DW i of a TLP
============ =================================================================
LFSR         lane (i mod 4) of block g0 + i/4 of the stream's LFSR sequence
counting     (address[31:0] of the descriptor + d0 + i) mod 2^32
pattern      lane (i mod 4) of pattern-store beat (start + i/4) mod 2048
============ =================================================================

The LFSR sequence of a stream is a series of 128-bit blocks B0, B1, ...
with B0 = {~address[63:0], address[63:0]} of the descriptor that started
the stream, and B(n+1) = B(n) times x^128 modulo P(x) in GF(2), with
P(x) = x^128 + x^7 + x^2 + x + 1 and bit k of a block as the coefficient
of x^k. g0 counts the blocks that earlier TLPs of the same descriptor
used, ceil(P / 4) each. d0 likewise counts the payload DWs of earlier TLPs
of the same descriptor. The pattern source starts again at the start beat
for every TLP.

5 Receive-side rules
====================

5.1 Flow-control credits
------------------------

The table below gives the credits that each TLP needs.

====== ============ ============ =================================
TLP    Class        Header       Data
====== ============ ============ =================================
MWr    posted       1 PH         ceil(length / 4) PD
MRd    non-posted   1 NPH        none
CplD   completion   1 CPLH       ceil(length / 4) CPLD
====== ============ ============ =================================

The digest is not counted in data credits. The block keeps a count of the
credits consumed in each of the six kinds, zero after core reset, modulo
256 for headers and 4096 for data. A TLP is sent only when, for each kind
that it needs, (limit - (consumed + need)) modulo 2^n is at most 2^(n-1),
with n of 8 or 12, or when the kind's bit in INF_CREDIT is set. Consumed
credits are counted whether or not that bit is set, so a bit cleared in
mid-traffic applies the check to the counts from then on. A limit
input may change in any cycle and is used from the cycle after it is
registered. A stream whose next TLP does not fit waits and never blocks
another stream.

5.2 Ack, Nak and replay
-----------------------

The replay buffer keeps every sent TLP until it is acknowledged. It holds
at most 511 TLPs and 2,048 beats, and a stream whose next TLP would not
fit, counted with the larger of its 3-DW and 4-DW beat counts, waits. An Ack or Nak (rx_ack_valid) with sequence number n is valid when n
is the last acknowledged number or one of the unacknowledged numbers. The
last acknowledged number is 4095 after core reset. Other Acks and Naks are
ignored and counted in IGNORED_ACKS.

* A valid Ack n acknowledges and frees every TLP up to n.
* A valid Nak n acknowledges likewise, then replays every remaining
  unacknowledged TLP in order, and counts in NAK_COUNT.
* The replay timer runs while unacknowledged TLPs exist and no replay
  runs. It restarts from zero whenever an Ack or Nak frees at least one
  TLP, and it is held at zero while a replay runs. When it reaches
  REPLAY_TIMEOUT cycles, every unacknowledged TLP is replayed. A new
  REPLAY_TIMEOUT applies to the running timer at once.

While a replay runs no new TLP is sent. An Ack during a replay frees TLPs
as usual. A TLP whose first beat leaves within 6 cycles after the Ack,
counting only cycles in which a beat can move, can still be sent once, and
the receiver discards it. A TLP freed earlier is not replayed. A Nak during a
replay is taken once the TLP being sent has ended, and the replay then
starts again from the oldest unacknowledged TLP. Every replay counts in
REPLAY_COUNT.

The block also counts the replays that have started since the last forward
progress, as the REPLAY_NUM of the PCI Express Base Specification (Data Link
Layer, the retry buffer) does. Forward progress is a valid Ack or Nak that
frees at least one TLP. The count is 0 after core reset, returns to 0 at
each forward progress, and adds 1, modulo 4, for every replay that
REPLAY_COUNT counts. It takes both events one cycle after the cycle in
which they happen. A replay counts only when it
starts with TLPs left to send, so a Nak that frees every TLP starts none. A
Nak taken in the cycle in which a replay starts restarts it before its
first TLP is sent, and the restart counts again, as in REPLAY_COUNT. A Nak that arrives while a
replay waits to start joins that replay and adds nothing.

A replay that starts while the count is 3 is the fourth in a row without
progress. It sets STATUS bit 7 (replay-number rollover), and the count
wraps to 0 and counts on. A freeing Ack or Nak and a replay start in the
same cycle are taken in that order, so the replay counts as the first after
the progress. COMMAND.clear_counts and core reset
clear the bit. clear_counts leaves the count as it is, since it is the
state of the link and not a statistic.

The bit only reports the rollover. The block has no port on which to ask
for retraining, so the fourth replay is sent at once, where the Base
Specification has the transmitter wait for the retraining. The bit is set
in the cycle after the replay starts, and can be read over the ring from
the cycle after that. Whoever retrains the
link (the link layer or software) polls it, and clears it with
clear_counts.

5.3 Tags
--------

Each MRd takes the lowest free tag of 256 when its header is built. A tag
returned on rx_tag0 or rx_tag1 becomes free again. Two tags can be
returned in one cycle, the same tag twice counts once, and a returned tag
that is already free is ignored. A stream whose next TLP is a read waits
while no tag is free. The tag's entry in the outstanding-request table
(section 7.4) is written when the tag is taken.

After core reset every tag is held in use, because completions of reads
sent before the reset can still arrive. A held tag is freed when it is
returned, when COMMAND.release_tags is written, or when the completion
timeout, with the CPL_TIMEOUT value of the moment, has expired once after
the end of reset. Tags released this way are not counted in CPL_TIMEOUTS. A tag that
stays in use longer than CPL_TIMEOUT units of 256 cycles after it was
taken is freed and counted in CPL_TIMEOUTS. While the ring does not read
the outstanding-request table, it is freed within two more units when at
most nine other tags stay in use longer than 64 cycles meanwhile, and
within 19 more units at any load. Tags held
since core reset are released CPL_TIMEOUT + 1 units after the end of reset
at the latest.

5.4 Triggers
------------

A stream started by a descriptor with armed set waits, before each of its
TLPs, for a cycle in which rx_trigger[trigger] is high. One such cycle
releases one TLP of every stream armed on that trigger and waiting. A
stream released by a trigger is granted ahead of the others. A trigger
cycle is not kept for a stream that does not wait in it. A released stream
waits again once its TLP is granted, two cycles after the trigger cycle
when no other stream competes.

The trigger latency counts core_clk cycles. Cycle 0 is the cycle in which
rx_trigger is first high at the port, so the rising edge that ends it
samples the trigger. Cycle n is the first cycle in which the TLP's first
beat is on tx_data with tx_valid high. With no other traffic, n is at
most 10 for a header-only TLP, and 9 in this design.

5.5 Link ready
--------------

After core reset no TLP is sent until CONTROL.link_ready is set over the
ring. Software sets it only after the data link layer has restarted its
sequence numbers (next expected 0) and its flow-control credits, so that
the block's counts and the partner's agree.

6 Register ring
===============

6.1 Frames
----------

A frame is a series of 16-bit words sent on consecutive ring_clk cycles
with the frame bit high, and at least one idle cycle follows it. Word 0
is the header.

========== =======================================================
Bits       Field
========== =======================================================
15:12      node (hop count)
11:8       command
7:0        tag, returned in the response
========== =======================================================

The node forwards every frame it does not take one ring_clk cycle later,
unchanged except for the node field of a request, which it decrements.
It takes a request whose node field is 0. Responses (commands 8 and 9)
are always forwarded unchanged. The ring master must keep at most one
request outstanding, so the node never has to forward a frame while it
sends a response.

The table below gives the commands and their words after the header.

======= ================ ======================================================
Command Name             Words after the header
======= ================ ======================================================
1       register write   address, data
2       register read    address
3       store write      address, 8 data words (least significant first)
4       store read       address
8       response         request's address, then read data (1 word for a
                         register, 8 for a script or pattern entry, 4 for
                         an outstanding-request entry), none for a write
9       error response   request's address
======= ================ ======================================================

A response header is {4'h0, 8 or 9, the request's tag}.
A frame with an unknown command or a bad address is answered with an
error response once its header and address word have arrived. A frame
with fewer words than its command needs is discarded with no response.
Extra words at the end of a frame are ignored. While the core is in reset
every request gets an error response, and so does a request that a core
reset cuts. A store write cut in this way may or may not have written its
entry.

6.2 Store addresses
-------------------

The address word of a store command selects the store and the entry.

========== ===================================================
Bits       Field
========== ===================================================
15:13      store: 0 script, 1 pattern, 2 outstanding-request table
12:11      zero
10:0       entry (script 0 to 1023, pattern 0 to 2047, table 0 to 255)
========== ===================================================

The outstanding-request table can only be read. Store 3 to 7, nonzero
bits 12:11, a script entry above 1023, a table entry above 255 and a table
write are bad addresses. A store write is acknowledged once the entry has
been written, and a store read once the data has been read.

7 Registers
===========

7.1 Register map
----------------

Registers are 16 bits wide and lie in the core_clk domain. Reserved bits
read 0. The table below gives the map.

======= ================== ====== ======= ============================================
Address Name               Access Reset   Contents
======= ================== ====== ======= ============================================
00h     IDENT              RO     7447h   block identifier
01h     CONFIG             RO     --      [4:0] number of streams
02h     CONTROL            RW     0004h   [0] run, [1] gen3, [2] gen1, [3] link_ready
03h     STATUS             RO     --      see 7.2
04h     COMMAND            WO     0       [0] release_tags, [1] stop, [2] clear_counts
05h     SCRIPT_START       RW     0       [9:0] first descriptor
06h     INF_CREDIT         RW     0       [0] PH, [1] NPH, [2] CPLH, [3] PD, [4] NPD, [5] CPLD
07h     REQUESTER_ID       RW     0       requester and completer ID
08h     REPLAY_TIMEOUT     RW     0400h   replay timer limit in core_clk cycles
09h     CPL_TIMEOUT        RW     1000h   completion timeout in units of 256 cycles
0Ah     TLP_COUNT          RO     0       new TLPs sent, modulo 2^16
0Bh     REPLAY_COUNT       RO     0       replays started
0Ch     NAK_COUNT          RO     0       valid Naks
0Dh     IGNORED_ACKS       RO     0       ignored Acks and Naks
0Eh     CPL_TIMEOUTS       RO     0       tags freed by the completion timeout
0Fh     NEXT_SEQ           RO     0       [11:0] next sequence number
10h     ACKD_SEQ           RO     0FFFh   [11:0] last acknowledged sequence number
11h     FREE_TAGS          RO     0       [8:0] free tags
12h     SCRIPT_PC          RO     0       [9:0] descriptor being executed, or once
                                          the engine has stopped, the descriptor it
                                          executed last
13h     STREAM_BUSY        RO     0       [15:0] busy streams 0 to 15
14h     STREAM_BUSY_HI     RO     0       [3:0] busy streams 16 to 19
======= ================== ====== ======= ============================================

Writing CONTROL.run from 0 to 1 starts the script engine at
SCRIPT_START. Writing it to 0 stops the engine after the descriptor being
executed. A 0-to-1 write before the engine has stopped starts it again at
SCRIPT_START once the descriptor being executed is finished.

COMMAND.stop acts before its write is acknowledged. No TLP of a stream is
granted after that, and the TLPs granted before are still sent. These are
at most 8 beats when every TLP is one beat long, and otherwise at most 7
beats and one whole TLP. The script engine keeps running.

clear_counts zeroes the five counters and STATUS bit 7. An event in the
cycle in which clear_counts acts is not counted. The counters wrap modulo
2^16. A stream counts as idle (STREAM_BUSY, WAIT and STATUS bit 6) once the
crossbar has taken its last TLP, which can be a few cycles before that TLP
leaves the block. COMMAND reads as 0. A read of an address not in the map,
or a write to a read-only register, gets an error response.

7.2 STATUS
----------

======= ==================================================================
Bit     Meaning
======= ==================================================================
0       script engine running
1       gen3: core_clk runs from clk_g3
2       Gen1 beat enable active
3       link ready
4       replay in progress
5       tags held since core reset
6       every stream idle
7       replay-number rollover: a replay started while three replays had
        started since the last forward progress (section 5.2). Held until
        COMMAND.clear_counts or core reset
======= ==================================================================

Bits 15 to 8 are reserved. Bit 7 was added in release 1.3 and reads 0 in
earlier releases.

7.3 Descriptors
---------------

The script store holds 1,024 descriptors of 128 bits. The engine executes
them in order from SCRIPT_START, and entry 0 follows entry 1023. Bits 3:0
hold the opcode.

====== ======== ===============================================================
Opcode Name     Action
====== ======== ===============================================================
0      END      stop the engine, STATUS.0 falls
1      STREAM   load and start a stream (waits while that stream is busy)
2      WAIT     wait until every stream is idle
3      LOOP     bits 13:4 target, 29:14 count: jump to target count times
4      DELAY    bits 19:4: wait that many cycles
5-15   reserved treated as END
====== ======== ===============================================================

LOOP keeps one counter. When the counter is idle, the LOOP loads it with
count. While it is not zero, the LOOP decrements it and jumps. When it is
zero, the LOOP falls through and the counter becomes idle, so the body
runs count + 1 times. A STREAM descriptor has the fields below. Bits 17
and 63 are reserved and ignored, and so are unused bits of the other
opcodes.

========= =========== ============================================================
Bits      Field       Meaning
========= =========== ============================================================
8:4       stream      stream number (a number at or above CONFIG acts as END)
10:9      kind        0 MWr, 1 MRd, 2 CplD, 3 reserved (treated as MWr)
11        td          append the ECRC digest
13:12     source      0 LFSR, 1 counting, 2 pattern store, 3 LFSR
14        armed       each TLP waits for its trigger
16:15     trigger     trigger bit
27:18     length      DW per TLP, 0 means 1024
31:28     first_be    first DW byte enables
35:32     last_be     last DW byte enables
51:36     count       TLPs to send, 0 means 65536
62:52     start       pattern-store start beat
127:64    address     first address (MWr, MRd) or completion fields (CplD)
========= =========== ============================================================

MWr and MRd addresses advance by 4 x length bytes after each TLP. A CplD
stream repeats the same completion fields.

7.4 Outstanding-request table
-----------------------------

Each tag has a 64-bit entry, written when the tag is taken.

========= ===========================================================
Bits      Field
========= ===========================================================
31:0      address[31:0] of the read
41:32     length
46:42     stream
63:48     time the tag was taken, in units of 256 core_clk cycles since
          the end of core reset, modulo 2^16
========= ===========================================================

8 Requests that meet
====================

The table below gives the outcome wherever two requests can meet on one
address or resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Ring write to a store entry while the engine reads that macro
     - The engine's read has the port first. The ring access waits for a
       cycle without a read, and after 32 cycles it takes the port while
       the engine stalls for one cycle. Whether a read of the same entry
       sees the old or the new data is free, so software rewrites only
       entries that the running script cannot reach.
   * - Ring read of a script or pattern entry
     - As for a write.
   * - Ring read of the outstanding-request table against tag allocation
     - Tag allocation writes first. A read that has waited 16 cycles takes
       the port and allocation pauses for one cycle.
   * - Two tags returned in one cycle
     - Both are freed, and the same tag twice is freed once.
   * - A tag returned and taken again
     - A returned tag can be taken again from the third cycle after its
       return. Which free tag is lowest is decided in the cycle of the
       header build, so the order is otherwise free.
   * - Nak during a replay
     - Taken once the TLP being sent has ended. The replay then restarts
       from the oldest unacknowledged TLP. The restart is a replay, as in
       REPLAY_COUNT, and counts. A Nak that frees nothing, taken while the
       count is 3, sets STATUS bit 7 when the restart begins.
   * - Ack during a replay
     - Frees TLPs at once. Which freed TLPs can still be sent is given in
       section 5.2. An Ack that frees TLPs returns the replay count to 0, and the replay that runs
       goes on without counting again.
   * - Nak that frees TLPs and so starts a replay
     - The count returns to 0. The replay starts later, at the earliest two
       cycles after the Nak is taken, and counts as the first after that
       progress. A Nak that frees every TLP starts no
       replay and nothing counts.
   * - Replay timeout in the cycle of an Ack that frees TLPs
     - The timeout still requests a replay, which starts at the earliest two
       cycles later and counts as the first after the Ack. If the Ack freed
       every TLP, no replay runs.
   * - Ack that frees TLPs in the cycle in which a replay starts
     - The Ack is taken first, and the replay counts as the first after it.
       STATUS bit 7 is not set by it. If the Ack freed every TLP, no replay
       runs and nothing counts.
   * - COMMAND.clear_counts in the cycle in which STATUS bit 7 is set
     - The set wins and the bit reads 1, so that no rollover is lost.
       REPLAY_COUNT is cleared in that cycle as usual, so it can read 0
       with the bit set.
   * - STATUS read in the cycle in which bit 7 is set
     - The read returns 0 and the next read returns 1.
   * - Replay start with the replay count at 3 and STATUS bit 7 already set
     - The bit stays set, and the count wraps to 0 and counts on.
   * - Rate switch during a replay
     - core_clk pauses and the replay, its count and STATUS bit 7 go on
       unchanged at the new rate.
   * - Ack or Nak while the core is in reset
     - Ignored.
   * - Ring request while the core is in reset
     - Error response, no access.
   * - Rate switch during traffic
     - core_clk pauses for less than 10 ns, no beat is lost or repeated,
       and traffic continues at the new rate. The CONTROL write is
       acknowledged before the pause, so software polls STATUS.gen3 to
       see the new rate.
   * - Gen1 enabled or disabled during traffic
     - Takes effect at a cycle boundary of tx_beat. No beat is lost or
       repeated.
   * - Two streams armed on one trigger
     - Both are released, and the arbiter orders them round robin.
