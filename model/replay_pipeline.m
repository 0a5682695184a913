-- CYCLES
-- Ages count core cycles from the cycle in which beat 3 of a received flit
-- stands in the EB read register.
const
  SLOT: 4;
  AGE_HEADER: 4;           -- corrected header registered, sequence check prepared
  AGE_DECISION: 8;         -- ACK/NAK decision, NAK compare drives the replay address
  AGE_ACKNAK: 9;           -- ACK/NAK register loaded, replay macro read
  AGE_TX: 10;              -- TX output register
  QUEUE_STAGE: 1;          -- register ahead of the delivery queue write port
  AGE_QUEUE_BEAT0: AGE_HEADER + QUEUE_STAGE;
  AGE_RESOLVED: AGE_DECISION + 1;
  TX_PHASE: AGE_TX % SLOT; -- beat 0 of every TX slot enters the TX output register
  REPLAY_MAX: 3;
  EMPTY_GAP: 2;            -- TX slots between two empty slots, 4,095 in the block
  EMPTY_PAUSES_REPLAY: true;

type
  phase_t: 0..SLOT-1;
  age_t: 0..AGE_TX;
  tag_t: 0..3;                           -- receive slot number, modulo 4
  beat_t: 0..SLOT-1;
  slot_kind_t: enum { EMPTY, NOP, NEW, REPLAY };

  token_t: record                        -- one receive slot in the pipeline
    held: boolean;
    tag: tag_t;
    written: boolean;                    -- in sequence, written into the delivery queue
    nak_new: boolean;                    -- carries a NAK of a new generation
  end;

  tx_slot_t: record
    kind: slot_kind_t;
    restart: boolean;                    -- first flit of a replay started by its paired slot
  end;

  beat_reg_t: record
    kind: slot_kind_t;
    beat: beat_t;
    acknak: tag_t;                       -- receive slot whose ACK/NAK beat 0 carries
    restart: boolean;
  end;

var
  phase: phase_t;
  next_tag: tag_t;
  stage: array [age_t] of token_t;       -- stage registers of the receive and replay path
  replay_left: 0..REPLAY_MAX;
  empty_gap: 0..EMPTY_GAP;
  acknak_reg: tag_t;
  chosen: tx_slot_t;                     -- slot chosen at cycle 8, read or written from cycle 9
  macro_beat: beat_reg_t;                -- beat at the replay macro port
  tx_out: beat_reg_t;                    -- TX output register
  macro_read: boolean;
  macro_write: boolean;
  pending_write: boolean;                -- a queue flit written and not yet committed or discarded

-- HELPERS
procedure idle_token(var t: token_t);
begin
  undefine t;
  t.held := false;
end;

procedure clear_beat(var b: beat_reg_t);
begin
  undefine b;
  b.kind := EMPTY;
end;

-- START
startstate
begin
  phase := 0;
  next_tag := 0;
  for a: age_t do
    undefine stage[a];
  end;
  replay_left := 0;
  empty_gap := EMPTY_GAP;
  undefine acknak_reg;
  undefine chosen;
  chosen.kind := EMPTY;
  clear_beat(macro_beat);
  clear_beat(tx_out);
  macro_read := false;
  macro_write := false;
  pending_write := false;
end;

-- ONE CORE CYCLE
-- A receive slot is drawn only at phase 0 and the TX inputs only at the
-- decision cycle, so the other cycles take the all-false parameters.
ruleset held: boolean; written: boolean; nak_new: boolean;
        head_ready: boolean; timer: boolean; length: 1..REPLAY_MAX do
  rule "cycle"
    ((phase + 1) % SLOT != 0 -> !held & !head_ready & !timer & length = 1)
    & (!held -> !written & !nak_new)
    & (!nak_new & !timer -> length = 1)
  ==>
  var
    paired: token_t;
    owed: boolean;
  begin
    phase := (phase + 1) % SLOT;

    -- TX output register, ACK/NAK merged into beat 0
    tx_out := macro_beat;
    if tx_out.kind != EMPTY then
      if tx_out.beat = 0 & !isundefined(acknak_reg) then
        tx_out.acknak := acknak_reg;
      end;
    end;

    -- stage registers
    for a := AGE_TX to 1 by -1 do
      stage[a] := stage[a - 1];
    end;
    undefine stage[0];
    if phase = 0 then
      idle_token(stage[0]);
      if held then
        stage[0].held := true;
        stage[0].tag := next_tag;
        stage[0].written := written;
        stage[0].nak_new := nak_new;
      end;
      next_tag := (next_tag + 1) % 4;
    end;

    -- ACK/NAK register
    if !isundefined(stage[AGE_ACKNAK].held) then
      if stage[AGE_ACKNAK].held then
        acknak_reg := stage[AGE_ACKNAK].tag;
      end;
    end;

    -- commit or discard, then the next write
    if !isundefined(stage[AGE_RESOLVED].held) then
      if stage[AGE_RESOLVED].held & stage[AGE_RESOLVED].written then
        pending_write := false;
      end;
    end;
    if !isundefined(stage[AGE_QUEUE_BEAT0].held) then
      if stage[AGE_QUEUE_BEAT0].held & stage[AGE_QUEUE_BEAT0].written then
        assert !pending_write "beat 0 written before the previous flit was committed or discarded";
        pending_write := true;
      end;
    end;

    -- replay macro port, one cycle ahead of the TX output register
    undefine macro_beat;
    macro_beat.kind := chosen.kind;
    macro_read := false;
    macro_write := false;
    if chosen.kind != EMPTY then
      macro_beat.beat := (phase + SLOT + 1 - TX_PHASE) % SLOT;
      if macro_beat.beat = 0 & chosen.kind = REPLAY then
        macro_beat.restart := chosen.restart;
      end;
      macro_read := chosen.kind = REPLAY;
      macro_write := chosen.kind = NEW;
    end;

    -- slot choice at the decision cycle
    if !isundefined(stage[AGE_DECISION].held) then
      paired := stage[AGE_DECISION];
      if paired.held & paired.nak_new | timer then
        replay_left := length;
      end;
      owed := replay_left > 0;

      -- An empty slot can fall inside a replay that is already running or was
      -- started by the timer. The replay holds its pointer for that slot and
      -- goes on in the next one, so the far buffer still gets its empty slot.
      undefine chosen;
      if !paired.held & empty_gap = EMPTY_GAP then
        assert EMPTY_PAUSES_REPLAY | !owed "empty slot inside a replay";
        chosen.kind := EMPTY;
        empty_gap := 0;
      else
        if owed then
          chosen.kind := REPLAY;
          chosen.restart := paired.held & paired.nak_new;
          replay_left := replay_left - 1;
        elsif head_ready then
          chosen.kind := NEW;
        else
          chosen.kind := NOP;
        end;
        if empty_gap < EMPTY_GAP then
          empty_gap := empty_gap + 1;
        end;
      end;
    end;

    -- ten cycles from beat 3 in the EB read register
    if !isundefined(stage[AGE_TX].held) then
      if stage[AGE_TX].held then
        assert tx_out.kind != EMPTY "ACK/NAK owed by an empty slot";
        assert tx_out.beat = 0 & tx_out.acknak = stage[AGE_TX].tag "ACK/NAK not in beat 0 at cycle 10";
        if stage[AGE_TX].nak_new then
          assert tx_out.kind = REPLAY "first replayed beat not at cycle 10";
          assert tx_out.restart "replay not restarted at its own NAK";
        end;
      end;
    end;
  end;
end;

-- PROPERTIES
invariant "one access at the replay macro port"
  !(macro_read & macro_write);

invariant "TX slots start at the fixed phase"
  tx_out.kind != EMPTY -> tx_out.beat = (phase + SLOT - TX_PHASE) % SLOT;
