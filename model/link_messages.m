-- SIZES
const
  SEQ_COUNT: 4;
  WINDOW: 2;
  INDEX_COUNT: 8;          -- payload index runs over two wraps of the sequence number
  AGE_OLDEST: 2;           -- sessions back, saturating
  SLOTS_IN_FLIGHT: 3;      -- both directions together
  EMPTY_SENT_MIN: 2;       -- 16 in the block
  EMPTY_SEEN_MIN: 2;       -- 8 in the block
  FIRST_RUN_LIMIT: 4;        -- 0 leaves the run before the first flit unbounded
  PAYLOAD_BOTH_WAYS: false;  -- side 1 sends only NOP flits when false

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
    sent: 0..EMPTY_SENT_MIN;
    run: 0..EMPTY_SEEN_MIN;
    run_seen: boolean;
    flit_seen: boolean;
    first_run: 0..FIRST_RUN_LIMIT;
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
  calm: boolean;                            -- no more faults or core resets
  moved: array [side_t] of boolean;         -- payload delivered since calm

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
  undefine st.sent;
  undefine st.run;
  undefine st.run_seen;
  undefine st.flit_seen;
  undefine st.first_run;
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

procedure enter_quiet(var st: station_t; role: link_t);
begin
  end_session(st);
  clear_link_counts(st);
  clear_sequence(st);
  st.link := role;
  st.sent := 0;
  if role = QUIET_INITIATOR then
    st.run := 0;
    st.run_seen := false;
  else
    st.flit_seen := false;
  end;
end;

procedure enter_up(var st: station_t);
begin
  clear_link_counts(st);
  st.link := UP;
  st.run := 0;
  st.flit_seen := false;
  st.first_run := 0;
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

  if fault = LOST then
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

    case QUIET_INITIATOR:
      if held then
        st.run := 0;
      elsif st.run < EMPTY_SEEN_MIN then
        st.run := st.run + 1;
      end;
      if st.run = EMPTY_SEEN_MIN then
        st.run_seen := true;
      end;
      if st.sent < EMPTY_SENT_MIN then
        st.sent := st.sent + 1;
      end;
      if st.sent = EMPTY_SENT_MIN & st.run_seen then
        enter_up(st);
        new_session(s);
      end;

    case QUIET_RESPONDER:
      if held then
        st.flit_seen := true;
      end;
      if st.sent < EMPTY_SENT_MIN then
        st.sent := st.sent + 1;
      end;
      if st.sent = EMPTY_SENT_MIN & st.flit_seen then
        enter_up(st);
        new_session(s);
      end;

    case UP:
      st.last_lost := fault = LOST;

      -- empty receive slot
      if !held then
        if st.flit_seen then
          st.run := st.run + 1;
          if st.run = EMPTY_SEEN_MIN then
            enter_quiet(st, QUIET_RESPONDER);
            st.sent := 1;
          end;
        -- The run left over from the link reset is bounded too. Without the
        -- bound an end that came up while the far end was still in core reset
        -- waits for good, because the far end never sees its empty slots.
        elsif FIRST_RUN_LIMIT > 0 then
          st.first_run := st.first_run + 1;
          if st.first_run = FIRST_RUN_LIMIT then
            enter_quiet(st, QUIET_RESPONDER);
            st.sent := 1;
          end;
        end;
      end;

      -- flit received
      if held then
        st.flit_seen := true;
        st.run := 0;
        undefine st.first_run;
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
                if calm then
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

  calm := false;
  undefine moved;
end;

-- RULES
-- A flit is lost only after one that arrived, so no fault makes a run of
-- EMPTY_SEEN_MIN empty receive slots. Such runs come from resets alone.
ruleset s: side_t; send_new: boolean; fault: fault_t do
  rule "slot"
    channel[far(s)].count > 0
    & (send_new -> s = 0 | PAYLOAD_BOTH_WAYS)
    & (fault = CLEAN
       | !calm & station[s].link = UP & channel[far(s)].slot[0].kind != EMPTY
         & (fault = CORRUPT & channel[far(s)].slot[0].kind != BAD
            | fault = QUEUE_FULL & channel[far(s)].slot[0].kind = PAYLOAD
            | fault = LOST & !station[s].last_lost))
  ==>
  begin
    step(s, send_new, fault);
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
  end;
end;

rule "faults stop"
  !calm
==>
begin
  calm := true;
  moved[0] := false;
  moved[1] := false;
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
