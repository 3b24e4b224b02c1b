-- ============================================================================
-- replay_link.m
-- Replay protocol between the block and its link partner
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  SEQ_COUNT    : 8;     -- 3-bit sequence numbers
  HALF_SEQ     : 4;
  INDEX_COUNT  : 4;     -- replay-index entries, entry = sequence mod 4
  BEAT_COUNT   : 6;     -- replay data store
  MAX_BEATS    : 2;
  GARBLED      : 8;     -- payload that matches no TLP
  LINK_DEPTH   : 2;     -- TLPs on the wire towards the partner
  DLLP_DEPTH   : 2;     -- Ack and Nak DLLPs on the wire back

type
  Seq        : 0..SEQ_COUNT-1;
  Distance   : 0..SEQ_COUNT-1;
  Entry      : 0..INDEX_COUNT-1;
  Beat       : 0..BEAT_COUNT-1;
  BeatCount  : 0..BEAT_COUNT;
  Length     : 1..MAX_BEATS;
  Part       : 0..MAX_BEATS-1;
  Payload    : 0..GARBLED;

  StoredBeat : record
                 owner : Seq;
                 part  : Part;
                 last  : boolean;
               end;

  Tlp        : record
                 seq  : Seq;
                 data : Payload;
               end;

  DllpKind   : enum { ACK, NAK };

  Dllp       : record
                 kind : DllpKind;
                 seq  : Seq;
               end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- transmitter
  next_seq     : Seq;
  ackd_seq     : Seq;
  write_ptr    : Beat;
  free_ptr     : Beat;
  index        : array[Entry] of Beat;
  store        : array[Beat] of StoredBeat;
  replaying    : boolean;
  replay_seq   : Seq;
  nak_pending  : boolean;

  -- wire
  link         : array[0..LINK_DEPTH-1] of Tlp;
  link_count   : 0..LINK_DEPTH;
  dllps        : array[0..DLLP_DEPTH-1] of Dllp;
  dllp_count   : 0..DLLP_DEPTH;

  -- link partner
  rcv_seq      : Seq;
  ack_due      : boolean;
  nak_sent     : boolean;

  -- observer
  gap          : boolean;
  calm         : boolean;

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

function unacked(): Distance;
begin
  return (seq_dist(ackd_seq, next_seq) + SEQ_COUNT - 1) % SEQ_COUNT;
end;

-- A sequence number is outstanding when it lies after ACKD_SEQ and before
-- NEXT_SEQ.
function is_unacked(s: Seq): boolean;
begin
  return seq_dist(ackd_seq, s) >= 1 & seq_dist(ackd_seq, s) <= unacked();
end;

function ack_valid(n: Seq): boolean;
begin
  return seq_dist(ackd_seq, n) <= unacked();
end;

-- ============================================================================
-- Data store occupancy
-- ============================================================================

-- Equal pointers mean a full store whenever a TLP is outstanding, because no
-- TLP has zero beats.
function beats_used(free_at: Beat; write_at: Beat; outstanding: Distance): BeatCount;
var
  span : BeatCount;
begin
  if outstanding = 0 then
    return 0;
  end;
  span := (write_at + BEAT_COUNT - free_at) % BEAT_COUNT;
  return (span = 0 ? BEAT_COUNT : span);
end;

function beats_free(): BeatCount;
begin
  return BEAT_COUNT - beats_used(free_ptr, write_ptr, unacked());
end;

-- ============================================================================
-- Wire queues
-- ============================================================================

procedure send_tlp(s: Seq; d: Payload);
begin
  assert link_count < LINK_DEPTH "link queue overflow";
  link[link_count].seq := s;
  link[link_count].data := d;
  link_count := link_count + 1;
end;

procedure pop_tlp();
begin
  for i := 0 to LINK_DEPTH-2 do
    link[i] := link[i+1];
  end;
  undefine link[LINK_DEPTH-1];
  link_count := link_count - 1;
end;

procedure send_dllp(k: DllpKind; s: Seq);
begin
  assert dllp_count < DLLP_DEPTH "DLLP queue overflow";
  dllps[dllp_count].kind := k;
  dllps[dllp_count].seq := s;
  dllp_count := dllp_count + 1;
end;

procedure pop_dllp();
begin
  for i := 0 to DLLP_DEPTH-2 do
    dllps[i] := dllps[i+1];
  end;
  undefine dllps[DLLP_DEPTH-1];
  dllp_count := dllp_count - 1;
end;

-- ============================================================================
-- Transmitter actions
-- ============================================================================

-- The payload of a stored TLP is the sequence number of its owner. Any beat
-- that is free, belongs to another TLP or sits out of place turns it into
-- GARBLED.
function read_tlp(start: Beat; count: BeatCount): Payload;
var
  b     : Beat;
  owner : Seq;
begin
  if isundefined(store[start].owner) then
    return GARBLED;
  end;
  owner := store[start].owner;
  for k := 0 to MAX_BEATS-1 do
    if k < count then
      b := (start + k) % BEAT_COUNT;
      if isundefined(store[b].owner) then
        return GARBLED;
      end;
      if store[b].owner != owner | store[b].part != k | store[b].last != (k = count-1) then
        return GARBLED;
      end;
    end;
  end;
  if count > MAX_BEATS then
    return GARBLED;
  end;
  return owner;
end;

procedure purge(n: Seq);
var
  s        : Seq;
  new_free : Beat;
  freed    : BeatCount;
  left     : Distance;
begin
  if n = ackd_seq then
    return;
  end;

  -- start of the oldest TLP left, or the write pointer
  left := seq_dist(n, next_seq) - 1;
  if left = 0 then
    new_free := write_ptr;
  else
    new_free := index[seq_add(n, 1) % INDEX_COUNT];
  end;

  -- release index entries
  s := ackd_seq;
  while s != n do
    s := seq_add(s, 1);
    undefine index[s % INDEX_COUNT];
  end;

  -- release data beats between the old and new free pointer
  freed := beats_used(free_ptr, write_ptr, unacked()) - beats_used(new_free, write_ptr, left);
  for k := 0 to BEAT_COUNT-1 do
    if k < freed then
      undefine store[(free_ptr + k) % BEAT_COUNT];
    end;
  end;

  free_ptr := new_free;
  ackd_seq := n;
end;

procedure start_replay();
begin
  replaying := true;
  replay_seq := seq_add(ackd_seq, 1);
  nak_pending := false;
end;

procedure stop_replay();
begin
  replaying := false;
  nak_pending := false;
  undefine replay_seq;
end;

-- ============================================================================
-- Canonical form
-- ============================================================================

-- Every rule works modulo the store size and the sequence space, so a state
-- rotated by whole beats, or by a multiple of the index size in sequence
-- numbers, behaves alike. Store each state with the free pointer on the last
-- beat and ACKD_SEQ in the lower half to keep one copy of each. Parking the
-- free pointer there makes most TLPs written afterwards straddle the end of
-- the store.
procedure normalize();
var
  shift : Beat;
  old   : array[Beat] of StoredBeat;
begin
  -- beats
  shift := (free_ptr + 1) % BEAT_COUNT;
  if shift != 0 then
    old := store;
    for b: Beat do
      store[b] := old[(b + shift) % BEAT_COUNT];
    end;
    for e: Entry do
      if !isundefined(index[e]) then
        index[e] := (index[e] + BEAT_COUNT - shift) % BEAT_COUNT;
      end;
    end;
    write_ptr := (write_ptr + BEAT_COUNT - shift) % BEAT_COUNT;
    free_ptr := BEAT_COUNT - 1;
  end;

  -- sequence numbers
  if ackd_seq >= INDEX_COUNT then
    ackd_seq := seq_add(ackd_seq, INDEX_COUNT);
    next_seq := seq_add(next_seq, INDEX_COUNT);
    rcv_seq := seq_add(rcv_seq, INDEX_COUNT);
    if replaying then
      replay_seq := seq_add(replay_seq, INDEX_COUNT);
    end;
    for b: Beat do
      if !isundefined(store[b].owner) then
        store[b].owner := seq_add(store[b].owner, INDEX_COUNT);
      end;
    end;
    for i := 0 to LINK_DEPTH-1 do
      if i < link_count then
        link[i].seq := seq_add(link[i].seq, INDEX_COUNT);
        if link[i].data != GARBLED then
          link[i].data := seq_add(link[i].data, INDEX_COUNT);
        end;
      end;
    end;
    for i := 0 to DLLP_DEPTH-1 do
      if i < dllp_count then
        dllps[i].seq := seq_add(dllps[i].seq, INDEX_COUNT);
      end;
    end;
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  next_seq := 0;
  ackd_seq := SEQ_COUNT - 1;
  write_ptr := 0;
  free_ptr := 0;
  for e: Entry do
    undefine index[e];
  end;
  for b: Beat do
    undefine store[b];
  end;
  replaying := false;
  undefine replay_seq;
  nak_pending := false;

  undefine link;
  link_count := 0;
  undefine dllps;
  dllp_count := 0;

  rcv_seq := 0;
  ack_due := false;
  nak_sent := false;

  gap := false;
  calm := false;
end;

-- ============================================================================
-- Transmitter rules
-- ============================================================================

-- The arbiter offers a TLP only when an index entry and its beats are free
-- and no replay is running.
ruleset len: Length do
  rule "send new TLP"
    !replaying
    & unacked() < INDEX_COUNT
    & beats_free() >= len
    & link_count < LINK_DEPTH
  ==>
  var
    e : Entry;
    b : Beat;
  begin
    e := next_seq % INDEX_COUNT;
    assert isundefined(index[e]) "index entry reused while unacknowledged";
    index[e] := write_ptr;

    for k := 0 to MAX_BEATS-1 do
      if k < len then
        b := (write_ptr + k) % BEAT_COUNT;
        assert isundefined(store[b].owner) "data beat reused while unacknowledged";
        store[b].owner := next_seq;
        store[b].part := k;
        store[b].last := (k = len-1);
      end;
    end;

    cover "new TLP wraps the store" write_ptr + len > BEAT_COUNT;
    cover "new TLP fills the index" unacked() = INDEX_COUNT - 1;
    cover "new TLP fills the store" beats_free() = len;

    write_ptr := (write_ptr + len) % BEAT_COUNT;
    send_tlp(next_seq, next_seq);
    next_seq := seq_add(next_seq, 1);
  end;
end;

rule "replay timer expires"
  !replaying & unacked() > 0
==>
begin
  start_replay();
end;

-- A Nak that arrived during the replay takes effect here, between TLPs. A TLP
-- purged by an Ack before its turn is skipped.
rule "replay one TLP"
  replaying & link_count < LINK_DEPTH
==>
var
  start : Beat;
  stop  : Beat;
  span  : BeatCount;
begin
  cover "replay restarts after a Nak" nak_pending & unacked() > 0;
  cover "replay skips a purged TLP" !nak_pending & !is_unacked(replay_seq) & unacked() > 0;

  if nak_pending | !is_unacked(replay_seq) then
    replay_seq := seq_add(ackd_seq, 1);
    nak_pending := false;
  end;

  if unacked() = 0 then
    stop_replay();
  else
    assert is_unacked(replay_seq) "replay reads the index entry of a purged TLP";
    start := index[replay_seq % INDEX_COUNT];
    if seq_add(replay_seq, 1) = next_seq then
      stop := write_ptr;
    else
      stop := index[seq_add(replay_seq, 1) % INDEX_COUNT];
    end;
    span := (stop + BEAT_COUNT - start) % BEAT_COUNT;
    if span = 0 then
      span := BEAT_COUNT;
    end;

    send_tlp(replay_seq, read_tlp(start, span));

    replay_seq := seq_add(replay_seq, 1);
    if replay_seq = next_seq then
      stop_replay();
    end;
  end;
end;

rule "take Ack or Nak"
  dllp_count > 0
==>
var
  d : Dllp;
begin
  d := dllps[0];
  pop_dllp();
  assert ack_valid(d.seq) "Ack or Nak outside the window from the partner";

  cover "Ack during a replay" d.kind = ACK & replaying & d.seq != ackd_seq;
  cover "Nak during a replay" d.kind = NAK & replaying;
  cover "Nak of ACKD_SEQ" d.kind = NAK & d.seq = ackd_seq & unacked() > 0;

  purge(d.seq);

  if d.kind = NAK & unacked() > 0 then
    if replaying then
      nak_pending := true;
    else
      start_replay();
    end;
  end;

  normalize();
end;

-- ============================================================================
-- Link partner rules
-- ============================================================================

rule "partner takes TLP"
  link_count > 0
==>
var
  t : Tlp;
begin
  t := link[0];
  pop_tlp();

  if t.seq = rcv_seq then
    assert t.data = t.seq "delivered TLP carries other data";
    rcv_seq := seq_add(rcv_seq, 1);
    ack_due := true;
    nak_sent := false;
    gap := false;
  elsif seq_dist(t.seq, rcv_seq) <= HALF_SEQ then
    assert t.data = t.seq "duplicate TLP carries other data";
    cover "partner discards a duplicate" true;
    ack_due := true;
  else
    cover "partner sees a TLP ahead" true;
    assert gap "TLP ahead of the expected sequence with none lost";
    if !nak_sent & dllp_count < DLLP_DEPTH then
      send_dllp(NAK, seq_add(rcv_seq, SEQ_COUNT-1));
      nak_sent := true;
    end;
  end;
end;

rule "partner sends Ack"
  ack_due & dllp_count < DLLP_DEPTH
==>
begin
  send_dllp(ACK, seq_add(rcv_seq, SEQ_COUNT-1));
  ack_due := false;
end;

-- A TLP that fails its LCRC is dropped and answered with a Nak.
rule "partner takes corrupted TLP"
  link_count > 0 & !calm
==>
begin
  pop_tlp();
  gap := true;
  if !nak_sent & dllp_count < DLLP_DEPTH then
    send_dllp(NAK, seq_add(rcv_seq, SEQ_COUNT-1));
    nak_sent := true;
  end;
end;

rule "wire loses TLP"
  link_count > 0 & !calm
==>
begin
  pop_tlp();
  gap := true;
end;

rule "wire loses Ack or Nak"
  dllp_count > 0 & !calm
==>
begin
  pop_dllp();
end;

rule "losses stop"
  !calm
==>
begin
  calm := true;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "no more outstanding TLPs than index entries"
  unacked() <= INDEX_COUNT;

-- The partner has taken every purged TLP and none that was never sent.
invariant "partner between ACKD_SEQ and NEXT_SEQ"
  seq_dist(ackd_seq, seq_add(rcv_seq, SEQ_COUNT-1)) <= unacked();

invariant "index entry held exactly by outstanding TLPs"
  forall e: Entry do
    !isundefined(index[e])
    = exists d: 1..INDEX_COUNT do
        d <= unacked() & seq_add(ackd_seq, d) % INDEX_COUNT = e
      end
  end;

invariant "outstanding TLP starts at its own first beat"
  forall d: 1..INDEX_COUNT do
    d > unacked()
    | (!isundefined(store[index[seq_add(ackd_seq, d) % INDEX_COUNT]].owner)
       & store[index[seq_add(ackd_seq, d) % INDEX_COUNT]].owner = seq_add(ackd_seq, d)
       & store[index[seq_add(ackd_seq, d) % INDEX_COUNT]].part = 0)
  end;

invariant "beats in use lie between the free and write pointers"
  forall b: Beat do
    !isundefined(store[b].owner)
    = ((b + BEAT_COUNT - free_ptr) % BEAT_COUNT < beats_used(free_ptr, write_ptr, unacked()))
  end;

invariant "every stored beat belongs to an outstanding TLP"
  forall b: Beat do
    isundefined(store[b].owner) | is_unacked(store[b].owner)
  end;

liveness "traffic completes once losses stop"
  calm & unacked() = 0 & !replaying & link_count = 0 & dllp_count = 0 & !ack_due;
