-- SIZES
const
  SEQ_COUNT: 4;
  WINDOW: 2;
  INDEX_COUNT: 8;          -- payload index runs over two wraps of the sequence number
  AGE_OLDEST: 2;           -- sessions back, saturating
  PAYLOAD_BOTH_WAYS: false;  -- side 1 sends only NOP flits when false
  DROP_LIMIT: 3;           -- entries into answer from up allowed once calm
  CALM_LIMIT: 40;          -- slots from the faults stopping to data moving

-- LINK RESET LIMITS
-- Slots in flight over both directions are the round trip, fixed by the start
-- state. A flit sent at a step is answered ROUND_TRIP steps later, so the
-- round trip is the loop L of the block.
  ROUND_TRIP_MAX: 2;       -- 63 slots of loop in the block
  IGNORE_SLOTS: 2;         -- 64, at least the longest loop
  REALIGN_RUN: 2;          -- empty receive slots that frame a misframed end again
  GAP_PERIOD: 3;           -- 64, from the entry slot of request and of answer
  ANSWER_GAP: 2;           -- 4, empty slots at the start of every answer period
  REQUEST_GAP: 2;          -- 4, empty slots after the first slot of every request period
  REPLAY_TIMEOUT: 2 * ROUND_TRIP_MAX;  -- 128, twice the loop; only once calm
  SLOTS_MAX: IGNORE_SLOTS + GAP_PERIOD;

-- RULE SWITCHES
-- A zero limit or a false flag removes that rule, to show what it prevents.
-- Without the answer type an answer looks like a request, as a run of empty
-- slots did in the rules before these.
  ANSWER_TYPE: true;

type
  seq_t: 0..SEQ_COUNT-1;
  index_t: 0..INDEX_COUNT-1;
  age_t: 0..AGE_OLDEST;
  side_t: 0..1;
  slot_kind_t: enum { EMPTY, BAD, NOP, PAYLOAD, REQUEST, ANSWER };
  field_kind_t: enum { NONE, ACK, NAK };
  fault_t: enum { CLEAN, CORRUPT, QUEUE_FULL };
  link_t: enum { RESET, REQUESTING, ANSWERING, UP };

  slot_t: record
    kind: slot_kind_t;
    ident: boolean;        -- request and answer
    index: index_t;        -- payload, the sequence number is index mod SEQ_COUNT
    age: age_t;            -- payload, sender sessions since this one, checker only
    field: field_kind_t;
    field_seq: seq_t;
    field_gen: boolean;
  end;

  channel_t: record
    count: 0..ROUND_TRIP_MAX;
    slot: array [0..ROUND_TRIP_MAX-1] of slot_t;
  end;

  station_t: record
    link: link_t;
    ident: boolean;        -- own identifier, never reset
    answered: boolean;     -- identifier of the request being answered
    slots: 0..SLOTS_MAX;   -- request slots since entry, answer period position
    framed: boolean;       -- false until a gap frames the end, undefined once framed
    realign: 0..REALIGN_RUN;

    oldest: seq_t;
    next_seq: seq_t;
    next_index: index_t;
    replaying: boolean;
    replay_seq: seq_t;
    timer: 0..REPLAY_TIMEOUT;
    nak_gen: boolean;
    buffer: array [0..WINDOW-1] of index_t;

    expected: seq_t;
    nak_pending: boolean;
    gen: boolean;
    acking: boolean;

    joined: age_t;         -- far session whose payload this session handles
    previous: age_t;       -- far session joined by the one before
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
  calm_slots: 0..CALM_LIMIT;                -- until data moves, then undefined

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
  assert c.count < ROUND_TRIP_MAX "channel overflow";
  c.slot[c.count] := slot;
  c.count := c.count + 1;
end;

procedure pop(var c: channel_t);
begin
  for i := 0 to ROUND_TRIP_MAX - 2 do
    c.slot[i] := c.slot[i + 1];
  end;
  undefine c.slot[ROUND_TRIP_MAX - 1];
  c.count := c.count - 1;
end;

procedure empty_slot(var slot: slot_t);
begin
  undefine slot;
  slot.kind := EMPTY;
end;

-- SESSION AGES
function older(age: age_t): age_t;
begin
  if age < AGE_OLDEST then
    return age + 1;
  end;
  return AGE_OLDEST;
end;

-- Every flit of side s still in flight, and every far record of it, belongs
-- to an older session from now on.
procedure new_session(s: side_t);
begin
  for i := 0 to ROUND_TRIP_MAX - 1 do
    if i < channel[s].count then
      if channel[s].slot[i].kind = PAYLOAD then
        channel[s].slot[i].age := older(channel[s].slot[i].age);
      end;
    end;
  end;
  alias other: station[far(s)] do
    if !isundefined(other.joined) then
      other.joined := older(other.joined);
    end;
    if !isundefined(other.previous) then
      other.previous := older(other.previous);
    end;
  end;
end;

-- LINK STATE
procedure clear_sequence(var st: station_t);
begin
  undefine st.oldest;
  undefine st.next_seq;
  undefine st.next_index;
  undefine st.replaying;
  undefine st.replay_seq;
  undefine st.timer;
  undefine st.nak_gen;
  undefine st.buffer;
  undefine st.expected;
  undefine st.nak_pending;
  undefine st.gen;
  undefine st.acking;
  undefine st.expect_index;
end;

procedure end_session(s: side_t);
begin
  alias st: station[s] do
    if !isundefined(st.joined) then
      st.previous := st.joined;
      undefine st.joined;
    end;
    clear_sequence(st);
    undefine st.answered;
    undefine st.slots;
  end;
  new_session(s);
end;

procedure enter_answer(s: side_t; x: boolean);
begin
  end_session(s);
  station[s].link := ANSWERING;
  station[s].answered := x;
  station[s].slots := 0;
end;

-- The entry slot is slot 0, the last slot in reset. Past the ignoring slots
-- only the place in the gap period is kept, and without a request gap not
-- even that.
procedure next_request_slot(var st: station_t);
begin
  st.slots := st.slots + 1;
  if st.slots = IGNORE_SLOTS + GAP_PERIOD | REQUEST_GAP = 0 & st.slots > IGNORE_SLOTS then
    st.slots := IGNORE_SLOTS;
  end;
end;

function request_gap(slots: 0..SLOTS_MAX): boolean;
begin
  return slots % GAP_PERIOD >= 1 & slots % GAP_PERIOD <= REQUEST_GAP;
end;

-- Checker only. The slot just received is request slot slots - waiting of
-- the far end, and it closes a run of realign slots that all lie in one gap.
function closes_request_gap(slots: 0..SLOTS_MAX; waiting: 0..ROUND_TRIP_MAX): boolean;
begin
  return slots >= waiting
         & (slots - waiting) % GAP_PERIOD >= REALIGN_RUN
         & (slots - waiting) % GAP_PERIOD <= REQUEST_GAP;
end;

procedure enter_up(var st: station_t);
begin
  undefine st.answered;
  undefine st.slots;
  st.link := UP;
  st.oldest := 0;
  st.next_seq := 0;
  st.next_index := 0;
  st.replaying := false;
  st.nak_gen := false;
  st.expected := 0;
  st.nak_pending := false;
  st.gen := false;
  st.acking := false;
end;

-- RECEIVER
procedure set_nak(var st: station_t);
begin
  if !st.nak_pending then
    st.nak_pending := true;
    st.gen := !st.gen;
    st.acking := true;
  end;
end;

procedure join(var st: station_t; slot: slot_t);
begin
  if isundefined(st.joined) then
    -- A saturated age stands for several sessions, so it proves nothing.
    if !isundefined(st.previous) then
      if st.previous < AGE_OLDEST then
        assert slot.age != st.previous "far session joined twice";
      end;
    end;
    st.joined := slot.age;
  else
    assert slot.age = st.joined "payload of another far session handled in up";
  end;
end;

procedure deliver(var st: station_t; slot: slot_t);
begin
  if isundefined(st.expect_index) then
    assert slot.index = 0 "session does not start at its first flit";
  else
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

-- A flit received in up, or the first flit that takes an answering end up.
procedure handle(s: side_t; rx: slot_t; fault: fault_t);
var
  d: seq_t;
begin
  alias st: station[s] do
    if rx.kind = BAD then
      set_nak(st);
    else
      if rx.kind = PAYLOAD then
        join(st, rx);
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
            st.acking := true;
          end;
        elsif d < SEQ_COUNT / 2 then
          set_nak(st);
        end;
      end;
      use_field(st, rx);
    end;
  end;
end;

-- Before calm the timer fires at any time by a rule of its own. Once calm it
-- counts, so that a flit lost before the faults stopped is always replayed.
procedure count_timer(var st: station_t; moved_up: boolean);
begin
  if st.oldest = st.next_seq then
    undefine st.timer;
  elsif isundefined(st.timer) | moved_up then
    st.timer := 0;
  elsif st.timer + 1 = REPLAY_TIMEOUT then
    st.replaying := true;
    st.replay_seq := st.oldest;
    st.timer := 0;
  else
    st.timer := st.timer + 1;
  end;
end;

procedure send_up(var st: station_t; send_new: boolean; var tx: slot_t);
begin
  if st.replaying then
    tx.kind := PAYLOAD;
    tx.index := st.buffer[st.replay_seq % WINDOW];
    st.replay_seq := (st.replay_seq + 1) % SEQ_COUNT;
    if st.replay_seq = st.next_seq then
      st.replaying := false;
      undefine st.replay_seq;
    end;
  elsif send_new & distance(st.oldest, st.next_seq) < WINDOW then
    tx.kind := PAYLOAD;
    tx.index := st.next_index;
    st.buffer[st.next_seq % WINDOW] := st.next_index;
    st.next_seq := (st.next_seq + 1) % SEQ_COUNT;
    st.next_index := (st.next_index + 1) % INDEX_COUNT;
  else
    tx.kind := NOP;
  end;
  if tx.kind = PAYLOAD then
    tx.age := 0;
  end;

  if st.nak_pending then
    tx.field := NAK;
    tx.field_seq := st.expected;
    tx.field_gen := st.gen;
  elsif st.acking then
    tx.field := ACK;
    tx.field_seq := (st.expected + SEQ_COUNT - 1) % SEQ_COUNT;
    tx.field_gen := st.gen;
  else
    tx.field := NONE;
  end;
end;

-- SLOT STEP
procedure step(s: side_t; send_new: boolean; fault: fault_t);
var
  rx: slot_t;
  tx: slot_t;
  before: link_t;
  oldest_before: seq_t;
begin
  rx := channel[far(s)].slot[0];
  pop(channel[far(s)]);

  if burst[far(s)] then
    empty_slot(rx);
  elsif fault = CORRUPT then
    undefine rx;
    rx.kind := BAD;
  end;

  -- A misframed end takes every flit as bad until a gap frames it again.
  if !isundefined(station[s].framed) then
    if !station[s].framed then
      if rx.kind = EMPTY then
        station[s].realign := station[s].realign + 1;
        if station[s].realign = REALIGN_RUN then
          cover station[far(s)].link = ANSWERING "misframed end framed by the answer gap";
          cover station[far(s)].link = REQUESTING
                & closes_request_gap(station[far(s)].slots, channel[far(s)].count)
            "misframed end framed by a request gap";
          station[s].framed := true;
          undefine station[s].realign;
        end;
      else
        undefine rx;
        rx.kind := BAD;
        station[s].realign := 0;
      end;
    end;
  end;

  empty_slot(tx);
  before := station[s].link;

  -- CASES THE RULES MUST COVER
  cover before = UP & rx.kind = ANSWER "answer reaches an end that is already up";
  cover before = RESET & rx.kind = ANSWER "answer reaches an end still in reset";
  cover before = REQUESTING & station[s].slots < IGNORE_SLOTS & rx.kind = ANSWER & rx.ident = station[s].ident
    "answer with the own identifier in the ignoring slots";
  cover before = REQUESTING & station[s].slots < IGNORE_SLOTS & rx.kind = REQUEST
    "request in the ignoring slots";

  switch before
  case RESET:

  case REQUESTING:
    if station[s].slots >= IGNORE_SLOTS then
      if rx.kind = REQUEST then
        enter_answer(s, rx.ident);
      elsif rx.kind = ANSWER & rx.ident = station[s].ident then
        enter_up(station[s]);
      end;
    end;
    if station[s].link = REQUESTING then
      next_request_slot(station[s]);
      if !request_gap(station[s].slots) then
        tx.kind := REQUEST;
        tx.ident := station[s].ident;
      end;
    end;

  case ANSWERING:
    if rx.kind = REQUEST & rx.ident != station[s].answered then
      enter_answer(s, rx.ident);
    elsif rx.kind = ANSWER & rx.ident = station[s].ident then
      enter_up(station[s]);
    elsif rx.kind = NOP | rx.kind = PAYLOAD then
      enter_up(station[s]);
      handle(s, rx, fault);
    end;

  case UP:
    oldest_before := station[s].oldest;
    if rx.kind = REQUEST then
      enter_answer(s, rx.ident);

      -- Liveness is met by a livelock that passes through up, so entries
      -- into answer once calm are counted.
      if calm & station[far(s)].link != RESET then
        assert drops < DROP_LIMIT "link keeps dropping after faults stop";
        drops := drops + 1;
      end;
    elsif rx.kind = BAD | rx.kind = NOP | rx.kind = PAYLOAD then
      handle(s, rx, fault);
    end;
    if station[s].link = UP then
      if calm then
        count_timer(station[s], station[s].oldest != oldest_before);
      end;
      send_up(station[s], send_new, tx);
    end;
  end;

  if station[s].link = ANSWERING then
    if station[s].slots >= ANSWER_GAP then
      tx.kind := (ANSWER_TYPE ? ANSWER : REQUEST);
      tx.ident := station[s].answered;
    end;
    station[s].slots := (station[s].slots + 1) % GAP_PERIOD;
  end;

  -- The slot paired with a change of link state is empty.
  if station[s].link != before then
    empty_slot(tx);
  end;

  push(channel[s], tx);
end;

-- START
ruleset round_trip: 1..ROUND_TRIP_MAX; ident0: boolean; ident1: boolean do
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
    station[0].ident := ident0;
    station[1].ident := ident1;

    for i := 0 to round_trip - 1 do
      empty_slot(blank);
      push(channel[i % 2], blank);
    end;

    burst[0] := false;
    burst[1] := false;
    calm := false;
    undefine turn;
    undefine moved;
    undefine drops;
    undefine calm_slots;
  end;
end;

-- RULES
-- Once calm the two ends step in turn, so the clocks are equal and the phase
-- between the ends stays as the faults left it.
-- Once calm, words are always waiting at side 0 and an end whose reset is long
-- enough leaves it, so every path must bring the link up.
ruleset s: side_t; send_new: boolean; fault: fault_t do
  rule "slot"
    channel[far(s)].count > 0
    & (!calm | s = turn)
    & (send_new -> s = 0 | PAYLOAD_BOTH_WAYS)
    & (send_new -> station[s].link = UP)
    & (calm & s = 0 & station[s].link = UP -> send_new)
    & !(calm & station[s].link = RESET)
    & (fault = CLEAN
       | !calm & !burst[far(s)] & channel[far(s)].slot[0].kind != EMPTY
         & station[s].link = UP
         & (fault = CORRUPT & channel[far(s)].slot[0].kind != BAD
            | fault = QUEUE_FULL & channel[far(s)].slot[0].kind = PAYLOAD))
  ==>
  begin
    step(s, send_new, fault);
    if calm then
      turn := far(s);
      if !isundefined(calm_slots) then
        if station[0].link = UP & station[1].link = UP & moved[1] & (moved[0] | !PAYLOAD_BOTH_WAYS) then
          undefine calm_slots;
        else
          assert calm_slots < CALM_LIMIT "link not up with data moving after the faults stopped";
          calm_slots := calm_slots + 1;
        end;
      end;
    end;
  end;
end;

ruleset s: side_t do
  rule "replay timer expires"
    !calm & station[s].link = UP & station[s].oldest != station[s].next_seq
  ==>
  begin
    station[s].replaying := true;
    station[s].replay_seq := station[s].oldest;
  end;

  rule "core reset asserted"
    !calm & station[s].link != RESET
  ==>
  begin
    end_session(s);
    station[s].link := RESET;
    undefine station[s].framed;
    undefine station[s].realign;

    -- A core reset lasts at least two slots with the valids low, which frames
    -- the far end again. The model lets it be shorter and frames it at once.
    undefine station[far(s)].framed;
    undefine station[far(s)].realign;
  end;

  -- An end that leaves reset can start misframed, whatever the far end's
  -- state. A receive clock that is idle or stopped across the reset starts its
  -- module later, among the far end's flits.
  ruleset framed: boolean do
    rule "core reset released"
      station[s].link = RESET
    ==>
    begin
      station[s].link := REQUESTING;
      station[s].ident := !station[s].ident;
      station[s].slots := 0;
      if framed then
        undefine station[s].framed;
      else
        station[s].framed := false;
        station[s].realign := 0;
        cover !isundefined(station[far(s)].framed) & station[far(s)].link = REQUESTING
          "both ends misframed in request";
      end;
      if calm then
        drops := 0;
      end;
    end;
  end;

  -- A forwarded clock that stops and restarts in request leaves the end
  -- misframed at any slot of the state, also after the far end's first gap.
  rule "receive clock restarts in request"
    !calm & station[s].link = REQUESTING & isundefined(station[s].framed)
  ==>
  begin
    station[s].framed := false;
    station[s].realign := 0;
  end;

  -- A burst lasts any number of slots, in one direction at a time.
  rule "loss burst starts"
    !calm & !burst[0] & !burst[1]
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
    calm_slots := 0;
  end;
end;

-- PROPERTIES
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

