.. =========================================================================
.. replay_model.rst   Lakeshore-TPG replay and credit-gate models
.. =========================================================================

==========================
Lakeshore-TPG Replay Model
==========================

1 Models
========

The replay rules and the credit gate's single-cycle loop are checked with two
Murphi models. The message model (``model/murphi/replay_link.m``) holds the
transmitter and its link partner as state machines that exchange TLPs, Acks
and Naks. The cycle model (``model/murphi/gate_pipeline.m``) holds the
arbiter's grant at stage 3, stages 4 to 8, the replay index with its
pending-entry register, the data store pointers, the credit counters, the
tags and the replay engine, and advances them one core clock cycle per rule.
It runs twice, once with the class bits of the original plan and once with
the margin bits of the Lakeshore-TPG Specification (section 2.3), which the
RTL implements. Both models are explicit-state models checked by rumur
(Debian package ``rumur`` 2025.02.02) on two threads.

Both models run at the smallest sizes at which requests still collide. The
table below compares them with the block.

.. list-table::
   :header-rows: 1

   * - Item
     - Block
     - Message model
     - Cycle model
   * - Sequence number
     - 12 bits
     - 3 bits
     - 3 bits
   * - Replay-index entries
     - 512, two to a word
     - 4
     - 4, two to a word
   * - Replay data beats
     - 2,048
     - 6
     - 5
   * - TLP length
     - 1 to 18 beats
     - 1 or 2 beats
     - 1 or 2 beats posted, 1 beat read
   * - Header credit counters
     - 8 bits
     - none
     - 2 bits, receive buffer of 2
   * - Data credit counter (PD)
     - 12 bits
     - none
     - 3 bits, receive buffer of 3
   * - Tags
     - 256
     - none
     - 2
   * - Streams
     - 4 to 20
     - one source
     - one posted, one read

Four entries with TLPs of up to two beats need up to eight beats, so the
index and the data store run out in turn. The modulo credit rule is exact only
while a single need is below 2^(n-1), which holds for these widths as it does
for 8-bit and 12-bit counters.

Every address and sequence computation in both models is modular. Each stored
state is therefore rotated so that the free pointer sits on the last beat and
ACKD_SEQ lies in the lower half of the sequence space, and in the cycle model
each credit counter and its limit are shifted together until the consumed
count is one short of wrapping. This keeps one copy of states that differ only
by such a rotation. Parking the pointers this way also makes most new TLPs
straddle the end of the store and most consumptions wrap their counter.

2 Message model
===============

2.1 Transmitter
---------------

A new TLP is sent when no replay is running and an index entry and its beats
are free. It takes NEXT_SEQ, the entry NEXT_SEQ mod 4 and consecutive beats
from the write pointer. Acks, Naks and the replay timer follow the
Lakeshore-TPG Interface (section 5.2). A valid Ack or Nak n frees the entries
of every TLP up to n and moves the free pointer to the start of TLP n+1, read
from the index, or to the write pointer when nothing is left. The replay timer
may expire in any state with an outstanding TLP and no replay. A replayed TLP
is read back from the index and the data store, and its length is the
distance to the next TLP's start.

2.2 Link partner and wire
-------------------------

The wire is two ordered queues, two TLPs towards the partner and two DLLPs
back. The partner accepts only the next expected sequence number, discards
and acknowledges a duplicate, and answers a TLP ahead of the expected number
with one Nak until the expected TLP arrives. The wire may lose a TLP or a DLLP
and may corrupt a TLP, which the partner answers with a Nak. A rule that
stops all losses can fire at any time.

2.3 Checks
----------

The message model checks the properties below. A message that its receiver
does not expect in its state stops the check.

.. list-table::
   :header-rows: 1

   * - Property
     - Checked as
   * - Ownership
     - A new TLP never takes an entry or beat that is in use. Entries in use are
       exactly those of outstanding TLPs, beats in use lie between the free and
       write pointers, and every stored beat belongs to an outstanding TLP.
   * - Data
     - Every TLP the partner accepts, and every duplicate it discards, carries
       the beats it was first sent with, in order and complete.
   * - Order
     - The partner accepts each sequence number once and in order, a TLP ahead
       of the expected one arrives only after a loss, and the partner never
       holds a TLP the transmitter has purged or has not sent.
   * - Progress
     - From every reachable state, a state is reachable in which losses have
       stopped, every TLP is acknowledged and the wire is empty. No state is
       left without a move.

3 Cycle model
=============

3.1 Pipeline
------------

Each rule is one core clock cycle in which every register takes its next
value from the registers and inputs of that cycle. The inputs are the
registered copy of tx_ready, the arbiter's choice among the eligible streams,
the length of the posted stream's next TLP and at most one event. The events
are an Ack or Nak naming a TLP whose last beat has left stage 8, an expiry of
the replay timer, a credit return and a tag return. The stage registers 3 to 7
hold one beat each, so a two-beat TLP fills two of them. Stage 6 takes the
tag of a read, and stage 8 consumes credits, assigns the sequence number and
allocates the index entry and data beats.

The replay index macro is written one cycle after the odd entry of a pair is
assigned. The port reads in the other cycles, purge reads first, and a read
of the entry in the pending register is served from that register. The read
result is used in the cycle after the read.

3.2 Eligibility
---------------

Two eligibility schemes are checked, each in its own run. The table below
gives their bits.

.. list-table::
   :header-rows: 1

   * - Scheme
     - Bits, registered per stream
     - Selection
   * - Class bits
     - Credits and tags of the stream's class, and replay space, each against
       the free counts less the needs of every granted TLP not yet past the
       gate, once plainly and once less the largest need of one more grant.
     - The class term takes the safe bit after a grant of the stream's class
       in the last cycle. The replay-space term takes it after any grant in
       the last cycle.
   * - Margin bits
     - Every resource at once, from the free counts less those needs as taken
       one cycle earlier and from the stream's present needs, once plainly and
       once with a margin of two in every count.
     - The margin bit is used after a grant in either of the last two cycles.
       A stream whose needs change does not request in the next cycle.

The margin bits take the room as the free counts less the needs of every
granted TLP that has not passed the gate. The RTL keeps a consumed TLP in its
reservations for two more cycles and reads the free counts a cycle late, so
its room is never larger than the model's.

3.3 Check modes
---------------

A single run of the whole model did not finish within the time limit, so the
cycle model starts in one of three modes and explores their states together.
The table below lists what each mode holds and how many states it has.

.. list-table::
   :header-rows: 1

   * - Mode
     - Stages
     - Credits and tags
     - Replay space
     - Events
     - States, class bits
     - States, margin bits
   * - CREDIT_CHECK
     - 3 to 8
     - finite
     - left out
     - credit and tag returns
     - 15,987
     - 59,279
   * - SPACE_CHECK
     - 3 to 8
     - infinite, unlimited
     - index and data store
     - Acks
     - 1,186,881
     - 2,460,353
   * - REPLAY_CHECK
     - 8 only
     - infinite, unlimited
     - index and data store
     - Acks, Naks, timer
     - 108,081
     - 108,081

In REPLAY_CHECK any TLP that fits after the cycle's allocation is placed in
the stage 8 input register, which stands in for the arbiter's promise, so
this mode is the same in both runs. The split rests on two facts. A stream is
granted only when all its terms hold, so each term is sound if it is sound
alone. During a replay the pipeline advances while the stage 8 input holds no
first beat and halts otherwise, which is one of the tx_ready patterns that the
first two modes already explore.

3.4 Checks
----------

The cycle model checks the properties below after every cycle.

.. list-table::
   :header-rows: 1

   * - Property
     - Checked as
   * - Fit
     - The gate never sees a TLP beyond its credit limit, without a free index
       entry or without room in the data store.
   * - Credits
     - Consumed credits never exceed the receive buffer, and each counter
       agrees with the credits held.
   * - Tags
     - Header build always finds a free tag, and the free count covers every
       read that holds one.
   * - Ownership
     - No index entry or data beat is written while its TLP is outstanding.
       The index is written at most every second cycle, and the data store is
       never read and written in one cycle.
   * - Index reads
     - Every read for a purge or a replay returns the first beat of its TLP,
       including reads served from the pending register.
   * - Replay data
     - A replay reads only beats of the TLP it sends, never a beat not yet
       written, and sends each TLP with its original length.
   * - Progress
     - In CREDIT_CHECK and REPLAY_CHECK, from every reachable state a state is
       reachable in which the pipeline is empty, every TLP is acknowledged,
       every credit and tag is returned and both streams are eligible. In every
       mode no state is left without a move.

4 Decisions
===========

The models needed the decisions below where the specification leaves a
choice. Each is what the RTL must do.

1. A TLP takes all its data beats when its first beat passes stage 8. The
   write pointer advances by the full beat count at once, and the later beats
   are written at addresses counted up from the TLP's start.
2. The free beat count is 2,048 less (write pointer minus free pointer) mod
   2,048. Equal pointers mean a full store while any TLP is outstanding and an
   empty one otherwise.
3. Eligibility subtracts every granted TLP whose first beat has not yet passed
   the gate, which includes the TLP in the stage 8 input register, until the
   free counts have taken it.
4. Eligibility compares the available credits, (limit - consumed) mod 2^n, as
   a plain number with the sum of the needs. Only the gate itself applies the
   modulo rule.
5. A read takes its tag at stage 6, and its tag term subtracts the reads
   granted and not yet past stage 6 from the free tags.
6. With class bits, every stream of a class uses its safe bit in the cycle
   after a grant of that class, the granted stream included. Its bit was
   computed against its previous TLP, which is safe because the largest need
   of the class covers the next one.
7. With class bits, the replay-space term is separate. After a grant of any
   class it subtracts one more index entry and the largest beat count of any
   class.
8. With margin bits, the margin is two in every count, and a stream whose
   needs change does not request in the next cycle. Neither can be dropped
   (section 5).
9. The index port serves the pair write first, in the cycle after the odd
   entry is assigned, then a purge read, then a replay read.
10. A valid Ack or Nak frees the index entries and moves ACKD_SEQ in the cycle
    it is taken. The free pointer moves when the read of entry n+1 returns. A
    later Ack replaces a purge read still waiting, and the older result is
    dropped. When nothing is left, the free pointer takes the write pointer at
    once.
11. The replay engine reads the entry of each TLP it sends and the entry of the
    next TLP. The next start, or the write pointer for the newest TLP, ends the
    TLP, so the index needs no beat count.
12. The replay engine uses a read result only while its TLP is still
    outstanding. Between TLPs it compares its sequence number with ACKD_SEQ and
    moves to the oldest outstanding TLP when the next one has been purged.
13. A TLP being replayed completes, also when an Ack purges it meanwhile, and
    a Nak taken during it restarts the replay from ACKD_SEQ + 1 afterwards.
14. During a replay the later beats of a TLP whose first beat already passed
    stage 8 still pass it, and the replay sends no beat in those cycles.
15. Stages 4 to 7 stall as a whole, without closing gaps, while the registered
    tx_ready is low or while a replay holds a first beat at stage 8. The stage
    3 register may load a grant during a stall only when it is empty.
16. A Nak naming ACKD_SEQ replays every outstanding TLP.

5 Findings and directed tests
=============================

Each counterexample the models produced is listed below as a directed test for
the testbench. The first three came from versions of the cycle model that
decisions 1, 3 and 12 replaced. The others come from the broken copies under
``tests/cases``, which ``make model`` runs on every call.

``replay_tail_beat_space``
   Hold back Acks until 33 data beats are free. Send two 17-beat writes back
   to back. The second must wait for an Ack, because the first one's later
   beats are allocated when its first beat passes the gate. No outstanding
   beat may be overwritten. (Found with a write pointer that advanced one beat
   at a time.)

``replay_credit_gate_input``
   Leave two posted header credits available and hold tx_ready low while one
   posted write waits at the credit gate. At most one more posted write may be
   granted before the credits return, and the consumed count must never pass
   the limit. (Found with eligibility that left out the stage 8 input.)

``replay_read_after_purge``
   Start a replay, then Ack its first TLP in the cycle in which the replay
   reads that TLP's index entry. The replay must drop the result and continue
   from the oldest outstanding TLP.

``replay_skip_purged``
   Nak with four TLPs outstanding. While the replay sends the first, Ack the
   second and third. The replay must send the fourth next, with its original
   sequence number and data, and nothing else. (Found with the skip removed.)

``replay_space_cross_class``
   Hold back Acks until 511 TLPs are outstanding or in stages 4 to 8, so one
   index entry is free. Grant a one-beat posted write and, in the next cycle, a
   one-beat read from another stream. The read must wait for an Ack, and no
   index entry may be overwritten. (Found with class bits and the replay-space
   term folded into them.)

``replay_margin_three_reads``
   Hold back completions until two tags are free, then let three streams of
   one-beat reads request together. At most two reads may be granted before a
   tag returns, and no tag may be issued twice. (Found with margin bits and a
   margin of one.)

``replay_margin_new_needs``
   Hold back Acks until 10 data beats are free. Let one stream end a
   descriptor of one-beat writes and start one of 18-beat writes. The first
   18-beat write must wait for Acks, the gate must never hold a TLP for lack
   of room, and no outstanding beat may be overwritten. (Found with margin
   bits and no settling cycle after the needs change.)

The class-bit copy without the separate replay-space term stops on the trace
below (four entries, one-beat TLPs).

.. code-block:: text

   Rule "cycle", ready: true, g: POSTED_THEN_ONE fired.   pipe[6]:POSTED_ONLY
   Rule "cycle", ready: true, g: READ_GRANT fired.        pipe[3]:READ
   ...                                                    outstanding:4
   Assertion failed: gate sees a TLP with no free index entry

The margin bits hold in the same case, so the margin of two also covers what
the separate replay-space term covers.

6 Results
=========

The table below gives the runs of ``make model`` on this machine, on two
threads, while other jobs shared it.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - Message model
     - 1,356,790
     - 5,683,089
     - 63 to 74 s
     - pass
   * - Cycle model, class bits
     - 1,310,949
     - 7,574,061
     - 84 to 85 s
     - pass
   * - Cycle model, margin bits
     - 2,627,713
     - 12,056,718
     - 133 to 141 s
     - pass
   * - Message model, skip removed
     - under 1,500
     - under 3,000
     - under 1 s
     - fails as intended
   * - Class bits, replay-space term removed
     - about 52,000
     - about 240,000
     - 2 s
     - fails as intended
   * - Margin bits, margin of one
     - about 15,000
     - about 47,000
     - under 1 s
     - fails as intended
   * - Margin bits, no settling cycle
     - about 340,000
     - about 1,850,000
     - 14 s
     - fails as intended

The counts of the broken copies vary between runs, because the two threads
reach the failing state in a different order. Every cover point in both
models is reached, so each collision that the models name (full index, full
store, Nak and Ack during a replay, a purged TLP skipped or cut off
mid-replay, a pending-register read, a superseded purge read, a read granted
right after a posted TLP, and every credit and tag used up) occurs in the
explored states.

7 What the models leave out
===========================

The limit of five minutes a run forced these cuts.

- The cycle model never combines finite credits and tags with replays, and
  never combines the replay engine with stages 3 to 7 (section 3.3).
- SPACE_CHECK, the largest mode, is not covered by the progress property. Its
  deadlocks are searched only as states without a move, which is where a stuck
  purge or an eligibility bit that never returns ends once every TLP is
  acknowledged.

These are left out by design of the models.

- Invalid Acks and Naks are never generated, because an honest partner sends
  none. The path that ignores and counts them is left to the testbench.
- DLLP corruption is modelled as loss. The replay counter, link retraining,
  ECRC and LCRC, the output register and the skid buffer are not modelled.
  tx_ready appears only as its registered copy, free in every cycle.
- The model stalls stages 4 to 8 on the registered tx_ready, whereas the
  specification stalls stages 4 to 6. It treats a failed gate check as an
  error, where the RTL holds the pipeline, and it lets every index entry be
  used, where the block stops at 511 outstanding TLPs.
- How replayed beats obtain their LCRC at stage 9 is not modelled. The TLP's
  part of the LCRC is computed at stage 7, which a replayed beat does not
  pass.
- Completions (CPL class) and more than one stream per class are left out, the
  infinite-credit bits are checked only all set or all clear, and a returned
  tag is free from the next cycle.
- At most one event happens in a cycle, so an Ack and a credit return never
  meet in one cycle.
- The index read result is used one cycle after the read, whereas the RTL
  registers the macro output once more. Entries of outstanding TLPs never
  change and every result is matched with its purpose when it is used, so the
  extra cycle should only delay the free pointer and the replay. That argument
  is not checked.
- The replay timer is abstract and may expire in any cycle with an outstanding
  TLP and no replay.

8 Running the checks
====================

``make model`` builds each verifier, runs the message model and both runs of
the cycle model with a limit of 300 s each, and then runs the four broken
copies, which must fail with their expected message. It fails on any error,
failed property, deadlock, uncovered point, time-out or missing tool. Logs are
written next to the verifiers in ``build/model``. The check does not run in
CI.
