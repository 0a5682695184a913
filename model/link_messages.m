-- SIZES
const
  SEQ_COUNT: 4;
  WINDOW: 2;
  INDEX_COUNT: 8;          -- payload index runs over two wraps of the sequence number
  AGE_OLDEST: 2;           -- sessions back, saturating
  SLOTS_IN_FLIGHT: 2;      -- both directions together, also the round trip in slots
  PAYLOAD_BOTH_WAYS: false;  -- side 1 sends only NOP flits when false
  LOSS_BURSTS: true;
  DROP_LIMIT: 3;           -- link resets allowed once calm, both ends out of reset

-- LINK RESET LIMITS
-- The round trip stays below the seen threshold, as in the block, so empty
-- slots still in flight never make a run by themselves. The other limits keep
-- the block's relations to the thresholds and the round trip.
  EMPTY_SENT_MIN: 6;       -- 16 in the block
  EMPTY_SEEN_MIN: 3;       -- 8
  FIRST_RUN_LIMIT: 7;      -- 32, above sent - seen + round trip
  UP_SETTLE: 0;            -- no settle: with it a short far reset joined two sessions
  RESPONDER_WAIT: 8;       -- 64, above the first run limit
  SLOT_COUNT_MAX: EMPTY_SENT_MIN + UP_SETTLE + RESPONDER_WAIT;
  RUN_MAX: EMPTY_SEEN_MIN + FIRST_RUN_LIMIT;

-- RULE SWITCHES
-- A zero limit or a false flag removes that rule, to show what it prevents.
  FLIT_AFTER_RUN: true;
  SETTLE_ON: UP_SETTLE > 0;
  FIRST_RUN_ON: FIRST_RUN_LIMIT > 0;
  WAIT_ON: RESPONDER_WAIT > 0;

type
  seq_t: 0..SEQ_COUNT-1;
  index_t: 0..INDEX_COUNT-1;
  age_t: 0..AGE_OLDEST;
  side_t: 0..1;
  slot_kind_t: enum { EMPTY, BAD, NOP, PAYLOAD };
  field_kind_t: enum { NONE, ACK, NAK };
  fault_t: enum { CLEAN, LOST, CORRUPT, QUEUE_FULL };
  link_t: enum { RESET, QUIET_INITIATOR, QUIET_RESPONDER, UP };

  slot_t: record
    kind: slot_kind_t;
    index: index_t;        -- payload, the sequence number is index mod SEQ_COUNT
    age: age_t;            -- sender sessions since this one, checker only
    field: field_kind_t;
    field_seq: seq_t;
    field_gen: boolean;
  end;

  channel_t: record
    count: 0..SLOTS_IN_FLIGHT;
    slot: array [0..SLOTS_IN_FLIGHT-1] of slot_t;
  end;

  station_t: record
    link: link_t;
    slots: 0..SLOT_COUNT_MAX;  -- slots in this link state, saturating
    run: 0..RUN_MAX;
    run_seen: boolean;
    flit_seen: boolean;
    last_lost: boolean;

    oldest: seq_t;
    next_seq: seq_t;
    next_index: index_t;
    replaying: boolean;
    replay_seq: seq_t;
    nak_gen: boolean;
    buffer: array [0..WINDOW-1] of index_t;

    expected: seq_t;
    nak_pending: boolean;
    gen: boolean;
    answering: boolean;

    bound: age_t;          -- far session delivered in this session
    previous: age_t;       -- far session delivered in the one before
    expect_index: index_t;
  end;

var
  station: array [side_t] of station_t;
  channel: array [side_t] of channel_t;     -- channel[s] runs from s to 1-s
  burst: array [side_t] of boolean;         -- every slot on channel[s] is lost
  calm: boolean;                            -- no more faults or core resets
  turn: side_t;                             -- next side to step once calm
  moved: array [side_t] of boolean;         -- current far session delivered since calm
  drops: 0..DROP_LIMIT;

-- HELPERS
function distance(origin: seq_t; target: seq_t): seq_t;
begin
  return (target + SEQ_COUNT - origin) % SEQ_COUNT;
end;

function far(s: side_t): side_t;
begin
  return 1 - s;
end;

procedure push(var c: channel_t; slot: slot_t);
begin
  assert c.count < SLOTS_IN_FLIGHT "channel overflow";
  c.slot[c.count] := slot;
  c.count := c.count + 1;
end;

procedure pop(var c: channel_t);
begin
  for i := 0 to SLOTS_IN_FLIGHT - 2 do
    c.slot[i] := c.slot[i + 1];
  end;
  undefine c.slot[SLOTS_IN_FLIGHT - 1];
  c.count := c.count - 1;
end;

procedure empty_slot(var slot: slot_t);
begin
  undefine slot;
  slot.kind := EMPTY;
end;

-- LINK STATE
procedure clear_link_counts(var st: station_t);
begin
  undefine st.slots;
  undefine st.run;
  undefine st.run_seen;
  undefine st.flit_seen;
  undefine st.last_lost;
end;

procedure clear_sequence(var st: station_t);
begin
  undefine st.oldest;
  undefine st.next_seq;
  undefine st.next_index;
  undefine st.replaying;
  undefine st.replay_seq;
  undefine st.nak_gen;
  undefine st.buffer;
  undefine st.expected;
  undefine st.nak_pending;
  undefine st.gen;
  undefine st.answering;
  undefine st.expect_index;
end;

procedure end_session(var st: station_t);
begin
  if !isundefined(st.bound) then
    st.previous := st.bound;
    undefine st.bound;
  end;
end;

-- The TX slot paired with the decision is already empty when an up end
-- leaves, so a responder starts with one slot sent.
procedure enter_quiet(var st: station_t; role: link_t);
begin
  end_session(st);
  clear_link_counts(st);
  clear_sequence(st);
  st.link := role;
  st.slots := (role = QUIET_RESPONDER ? 1 : 0);
  st.run := 0;
  st.run_seen := false;
  st.flit_seen := false;
end;

procedure enter_up(var st: station_t);
begin
  clear_link_counts(st);
  st.link := UP;
  if SETTLE_ON then
    st.slots := 0;
  end;
  if FIRST_RUN_ON then
    st.run := 0;
  end;
  st.flit_seen := false;
  st.last_lost := false;

  st.oldest := 0;
  st.next_seq := 0;
  st.next_index := 0;
  st.replaying := false;
  st.nak_gen := false;
  st.expected := 0;
  st.nak_pending := false;
  st.gen := false;
  st.answering := false;
end;

procedure core_reset(var st: station_t);
begin
  end_session(st);
  clear_link_counts(st);
  clear_sequence(st);
  st.link := RESET;
end;

function quiet_slot_limit(role: link_t): 0..SLOT_COUNT_MAX;
begin
  if role = QUIET_RESPONDER & RESPONDER_WAIT > EMPTY_SENT_MIN then
    return RESPONDER_WAIT;
  end;
  return EMPTY_SENT_MIN;
end;

-- Counts that no longer decide anything are dropped, so that states which
-- differ only in them are merged.
procedure quiet_slot(var st: station_t; held: boolean);
begin
  if held & (st.run_seen | !FLIT_AFTER_RUN) then
    st.flit_seen := true;
  end;

  if !st.run_seen then
    if held then
      st.run := 0;
    else
      st.run := st.run + 1;
      if st.run = EMPTY_SEEN_MIN then
        st.run_seen := true;
        undefine st.run;
      end;
    end;
  end;

  if st.slots < quiet_slot_limit(st.link) then
    st.slots := st.slots + 1;
  end;
end;

function quiet_done(st: station_t): boolean;
begin
  if st.slots < EMPTY_SENT_MIN then
    return false;
  end;
  if st.link = QUIET_INITIATOR then
    return st.flit_seen | st.run_seen;
  end;
  return st.flit_seen | WAIT_ON & st.run_seen & st.slots >= RESPONDER_WAIT;
end;

procedure up_slot(var st: station_t; held: boolean);
begin
  -- first flit and run
  if held then
    if !st.flit_seen & (!SETTLE_ON | st.slots = UP_SETTLE) then
      st.flit_seen := true;
      undefine st.slots;
    end;
    if st.flit_seen | FIRST_RUN_ON then
      st.run := 0;
    end;
  elsif st.flit_seen then
    st.run := st.run + 1;
    if st.run = EMPTY_SEEN_MIN then
      enter_quiet(st, QUIET_RESPONDER);
    end;
  elsif FIRST_RUN_ON then
    st.run := st.run + 1;
    if st.run = FIRST_RUN_LIMIT then
      enter_quiet(st, QUIET_RESPONDER);
    end;
  end;

  -- settle count
  if st.link = UP & !st.flit_seen & SETTLE_ON then
    if st.slots < UP_SETTLE then
      st.slots := st.slots + 1;
    end;
  end;
end;

-- SESSION AGES
function older(age: age_t): age_t;
begin
  if age < AGE_OLDEST then
    return age + 1;
  end;
  return AGE_OLDEST;
end;

procedure new_session(s: side_t);
begin
  for i := 0 to SLOTS_IN_FLIGHT - 1 do
    if i < channel[s].count then
      if channel[s].slot[i].kind = PAYLOAD then
        channel[s].slot[i].age := older(channel[s].slot[i].age);
      end;
    end;
  end;
  alias other: station[far(s)] do
    if !isundefined(other.bound) then
      other.bound := older(other.bound);
    end;
    if !isundefined(other.previous) then
      other.previous := older(other.previous);
    end;
  end;
end;

-- RECEIVER
procedure set_nak(var st: station_t);
begin
  if !st.nak_pending then
    st.nak_pending := true;
    st.gen := !st.gen;
    st.answering := true;
  end;
end;

procedure deliver(var st: station_t; slot: slot_t);
begin
  if isundefined(st.bound) then
    assert slot.index = 0 "session does not start at its first flit";
    if !isundefined(st.previous) then
      assert slot.age != st.previous "flit of an earlier session delivered";
    end;
    st.bound := slot.age;
  else
    assert slot.age = st.bound "flits of two sessions delivered together";
    assert slot.index = st.expect_index "gap, duplicate or reorder";
  end;
  st.expect_index := (slot.index + 1) % INDEX_COUNT;
end;

-- TRANSMITTER
procedure advance_oldest(var st: station_t; target: seq_t);
var
  step: seq_t;
begin
  step := distance(st.oldest, target);
  for i := 1 to WINDOW do
    if i <= step then
      undefine st.buffer[(st.oldest + i - 1) % WINDOW];
    end;
  end;

  -- An acknowledged flit is never replayed, the pointer moves up with A.
  if st.replaying then
    if distance(st.oldest, st.replay_seq) < step then
      st.replay_seq := target;
    end;
  end;

  st.oldest := target;
  if st.replaying then
    if st.replay_seq = st.next_seq then
      st.replaying := false;
      undefine st.replay_seq;
    end;
  end;
end;

procedure use_field(var st: station_t; slot: slot_t);
var
  n: seq_t;
begin
  switch slot.field
  case ACK:
    n := slot.field_seq;
    if distance(st.oldest, n) < distance(st.oldest, st.next_seq) then
      advance_oldest(st, (n + 1) % SEQ_COUNT);
    end;
  case NAK:
    n := slot.field_seq;
    if distance(st.oldest, n) <= distance(st.oldest, st.next_seq) then
      advance_oldest(st, n);
      if slot.field_gen != st.nak_gen then
        st.nak_gen := slot.field_gen;
        if n != st.next_seq then
          st.replaying := true;
          st.replay_seq := n;
        end;
      end;
    end;
  else
  end;
end;

-- SLOT STEP
procedure step(s: side_t; send_new: boolean; fault: fault_t);
var
  rx: slot_t;
  tx: slot_t;
  held: boolean;
  d: seq_t;
begin
  rx := channel[far(s)].slot[0];
  pop(channel[far(s)]);

  if fault = LOST | burst[far(s)] then
    empty_slot(rx);
  elsif fault = CORRUPT then
    undefine rx;
    rx.kind := BAD;
  end;
  held := rx.kind != EMPTY;

  empty_slot(tx);

  alias st: station[s] do
    switch st.link
    case RESET:

    case QUIET_INITIATOR, QUIET_RESPONDER:
      quiet_slot(st, held);
      if quiet_done(st) then
        enter_up(st);
        new_session(s);
      end;

    case UP:
      st.last_lost := fault = LOST;
      up_slot(st, held);

      -- The liveness property is met by a livelock that passes through up,
      -- so link resets without a fault are counted as well.
      if st.link != UP & calm & station[far(s)].link != RESET then
        assert drops < DROP_LIMIT "link keeps dropping after faults stop";
        drops := drops + 1;
      end;

      -- flit received
      if held & st.link = UP then
        if rx.kind = BAD then
          set_nak(st);
        else
          if rx.kind = PAYLOAD then
            d := distance(st.expected, rx.index % SEQ_COUNT);
            if d = 0 then
              if fault = QUEUE_FULL then
                set_nak(st);
              else
                deliver(st, rx);
                if calm & rx.age = 0 & station[far(s)].link = UP then
                  moved[s] := true;
                end;
                st.expected := (st.expected + 1) % SEQ_COUNT;
                st.nak_pending := false;
                st.answering := true;
              end;
            elsif d < SEQ_COUNT / 2 then
              set_nak(st);
            end;
          end;
          use_field(st, rx);
        end;
      end;

      -- transmit slot
      if st.link = UP then
        if st.replaying then
          tx.kind := PAYLOAD;
          tx.index := st.buffer[st.replay_seq % WINDOW];
          tx.age := 0;
          st.replay_seq := (st.replay_seq + 1) % SEQ_COUNT;
          if st.replay_seq = st.next_seq then
            st.replaying := false;
            undefine st.replay_seq;
          end;
        elsif send_new & distance(st.oldest, st.next_seq) < WINDOW then
          tx.kind := PAYLOAD;
          tx.index := st.next_index;
          tx.age := 0;
          st.buffer[st.next_seq % WINDOW] := st.next_index;
          st.next_seq := (st.next_seq + 1) % SEQ_COUNT;
          st.next_index := (st.next_index + 1) % INDEX_COUNT;
        else
          tx.kind := NOP;
        end;

        if st.nak_pending then
          tx.field := NAK;
          tx.field_seq := st.expected;
          tx.field_gen := st.gen;
        elsif st.answering then
          tx.field := ACK;
          tx.field_seq := (st.expected + SEQ_COUNT - 1) % SEQ_COUNT;
          tx.field_gen := st.gen;
        else
          tx.field := NONE;
        end;
      end;
    end;
  end;

  push(channel[s], tx);
end;

-- START
startstate "both in reset"
var
  blank: slot_t;
begin
  for s: side_t do
    undefine station[s];
    station[s].link := RESET;
    undefine channel[s];
    channel[s].count := 0;
  end;

  for i := 0 to SLOTS_IN_FLIGHT - 1 do
    empty_slot(blank);
    push(channel[i % 2], blank);
  end;

  burst[0] := false;
  burst[1] := false;
  calm := false;
  undefine turn;
  undefine moved;
  undefine drops;
end;

-- RULES
-- A single lost flit follows one that arrived, so it never makes a run of
-- EMPTY_SEEN_MIN empty receive slots. Longer losses are bursts.
-- Once calm the two ends step in turn, so the clocks are equal and the phase
-- between the ends stays as the faults left it.
ruleset s: side_t; send_new: boolean; fault: fault_t do
  rule "slot"
    channel[far(s)].count > 0
    & (!calm | s = turn)
    & (send_new -> s = 0 | PAYLOAD_BOTH_WAYS)
    & (fault = CLEAN
       | !calm & !burst[far(s)] & station[s].link = UP & channel[far(s)].slot[0].kind != EMPTY
         & (fault = CORRUPT & channel[far(s)].slot[0].kind != BAD
            | fault = QUEUE_FULL & channel[far(s)].slot[0].kind = PAYLOAD
            | fault = LOST & !station[s].last_lost))
  ==>
  begin
    step(s, send_new, fault);
    if calm then
      turn := far(s);
    end;
  end;
end;

ruleset s: side_t do
  rule "replay timer expires"
    station[s].link = UP & station[s].oldest != station[s].next_seq
  ==>
  begin
    station[s].replaying := true;
    station[s].replay_seq := station[s].oldest;
  end;

  rule "core reset asserted"
    !calm & station[s].link != RESET
  ==>
  begin
    core_reset(station[s]);
  end;

  rule "core reset released"
    station[s].link = RESET
  ==>
  begin
    enter_quiet(station[s], QUIET_INITIATOR);
    if calm then
      drops := 0;
    end;
  end;

  -- A burst lasts any number of slots, in one direction at a time.
  rule "loss burst starts"
    LOSS_BURSTS & !calm & !burst[0] & !burst[1]
  ==>
  begin
    burst[s] := true;
  end;

  rule "loss burst ends"
    burst[s]
  ==>
  begin
    burst[s] := false;
  end;

  rule "faults stop"
    !calm & channel[far(s)].count > 0
  ==>
  begin
    calm := true;
    turn := s;
    burst[0] := false;
    burst[1] := false;
    moved[0] := false;
    moved[1] := false;
    drops := 0;
  end;
end;

-- PROPERTIES
invariant "slots in flight"
  channel[0].count + channel[1].count = SLOTS_IN_FLIGHT;

invariant "window bound"
  forall s: side_t do
    station[s].link = UP -> distance(station[s].oldest, station[s].next_seq) <= WINDOW
  end;

invariant "replay buffer holds A to N-1"
  forall s: side_t do
    station[s].link = UP ->
      forall i: 0..WINDOW-1 do
        (i < distance(station[s].oldest, station[s].next_seq)
          -> !isundefined(station[s].buffer[(station[s].oldest + i) % WINDOW])
             & station[s].buffer[(station[s].oldest + i) % WINDOW] % SEQ_COUNT
               = (station[s].oldest + i) % SEQ_COUNT)
        & (i >= distance(station[s].oldest, station[s].next_seq)
          -> isundefined(station[s].buffer[(station[s].oldest + i) % WINDOW]))
      end
  end;

invariant "next index matches N"
  forall s: side_t do
    station[s].link = UP -> station[s].next_index % SEQ_COUNT = station[s].next_seq
  end;

invariant "replay pointer inside the window"
  forall s: side_t do
    station[s].link = UP & station[s].replaying ->
      distance(station[s].oldest, station[s].replay_seq) < distance(station[s].oldest, station[s].next_seq)
  end;

liveness "link up with data moving"
  calm & station[0].link = UP & station[1].link = UP & moved[1] & (moved[0] | !PAYLOAD_BOTH_WAYS);
