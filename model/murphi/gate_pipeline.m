-- ============================================================================
-- gate_pipeline.m
-- Credit gate, replay index and replay engine, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  SEQ_COUNT    : 8;     -- 3-bit sequence numbers
  INDEX_COUNT  : 4;     -- two index words of two entries
  BEAT_COUNT   : 5;     -- replay data store
  MAX_BEATS    : 2;     -- largest TLP of any class
  TAG_COUNT    : 2;

  -- receive-side buffer sizes, in credits
  PH_CAP       : 2;
  PD_CAP       : 3;
  NPH_CAP      : 2;

  -- false for class bits with a separate replay-space term, true for bits
  -- two cycles old with a margin of two in every count
  MARGIN_BITS  : false;
  MARGIN       : 2;

type
  Seq         : 0..SEQ_COUNT-1;
  Distance    : 0..SEQ_COUNT-1;
  Entry       : 0..INDEX_COUNT-1;
  Beat        : 0..BEAT_COUNT-1;
  BeatCount   : 0..BEAT_COUNT;
  Length      : 1..MAX_BEATS;
  Stage       : 3..7;
  TagCount    : 0..TAG_COUNT;
  CreditValue : 0..7;
  Held        : 0..3;

  -- beat in a stage register, so a two-beat TLP fills two
  Slot        : enum { IDLE, POSTED_ONLY, POSTED_FIRST, POSTED_SECOND, READ };
  Stream      : enum { NOBODY, POSTED_STREAM, READ_STREAM };

  -- arbiter outcome, with the posted stream's next length
  Grant       : enum { NO_GRANT, POSTED_THEN_ONE, POSTED_THEN_TWO, READ_GRANT };
  Counter     : enum { PH, PD, NPH };
  Event       : enum { QUIET, ACK, NAK, TIMEOUT, RETURN_PH, RETURN_PD,
                       RETURN_NPH, RETURN_TAG };

  -- CREDIT_CHECK runs stages 3 to 8 with finite credits and tags and with
  -- replay space left out. SPACE_CHECK runs them with infinite credits,
  -- unlimited tags, the replay index and data store, and Acks. REPLAY_CHECK
  -- leaves out stages 3 to 7, puts any TLP that fits straight into the
  -- stage 8 input register and adds Naks and the replay timer.
  Mode        : enum { CREDIT_CHECK, SPACE_CHECK, REPLAY_CHECK };

  BeatOwner   : record
                  owner : Seq;
                  first : boolean;
                end;

  Eligibility : record
                  class_plain : boolean;
                  class_safe  : boolean;
                  space_plain : boolean;
                  space_safe  : boolean;
                end;

  Count       : -12..12;

  -- free counts less the needs of TLPs granted and not yet past the gate
  Room        : record
                  ph      : Count;
                  pd      : Count;
                  nph     : Count;
                  tags    : Count;
                  entries : Count;
                  beats   : Count;
                end;

-- ============================================================================
-- State
-- ============================================================================

var
  mode          : Mode;
  infinite      : array[Counter] of boolean;

  -- stage 3 and the streams
  posted_length : Length;
  eligible      : array[Stream] of Eligibility;
  last_grant    : Stream;

  -- margin bits only
  prev_grant    : Stream;
  room          : Room;
  settling      : boolean;

  -- stages 4 to 8, by the register at the end of each stage
  pipe          : array[Stage] of Slot;

  -- credit gate
  consumed      : array[Counter] of CreditValue;
  limit         : array[Counter] of CreditValue;
  tags_free     : TagCount;
  next_seq      : Seq;
  ackd_seq      : Seq;
  outstanding   : Distance;     -- TLPs after ACKD_SEQ and before NEXT_SEQ

  -- replay index: macro, pending even entry, pair write register
  index_mem     : array[Entry] of Beat;
  pend_start    : Beat;
  pair_valid    : boolean;
  pair_seq      : Seq;
  pair_even     : Beat;
  pair_odd      : Beat;

  -- index read result register
  read_valid    : boolean;
  read_purge    : boolean;
  read_seq      : Seq;
  read_start    : Beat;

  -- data store pointers, second-beat address, purge waiting for its read
  write_ptr     : Beat;
  free_ptr      : Beat;
  tail_ptr      : Beat;
  purge_valid   : boolean;
  purge_seq     : Seq;

  -- replay engine
  replaying     : boolean;
  replay_seq    : Seq;
  replay_start  : Beat;
  replay_stop   : Beat;
  replay_sent   : 0..MAX_BEATS;
  replay_nak    : boolean;

  -- observer
  held          : array[Counter] of Held;
  beat_owner    : array[Beat] of BeatOwner;
  entry_length  : array[Entry] of Length;

-- ============================================================================
-- Sequence arithmetic
-- ============================================================================

function seq_add(s: Seq; k: Distance): Seq;
begin
  return (s + k) % SEQ_COUNT;
end;

function seq_dist(first: Seq; second: Seq): Distance;
begin
  return (second + SEQ_COUNT - first) % SEQ_COUNT;
end;

function is_unacked(s: Seq): boolean;
begin
  return seq_dist(ackd_seq, s) >= 1 & seq_dist(ackd_seq, s) <= outstanding;
end;

-- The even entry of the newest TLP waits in the pending register until its
-- odd partner is assigned.
function is_pending(s: Seq): boolean;
begin
  return next_seq % 2 = 1 & s = seq_add(next_seq, SEQ_COUNT-1);
end;

-- ============================================================================
-- Stage contents
-- ============================================================================

function is_first(s: Slot): boolean;
begin
  return s = POSTED_ONLY | s = POSTED_FIRST | s = READ;
end;

function is_posted(s: Slot): boolean;
begin
  return s = POSTED_ONLY | s = POSTED_FIRST;
end;

function beats_of(s: Slot): 0..MAX_BEATS;
begin
  if s = POSTED_ONLY | s = READ then
    return 1;
  elsif s = POSTED_FIRST then
    return 2;
  end;
  return 0;
end;

function need_of(c: Counter; s: Slot): 0..MAX_BEATS;
begin
  if c = PH then
    return (is_posted(s) ? 1 : 0);
  elsif c = PD then
    return (is_posted(s) ? beats_of(s) : 0);
  end;
  return (s = READ ? 1 : 0);
end;

function tagged_reads(): 0..2;
begin
  return (pipe[6] = READ ? 1 : 0) + (pipe[7] = READ ? 1 : 0);
end;

-- ============================================================================
-- Resources
-- ============================================================================

function modulus(c: Counter): 4..8;
begin
  return (c = PD ? 8 : 4);
end;

function capacity(c: Counter): Held;
begin
  if c = PH then
    return PH_CAP;
  elsif c = PD then
    return PD_CAP;
  end;
  return NPH_CAP;
end;

function available(c: Counter): CreditValue;
begin
  return (limit[c] + modulus(c) - consumed[c]) % modulus(c);
end;

-- the gate's check, (limit - (consumed + need)) mod 2^n <= 2^(n-1)
function gate_fits(c: Counter; need: 0..MAX_BEATS): boolean;
begin
  return infinite[c]
         | (limit[c] + 2 * modulus(c) - consumed[c] - need) % modulus(c) <= modulus(c) / 2;
end;

function tags_limited(): boolean;
begin
  return mode = CREDIT_CHECK;
end;

function space_limited(): boolean;
begin
  return mode != CREDIT_CHECK;
end;

-- Equal pointers mean a full store whenever a TLP is outstanding.
function beats_used(): BeatCount;
var
  span : BeatCount;
begin
  if outstanding = 0 then
    return 0;
  end;
  span := (write_ptr + BEAT_COUNT - free_ptr) % BEAT_COUNT;
  return (span = 0 ? BEAT_COUNT : span);
end;

function span_of(start: Beat; stop: Beat): BeatCount;
var
  span : BeatCount;
begin
  span := (stop + BEAT_COUNT - start) % BEAT_COUNT;
  return (span = 0 ? BEAT_COUNT : span);
end;

-- ============================================================================
-- Eligibility
-- ============================================================================

function credit_room(c: Counter; need: 0..12): boolean;
begin
  return infinite[c] | available(c) >= need;
end;

function tag_room(need: 0..5): boolean;
begin
  return !tags_limited() | tags_free >= need;
end;

-- Margin bits. Each is computed from last cycle's room and the stream's
-- present needs, so it is used two cycles after the room was taken. The
-- grants of those two cycles are covered by the margin, and a stream whose
-- needs changed waits one cycle so that its bits are computed with the new
-- ones.
function room_fits(s: Stream; margin: 0..MARGIN): boolean;
var
  len : Length;
begin
  len := (s = POSTED_STREAM ? posted_length : 1);
  if space_limited() & (room.entries - margin < 1 | room.beats - margin < len) then
    return false;
  end;
  if s = POSTED_STREAM then
    return (infinite[PH] | room.ph - margin >= 1)
           & (infinite[PD] | room.pd - margin >= len);
  end;
  return (infinite[NPH] | room.nph - margin >= 1)
         & (!tags_limited() | room.tags - margin >= 1);
end;

-- A room is compared with nothing above MARGIN + MAX_BEATS, so larger values
-- are stored as that one, and negative ones as zero.
function capped(v: Count): Count;
begin
  if v < 0 then
    return 0;
  elsif v > MARGIN + MAX_BEATS then
    return MARGIN + MAX_BEATS;
  end;
  return v;
end;

procedure set_margin_bits(ph: 0..10; pd: 0..10; nph: 0..10; tlps: 0..5;
                          beats: 0..10; untagged: 0..3);
begin
  for s: Stream do
    if s != NOBODY then
      eligible[s].class_plain := room_fits(s, 0);
      eligible[s].class_safe := room_fits(s, MARGIN);
      eligible[s].space_plain := true;
      eligible[s].space_safe := true;
    end;
  end;

  room.ph := (infinite[PH] ? 0 : capped(available(PH) - ph));
  room.pd := (infinite[PD] ? 0 : capped(available(PD) - pd));
  room.nph := (infinite[NPH] ? 0 : capped(available(NPH) - nph));
  room.tags := (tags_limited() ? capped(tags_free - untagged) : 0);
  room.entries := (space_limited() ? capped(INDEX_COUNT - outstanding - tlps) : 0);
  room.beats := (space_limited() ? capped(BEAT_COUNT - beats_used() - beats) : 0);
end;

-- Needs of every granted TLP whose first beat has not yet passed the gate
-- are summed once, then each bit compares a free count less those needs with
-- the stream's next TLP. The safe bits also take off the largest need that
-- one more grant can add.
procedure set_eligibility();
var
  ph       : 0..10;
  pd       : 0..10;
  nph      : 0..10;
  tlps     : 0..5;
  beats    : 0..10;
  untagged : 0..3;
  entries  : Distance;
  room     : BeatCount;
  slot     : Slot;
begin
  ph := 0;
  pd := 0;
  nph := 0;
  tlps := 0;
  beats := 0;
  untagged := 0;
  for k: Stage do
    slot := pipe[k];
    if slot = POSTED_ONLY then
      ph := ph + 1;
      pd := pd + 1;
      tlps := tlps + 1;
      beats := beats + 1;
    elsif slot = POSTED_FIRST then
      ph := ph + 1;
      pd := pd + 2;
      tlps := tlps + 1;
      beats := beats + 2;
    elsif slot = READ then
      nph := nph + 1;
      tlps := tlps + 1;
      beats := beats + 1;
      if k <= 5 then
        untagged := untagged + 1;
      end;
    end;
  end;

  if MARGIN_BITS then
    set_margin_bits(ph, pd, nph, tlps, beats, untagged);
    return;
  end;

  -- credits and tags
  eligible[POSTED_STREAM].class_plain := credit_room(PH, ph + 1)
                                         & credit_room(PD, pd + posted_length);
  eligible[POSTED_STREAM].class_safe  := credit_room(PH, ph + 2)
                                         & credit_room(PD, pd + posted_length + MAX_BEATS);
  eligible[READ_STREAM].class_plain   := credit_room(NPH, nph + 1) & tag_room(untagged + 1);
  eligible[READ_STREAM].class_safe    := credit_room(NPH, nph + 2) & tag_room(untagged + 2);

  -- replay space
  if space_limited() then
    entries := INDEX_COUNT - outstanding;
    room := BEAT_COUNT - beats_used();
    eligible[POSTED_STREAM].space_plain := entries >= tlps + 1
                                           & room >= beats + posted_length;
    eligible[POSTED_STREAM].space_safe  := entries >= tlps + 2
                                           & room >= beats + posted_length + MAX_BEATS;
    eligible[READ_STREAM].space_plain   := entries >= tlps + 1 & room >= beats + 1;
    eligible[READ_STREAM].space_safe    := entries >= tlps + 2 & room >= beats + 1 + MAX_BEATS;
  else
    eligible[POSTED_STREAM].space_plain := true;
    eligible[POSTED_STREAM].space_safe  := true;
    eligible[READ_STREAM].space_plain   := true;
    eligible[READ_STREAM].space_safe    := true;
  end;
end;

-- After a grant the class bit takes off the largest need of the stream's own
-- class. Replay space is shared, so its bit takes off the largest need of any
-- class after a grant of any class.
function is_eligible(s: Stream): boolean;
var
  class_ok : boolean;
  space_ok : boolean;
begin
  if MARGIN_BITS then
    if s = POSTED_STREAM & settling then
      return false;
    end;
    return (last_grant != NOBODY | prev_grant != NOBODY
            ? eligible[s].class_safe : eligible[s].class_plain);
  end;
  class_ok := (last_grant = s ? eligible[s].class_safe : eligible[s].class_plain);
  space_ok := (last_grant != NOBODY ? eligible[s].space_safe : eligible[s].space_plain);
  return class_ok & space_ok;
end;

-- ============================================================================
-- Cycle functions
-- ============================================================================

-- A registered copy of tx_ready stalls stages 4 to 8, and a replay stops the
-- first beat of a new TLP at stage 8.
function advances(ready: boolean): boolean;
begin
  return ready & !(replaying & is_first(pipe[7]));
end;

-- In REPLAY_CHECK the arbiter's promise is taken as given: a TLP reaches
-- stage 8 only when it fits after this cycle's allocation.
function source_fits(ready: boolean; new_length: Length): boolean;
var
  taken_entries : 0..1;
  taken_beats   : 0..MAX_BEATS;
begin
  taken_entries := 0;
  taken_beats := 0;
  if advances(ready) & is_first(pipe[7]) then
    taken_entries := 1;
    taken_beats := beats_of(pipe[7]);
  end;
  return (pipe[7] = IDLE | (advances(ready) & pipe[7] != POSTED_FIRST))
         & INDEX_COUNT - outstanding >= taken_entries + 1
         & BEAT_COUNT - beats_used() >= taken_beats + new_length;
end;

function grant_allowed(ready: boolean; grant: Stream; new_length: Length): boolean;
begin
  if grant = NOBODY then
    return true;
  elsif mode = REPLAY_CHECK then
    return grant = POSTED_STREAM & source_fits(ready, new_length);
  end;
  return (pipe[3] = IDLE | (advances(ready) & pipe[3] != POSTED_FIRST))
         & is_eligible(grant);
end;

-- An Ack or Nak can only name a TLP whose last beat has left stage 8.
function partner_may_name(d: 0..INDEX_COUNT): boolean;
begin
  return d + (pipe[7] = POSTED_SECOND ? 1 : 0) <= outstanding;
end;

function event_allowed(e: Event): boolean;
begin
  if e = ACK then
    return mode != CREDIT_CHECK;
  elsif e = NAK then
    return mode = REPLAY_CHECK;
  elsif e = TIMEOUT then
    return mode = REPLAY_CHECK & !replaying & outstanding > 0;
  elsif e = RETURN_PH then
    return !infinite[PH] & held[PH] > 0;
  elsif e = RETURN_PD then
    return !infinite[PD] & held[PD] > 0;
  elsif e = RETURN_NPH then
    return !infinite[NPH] & held[NPH] > 0;
  elsif e = RETURN_TAG then
    return tags_limited() & TAG_COUNT - tags_free - tagged_reads() > 0;
  end;
  return false;
end;

procedure consume(c: Counter; need: 0..MAX_BEATS);
begin
  if need > 0 then
    assert gate_fits(c, need) "gate sees a TLP beyond its credit limit";
    if !infinite[c] then
      assert held[c] + need <= capacity(c) "credits consumed past the receive side's limit";
      held[c] := held[c] + need;
    end;
    consumed[c] := (consumed[c] + need) % modulus(c);
  end;
end;

-- Entries of purged TLPs are kept undefined, so copy with care.
procedure copy_beat(var target: Beat; source: Beat);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  end;
end;

-- Free the entries and beats of every TLP up to n. Nothing may read them
-- afterwards, so their contents are dropped from the state.
procedure release(n: Seq);
var
  s : Seq;
begin
  s := ackd_seq;
  while s != n do
    s := seq_add(s, 1);
    undefine index_mem[s % INDEX_COUNT];
    undefine entry_length[s % INDEX_COUNT];
    for b: Beat do
      if !isundefined(beat_owner[b].owner) then
        if beat_owner[b].owner = s then
          undefine beat_owner[b];
        end;
      end;
    end;
    if is_pending(s) then
      undefine pend_start;
    end;
    if pair_valid & s = seq_add(pair_seq, SEQ_COUNT-1) then
      undefine pair_even;
    end;
    if pair_valid & s = pair_seq then
      undefine pair_odd;
    end;
  end;
  outstanding := outstanding - seq_dist(ackd_seq, n);
  ackd_seq := n;
end;

-- ============================================================================
-- State checks
-- ============================================================================

-- Run on every new state. The free pointer may lag behind a purge until its
-- index read returns, but never runs ahead of a beat in use.
procedure check_state();
var
  used  : BeatCount;
  owner : Seq;
begin
  assert outstanding = (seq_dist(ackd_seq, next_seq) + SEQ_COUNT - 1) % SEQ_COUNT
         & outstanding <= INDEX_COUNT
    "more outstanding TLPs than index entries";

  for c: Counter do
    assert infinite[c] | available(c) = capacity(c) - held[c]
      "credit counter disagrees with the credits held";
  end;

  assert !tags_limited() | tags_free + tagged_reads() <= TAG_COUNT
    "tag free count covers a read that holds a tag";

  for d: 1..INDEX_COUNT do
    if d <= outstanding then
      assert !isundefined(entry_length[seq_add(ackd_seq, d) % INDEX_COUNT])
        "outstanding TLP without its index entry";
    end;
  end;

  used := beats_used();
  for b: Beat do
    if !isundefined(beat_owner[b].owner) then
      owner := beat_owner[b].owner;
      assert (b + BEAT_COUNT - free_ptr) % BEAT_COUNT < used
        "beat in use outside the free and write pointers";
      assert seq_dist(ackd_seq, owner) >= 1 & seq_dist(ackd_seq, owner) <= outstanding
        "stored beat of an acknowledged TLP";
    end;
  end;
end;

procedure stop_replay();
begin
  replaying := false;
  undefine replay_seq;
  undefine replay_start;
  undefine replay_stop;
  replay_sent := 0;
  replay_nak := false;
end;

procedure restart_replay();
begin
  replaying := true;
  replay_seq := seq_add(ackd_seq, 1);
  undefine replay_start;
  undefine replay_stop;
  replay_sent := 0;
  replay_nak := false;
end;

-- ============================================================================
-- Canonical form
-- ============================================================================

-- All arithmetic is modular, so states that differ by a rotation of beat
-- addresses, by a multiple of the index size in sequence numbers or by the
-- same offset in a credit counter and its limit behave alike. Each state is
-- stored with the free pointer on the last beat, ACKD_SEQ in the lower half
-- and every consumed count one short of wrapping, so that the next TLP
-- straddles the end of the store and the counters wrap.
procedure rotate_beat(var b: Beat; shift: Beat);
begin
  if !isundefined(b) then
    b := (b + BEAT_COUNT - shift) % BEAT_COUNT;
  end;
end;

procedure rotate_seq(var s: Seq);
begin
  if !isundefined(s) then
    s := seq_add(s, INDEX_COUNT);
  end;
end;

procedure normalize();
var
  shift : Beat;
  old   : array[Beat] of BeatOwner;
  delta : CreditValue;
begin
  -- beats
  shift := (free_ptr + 1) % BEAT_COUNT;
  if shift != 0 then
    old := beat_owner;
    for b: Beat do
      beat_owner[b] := old[(b + shift) % BEAT_COUNT];
    end;
    for e: Entry do
      rotate_beat(index_mem[e], shift);
    end;
    rotate_beat(pend_start, shift);
    rotate_beat(pair_even, shift);
    rotate_beat(pair_odd, shift);
    rotate_beat(read_start, shift);
    rotate_beat(replay_start, shift);
    rotate_beat(replay_stop, shift);
    rotate_beat(tail_ptr, shift);
    rotate_beat(write_ptr, shift);
    free_ptr := BEAT_COUNT - 1;
  end;

  -- sequence numbers
  if ackd_seq >= INDEX_COUNT then
    rotate_seq(ackd_seq);
    rotate_seq(next_seq);
    rotate_seq(pair_seq);
    rotate_seq(read_seq);
    rotate_seq(purge_seq);
    rotate_seq(replay_seq);
    for b: Beat do
      rotate_seq(beat_owner[b].owner);
    end;
  end;

  -- credit counters
  for c: Counter do
    if consumed[c] != modulus(c) - 1 then
      delta := (modulus(c) - 1 + modulus(c) - consumed[c]) % modulus(c);
      consumed[c] := modulus(c) - 1;
      limit[c] := (limit[c] + delta) % modulus(c);
    end;
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

ruleset m: Mode do
  startstate "reset"
  begin
    mode := m;
    for c: Counter do
      infinite[c] := (m != CREDIT_CHECK);
      consumed[c] := 0;
      limit[c] := capacity(c);
      held[c] := 0;
    end;

    posted_length := 1;
    undefine eligible;
    for s: Stream do
      if s != NOBODY then
        eligible[s].class_plain := false;
        eligible[s].class_safe := false;
        eligible[s].space_plain := false;
        eligible[s].space_safe := false;
      end;
    end;
    last_grant := NOBODY;
    prev_grant := NOBODY;
    room.ph := 0;
    room.pd := 0;
    room.nph := 0;
    room.tags := 0;
    room.entries := 0;
    room.beats := 0;
    settling := false;
    for k: Stage do
      pipe[k] := IDLE;
    end;

    tags_free := TAG_COUNT;
    next_seq := 0;
    ackd_seq := SEQ_COUNT - 1;
    outstanding := 0;

    undefine index_mem;
    undefine pend_start;
    pair_valid := false;
    undefine pair_seq;
    undefine pair_even;
    undefine pair_odd;
    read_valid := false;
    undefine read_purge;
    undefine read_seq;
    undefine read_start;

    write_ptr := 0;
    free_ptr := 0;
    undefine tail_ptr;
    purge_valid := false;
    undefine purge_seq;

    stop_replay();

    undefine beat_owner;
    undefine entry_length;
  end;
end;

-- ============================================================================
-- One core clock cycle
-- ============================================================================

-- Every register takes its next value from this cycle's registers and
-- inputs. The inputs are the registered tx_ready, the arbiter's choice among
-- eligible streams, the length of the posted stream's next TLP and at most one
-- event from the receive side or the replay timer.
procedure cycle(ready: boolean; grant: Stream; new_length: Length; event: Event; n: Seq);
var
  old_next      : Seq;
  old_write     : Beat;
  old_unacked   : Distance;
  old_free      : BeatCount;
  old_last      : Slot;
  moving        : boolean;
  stage8_write  : boolean;
  replay_read   : boolean;
  want_purge    : boolean;
  want_start    : boolean;
  want_stop     : boolean;
  new_read      : boolean;
  new_purge     : boolean;
  new_seq       : Seq;
  new_start     : Beat;
  got_start     : boolean;
  got_stop      : boolean;
  word          : 0..1;
  slot          : Slot;
  s             : Seq;
  b             : Beat;
  span          : BeatCount;
begin
  old_next := next_seq;
  old_write := write_ptr;
  old_unacked := outstanding;
  old_free := BEAT_COUNT - beats_used();

  -- Nothing below reads this cycle's eligibility, so the next cycle's is
  -- written here.
  if mode != REPLAY_CHECK then
    set_eligibility();
  end;
  old_last := pipe[7];
  moving := advances(ready);

  -- --------------------------------------------------------------------------
  -- Replay index port
  -- --------------------------------------------------------------------------

  -- pair write
  if pair_valid then
    word := (pair_seq % INDEX_COUNT) / 2;
    for d: 1..INDEX_COUNT do
      if d <= outstanding then
        s := seq_add(ackd_seq, d);
        if (s % INDEX_COUNT) / 2 = word then
          assert s = pair_seq | s = seq_add(pair_seq, SEQ_COUNT-1)
            "index entry overwritten while unacknowledged";
        end;
      end;
    end;
    copy_beat(index_mem[word * 2], pair_even);
    copy_beat(index_mem[word * 2 + 1], pair_odd);
  end;

  -- reads in the free cycles, purge first
  want_purge := purge_valid
                & !(read_valid & read_purge & read_seq = purge_seq);
  want_start := replaying & !replay_nak & is_unacked(replay_seq)
                & isundefined(replay_start)
                & !(read_valid & !read_purge & read_seq = replay_seq);
  want_stop  := replaying & !replay_nak & is_unacked(replay_seq)
                & !isundefined(replay_start) & isundefined(replay_stop)
                & is_unacked(seq_add(replay_seq, 1))
                & !(read_valid & !read_purge & read_seq = seq_add(replay_seq, 1));

  new_read := !pair_valid & (want_purge | want_start | want_stop);
  if new_read then
    new_purge := want_purge;
    if want_purge then
      new_seq := purge_seq;
    elsif want_start then
      new_seq := replay_seq;
    else
      new_seq := seq_add(replay_seq, 1);
    end;
    if is_pending(new_seq) then
      cover "index read served from the pending register" true;
      new_start := pend_start;
    else
      new_start := index_mem[new_seq % INDEX_COUNT];
    end;
  end;

  -- last cycle's read result
  got_start := false;
  got_stop := false;
  if read_valid then
    if read_purge & purge_valid & read_seq = purge_seq then
      assert beat_owner[read_start].owner = read_seq & beat_owner[read_start].first
        "index read for a purge returns a wrong start";
      free_ptr := read_start;
      purge_valid := false;
      undefine purge_seq;
    elsif !read_purge & replaying & !replay_nak & is_unacked(read_seq)
          & read_seq = replay_seq & isundefined(replay_start) then
      got_start := true;
    elsif !read_purge & replaying & !replay_nak & is_unacked(read_seq)
          & read_seq = seq_add(replay_seq, 1) & isundefined(replay_stop) then
      got_stop := true;
    else
      cover "index read result dropped" true;
    end;
    if got_start | got_stop then
      assert beat_owner[read_start].owner = read_seq & beat_owner[read_start].first
        "index read for a replay returns a wrong start";
    end;
  end;

  -- --------------------------------------------------------------------------
  -- Stage 8: credit gate, sequence number, replay allocation
  -- --------------------------------------------------------------------------

  -- A TLP takes all its beats when its first beat passes, so the free count
  -- already covers a second beat that is still on its way.
  stage8_write := moving & pipe[7] != IDLE;
  if stage8_write then
    slot := pipe[7];
    if is_first(slot) then
      for c: Counter do
        consume(c, need_of(c, slot));
      end;
    end;
  end;

  if stage8_write & space_limited() then
    slot := pipe[7];
    if is_first(slot) then
      assert old_unacked < INDEX_COUNT "gate sees a TLP with no free index entry";
      assert old_free >= beats_of(slot) "gate sees a TLP with no room in the data store";

      assert isundefined(entry_length[next_seq % INDEX_COUNT])
        "index entry reassigned while unacknowledged";
      entry_length[next_seq % INDEX_COUNT] := beats_of(slot);

      for k := 0 to MAX_BEATS-1 do
        if k < beats_of(slot) then
          b := (write_ptr + k) % BEAT_COUNT;
          assert isundefined(beat_owner[b].owner) "data beat overwritten while unacknowledged";
          beat_owner[b].owner := next_seq;
          beat_owner[b].first := (k = 0);
        end;
      end;
      if slot = POSTED_FIRST then
        tail_ptr := (write_ptr + 1) % BEAT_COUNT;
      end;

      write_ptr := (write_ptr + beats_of(slot)) % BEAT_COUNT;
      next_seq := seq_add(next_seq, 1);
      outstanding := outstanding + 1;
    else
      assert beat_owner[tail_ptr].owner = seq_add(next_seq, SEQ_COUNT-1)
             & !beat_owner[tail_ptr].first
        "second beat written outside its TLP";
      undefine tail_ptr;
    end;
  end;

  -- pending entry and pair write register
  if pair_valid then
    assert !(stage8_write & space_limited() & is_first(old_last) & old_next % 2 = 1)
      "index written in two successive cycles";
  end;
  pair_valid := false;
  undefine pair_seq;
  undefine pair_even;
  undefine pair_odd;
  if stage8_write & space_limited() & is_first(old_last) then
    if old_next % 2 = 0 then
      pend_start := old_write;
    else
      pair_valid := true;
      pair_seq := old_next;
      copy_beat(pair_even, pend_start);
      pair_odd := old_write;
      undefine pend_start;
    end;
  end;

  -- --------------------------------------------------------------------------
  -- Stage 6 tag, stage registers and stage 3 grant
  -- --------------------------------------------------------------------------

  if moving & pipe[5] = READ & tags_limited() then
    assert tags_free > 0 "header build finds no free tag";
    tags_free := tags_free - 1;
  end;

  if mode = REPLAY_CHECK then
    if moving then
      pipe[7] := (old_last = POSTED_FIRST ? POSTED_SECOND : IDLE);
    end;
    if grant = POSTED_STREAM then
      pipe[7] := (new_length = 1 ? POSTED_ONLY : POSTED_FIRST);
    end;
  else
    if moving then
      slot := pipe[3];
      for k := 7 to 4 by -1 do
        pipe[k] := pipe[k-1];
      end;
      pipe[3] := (slot = POSTED_FIRST ? POSTED_SECOND : IDLE);
    end;
    if MARGIN_BITS then
      settling := grant = POSTED_STREAM & new_length != posted_length;
      prev_grant := last_grant;
    end;
    if grant = POSTED_STREAM then
      pipe[3] := (posted_length = 1 ? POSTED_ONLY : POSTED_FIRST);
      posted_length := new_length;
    elsif grant = READ_STREAM then
      pipe[3] := READ;
    end;
    cover "read granted right after a posted TLP" last_grant = POSTED_STREAM & grant = READ_STREAM;
    last_grant := grant;
  end;

  -- --------------------------------------------------------------------------
  -- Replay engine
  -- --------------------------------------------------------------------------

  -- During a replay only the second beat of a TLP already past the gate goes
  -- through stage 8, and the replay sends nothing in that cycle.
  replay_read := replaying & ready & old_last != POSTED_SECOND
                 & !isundefined(replay_start) & !isundefined(replay_stop)
                 & !(replay_sent = 0 & (replay_nak | !is_unacked(replay_seq)));
  assert !(replay_read & stage8_write) "data store read and written in one cycle";

  if replay_read then
    span := span_of(replay_start, replay_stop);
    b := (replay_start + replay_sent) % BEAT_COUNT;
    assert isundefined(tail_ptr) | b != tail_ptr "replay reads a beat not yet written";
    if is_unacked(replay_seq) then
      assert !isundefined(beat_owner[b].owner) "replay reads a free data beat";
      assert beat_owner[b].owner = replay_seq & beat_owner[b].first = (replay_sent = 0)
        "replay reads a beat of another TLP";
    else
      cover "TLP purged while it is replayed" true;
    end;

    if replay_sent + 1 < span then
      replay_sent := replay_sent + 1;
    else
      if is_unacked(replay_seq) then
        assert span = entry_length[replay_seq % INDEX_COUNT] "replayed TLP has the wrong length";
      end;
      if replay_nak then
        cover "replay restarts after a Nak" outstanding > 0;
        if outstanding = 0 then
          stop_replay();
        else
          restart_replay();
        end;
      elsif seq_add(replay_seq, 1) = next_seq then
        stop_replay();
      else
        replay_seq := seq_add(replay_seq, 1);
        replay_start := replay_stop;
        undefine replay_stop;
        replay_sent := 0;
      end;
    end;

  elsif replaying & replay_sent = 0 & (replay_nak | !is_unacked(replay_seq)) then
    -- between TLPs: act on a recorded Nak or skip purged TLPs
    cover "replay skips a purged TLP" !replay_nak & outstanding > 0;
    if outstanding = 0 then
      stop_replay();
    else
      restart_replay();
    end;

  elsif got_start then
    replay_start := read_start;
  elsif got_stop then
    replay_stop := read_start;
  elsif replaying & isundefined(replay_stop) & !isundefined(replay_start)
        & seq_add(replay_seq, 1) = next_seq then
    -- the newest TLP ends at the write pointer
    replay_stop := write_ptr;
  end;

  -- --------------------------------------------------------------------------
  -- Ack, Nak, replay timer, credit and tag returns
  -- --------------------------------------------------------------------------

  if event = ACK | event = NAK then
    if n != ackd_seq then
      cover "Ack or Nak during a replay" replaying;
      if seq_add(n, 1) = old_next then
        free_ptr := old_write;
        purge_valid := false;
        undefine purge_seq;
      else
        cover "purge read superseded by a later Ack" purge_valid;
        purge_valid := true;
        purge_seq := seq_add(n, 1);
      end;
      release(n);
    end;
    if event = NAK & outstanding > 0 then
      if replaying then
        cover "Nak during a replay" true;
        replay_nak := true;
      else
        restart_replay();
      end;
    end;
  elsif event = TIMEOUT then
    restart_replay();
  elsif event = RETURN_PH then
    limit[PH] := (limit[PH] + 1) % modulus(PH);
    held[PH] := held[PH] - 1;
  elsif event = RETURN_PD then
    limit[PD] := (limit[PD] + 1) % modulus(PD);
    held[PD] := held[PD] - 1;
  elsif event = RETURN_NPH then
    limit[NPH] := (limit[NPH] + 1) % modulus(NPH);
    held[NPH] := held[NPH] - 1;
  elsif event = RETURN_TAG then
    tags_free := tags_free + 1;
  end;

  cover "last free index entry taken" outstanding = INDEX_COUNT;
  cover "data store full" beats_used() = BEAT_COUNT;
  cover "no free tag" tags_limited() & tags_free = 0;
  cover "posted header credits used up" !infinite[PH] & available(PH) = 0;
  cover "posted data credits used up" !infinite[PD] & available(PD) = 0;
  cover "read header credits used up" !infinite[NPH] & available(NPH) = 0;

  read_valid := new_read;
  if new_read then
    read_purge := new_purge;
    read_seq := new_seq;
    read_start := new_start;
  else
    undefine read_purge;
    undefine read_seq;
    undefine read_start;
  end;

  check_state();
  normalize();
end;

-- ============================================================================
-- Rules
-- ============================================================================

function granted(g: Grant): Stream;
begin
  if g = NO_GRANT then
    return NOBODY;
  elsif g = READ_GRANT then
    return READ_STREAM;
  end;
  return POSTED_STREAM;
end;

function length_after(g: Grant): Length;
begin
  return (g = POSTED_THEN_TWO ? 2 : 1);
end;

function allowed(ready: boolean; g: Grant): boolean;
begin
  return grant_allowed(ready, granted(g), length_after(g));
end;

procedure step(ready: boolean; g: Grant; event: Event; n: Seq);
begin
  cycle(ready, granted(g), length_after(g), event, n);
end;

-- An Ack of ACKD_SEQ itself changes nothing and is left out.
ruleset ready: boolean; g: Grant do
  rule "cycle"
    allowed(ready, g)
  ==>
  begin
    step(ready, g, QUIET, 0);
  end;

  rule "cycle with replay timeout"
    event_allowed(TIMEOUT) & allowed(ready, g)
  ==>
  begin
    step(ready, g, TIMEOUT, 0);
  end;

  rule "cycle with PH credit return"
    event_allowed(RETURN_PH) & allowed(ready, g)
  ==>
  begin
    step(ready, g, RETURN_PH, 0);
  end;

  rule "cycle with PD credit return"
    event_allowed(RETURN_PD) & allowed(ready, g)
  ==>
  begin
    step(ready, g, RETURN_PD, 0);
  end;

  rule "cycle with NPH credit return"
    event_allowed(RETURN_NPH) & allowed(ready, g)
  ==>
  begin
    step(ready, g, RETURN_NPH, 0);
  end;

  rule "cycle with tag return"
    event_allowed(RETURN_TAG) & allowed(ready, g)
  ==>
  begin
    step(ready, g, RETURN_TAG, 0);
  end;

  ruleset d: 0..INDEX_COUNT do
    rule "cycle with Ack"
      d > 0 & event_allowed(ACK) & partner_may_name(d) & allowed(ready, g)
    ==>
    begin
      step(ready, g, ACK, seq_add(ackd_seq, d));
    end;

    rule "cycle with Nak"
      event_allowed(NAK) & partner_may_name(d) & allowed(ready, g)
    ==>
    begin
      step(ready, g, NAK, seq_add(ackd_seq, d));
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- Once every TLP is acknowledged and every credit and tag returned, both
-- streams are eligible again, so a state that can reach this one can also
-- grant either stream. SPACE_CHECK states count as done here, because the
-- proof over its one to two and a half million states would take several
-- minutes alone. That mode relies on the checker's deadlock search.
liveness "traffic drains and both streams become eligible"
  mode = SPACE_CHECK
  | (outstanding = 0 & !replaying & !purge_valid
     & (forall k: Stage do pipe[k] = IDLE end)
     & (forall c: Counter do infinite[c] | held[c] = 0 end)
     & (!tags_limited() | tags_free = TAG_COUNT)
     & (mode = REPLAY_CHECK | (is_eligible(POSTED_STREAM) & is_eligible(READ_STREAM))));
