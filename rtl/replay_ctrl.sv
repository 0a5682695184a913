// Link state, sequence check, ACK/NAK and go-back-N replay for one UCIe link.
module replay_ctrl (
  input  logic          clk,
  input  logic          rst,
  input  logic [1:0]    slot_phase,

  // receive path
  input  logic          rx_flit,
  input  logic          rx_aligned,     // the two modules are paired, so a flit may change the link state
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0]  fec_beat,       // only the header bits are read
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          fec_flit,
  input  logic          fec_corrected,
  input  logic          fec_uncorrectable,
  input  logic          crc_ok,

  // delivery queue
  input  logic          dq_full,
  input  logic          dq_host_in_reset,
  output logic          dq_write,
  output logic          dq_mark,
  output logic          dq_commit,

  // TX packer head
  input  logic          tx_head_valid,
  input  logic [5:0]    tx_head_len,
  input  logic [3:0]    tx_head_offset,
  input  logic          tx_head_present,
  input  logic [1887:0] tx_head_payload,
  output logic          tx_take,
  output logic          link_up,

  // to tx_merge
  output logic [511:0]  tx_beat,
  output logic          tx_flit,
  output logic [12:0]   tx_acknak,

  input  logic [11:0]   cfg_replay_timeout,
  output logic [7:0]    events,
  output logic [1:0]    status_link_state,
  output logic          status_nak_pending,
  output logic [9:0]    status_expected,
  output logic [9:0]    status_next,
  output logic [6:0]    status_unacked
);

  localparam logic [1:0] LINK_RESET = 2'd0;
  localparam logic [1:0] LINK_REQUEST = 2'd1;
  localparam logic [1:0] LINK_UP = 2'd2;
  localparam logic [1:0] LINK_ANSWER = 2'd3;

  localparam logic [1:0] FLIT_REQUEST = 2'd2;
  localparam logic [1:0] FLIT_ANSWER = 2'd3;

  localparam logic [1:0] FIELD_ACK = 2'd1;
  localparam logic [1:0] FIELD_NAK = 2'd2;

  localparam logic [6:0] IGNORE_SLOTS = 7'd64;  // request slots that ignore every flit, at least the loop of 63
  localparam logic [5:0] STATE_GAP = 6'd4;      // empty slots at the start of every 64 in request and answer

  logic decide;                           // phase 0, cycle 8 of the paired receive slot

  assign decide = (slot_phase == 2'd0);

  // STATE
  logic [1:0]  link_state;
  logic        identifier;                // own request identifier, kept through a core reset
  logic        answered;                  // identifier of the request being answered
  logic [6:0]  state_slots;               // request: listening flag and period position; answer: period position

  logic [9:0]  expected;
  logic [9:0]  expected_plus;
  logic [9:0]  expected_minus;
  logic        nak_pending;
  logic        generation;
  logic        answering;                 // field type is no longer none
  logic        mark_pending;

  logic [9:0]  oldest;
  logic [9:0]  next;
  logic        last_generation;
  logic        replay_active;
  logic [9:0]  replay_pointer;
  logic [11:0] replay_timer;
  logic [11:0] compensation_count;        // slots since the last empty slot sent

  logic        slot_flit;
  logic        slot_replay;
  logic        slot_new;
  logic [5:0]  slot_index;

  // RECEIVE SLOT PRESENCE
  logic rx_slot_early;                    // cycles 1 to 4
  logic rx_slot;                          // cycles 5 to 8

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_slot_early <= 1'b0;
      rx_slot <= 1'b0;
    end else if (decide) begin
      rx_slot_early <= rx_flit;
      rx_slot <= rx_slot_early;
    end
  end

  // LINK STATE NEXT
  // Everything but crc_ok is prepared a cycle ahead, like the receive path below.
  logic [1:0] type_held;
  logic       ident_held;
  logic       listening;
  logic       intact_ready;
  logic       data_ready;                 // up or answer, where NOP and payload flits are handled
  logic       request_ready;              // good request would enter answer
  logic       answer_ready;               // good answer with our identifier would go up
  logic       first_ready;                // good NOP or payload in answer would go up
  logic       request_listening_ready;    // good flit would take request to answer or up
  logic       realign_ready;              // good flit in answer would change the state, modules not paired
  logic       intact;
  logic       enter_request;
  logic       enter_answer;
  logic       enter_clear;
  logic       go_up;
  logic       realign;
  logic       state_change;
  logic       data_after;

  // In request the count runs to the 64 ignoring slots and then only its low six bits, the period of the empty
  // slots, move on.
  assign listening = (state_slots >= IGNORE_SLOTS);
  assign intact = crc_ok & intact_ready;
  assign enter_request = (link_state == LINK_RESET);
  assign enter_answer = intact & request_ready;
  assign enter_clear = enter_request | enter_answer;
  assign go_up = intact & (answer_ready | first_ready);
  assign realign = intact & realign_ready;
  assign state_change = enter_clear | go_up | realign;

  // Request and answer states take flits only at the decision, so a flit
  // after it is handled as in up exactly when it will be up or answer.
  assign data_after = data_ready | (intact & request_listening_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      link_state <= LINK_RESET;
      answered <= 1'b0;
      state_slots <= 7'd0;
    end else if (decide) begin
      if (enter_request) begin
        link_state <= LINK_REQUEST;
        state_slots <= 7'd0;
      end else if (enter_answer) begin
        link_state <= LINK_ANSWER;
        answered <= ident_held;
        state_slots <= 7'd1;
      end else if (go_up) begin
        link_state <= LINK_UP;
        state_slots <= 7'd0;
      end else if (realign) begin
        link_state <= LINK_RESET;
      end else if (link_state == LINK_REQUEST) begin
        state_slots <= listening ? {1'b1, state_slots[5:0] + 6'd1} : state_slots + 7'd1;
      end else if (link_state == LINK_ANSWER) begin
        state_slots <= {1'b0, state_slots[5:0] + 6'd1};
      end
    end
  end

  // The identifier has no reset. It is inverted when a core reset ends, so
  // requests of two resets in a row never carry the same one.
  always_ff @(posedge clk) begin
    if (!rst && decide && enter_request) begin
      identifier <= ~identifier;
    end
  end

  // HEADER CAPTURE
  logic [1:0]  header_type;
  logic [9:0]  header_sequence;
  logic        payload_now;
  logic        in_sequence_now;
  logic        room_now;
  logic        accept;
  logic        commit;

  assign header_type = fec_beat[1:0];
  assign header_sequence = fec_beat[23:14];
  assign payload_now = (header_type == 2'd1);
  assign room_now = ~dq_full | dq_host_in_reset;

  // E moves in this same cycle when the previous flit is accepted or the link state is cleared.
  always_comb begin
    if (enter_clear) begin
      in_sequence_now = (header_sequence == 10'd0);
    end else if (accept) begin
      in_sequence_now = (header_sequence == expected_plus);
    end else begin
      in_sequence_now = (header_sequence == expected);
    end
  end

  assign dq_write = decide & fec_flit & ~fec_uncorrectable & data_after & payload_now & in_sequence_now
                  & ~dq_full & ~dq_host_in_reset;
  assign dq_mark = mark_pending & ~commit;

  logic        flit_held;
  logic        payload_held;
  logic        uncorrectable_held;
  logic        corrected_held;
  logic [9:0]  sequence_held;
  logic        in_sequence_held;
  logic        room_held;
  logic        written_held;
  logic [1:0]  field_type;
  logic [9:0]  field_sequence;
  logic        field_generation;

  always_ff @(posedge clk) begin
    if (rst) begin
      flit_held <= 1'b0;
      written_held <= 1'b0;
    end else if (decide) begin
      flit_held <= fec_flit;
      written_held <= dq_write;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      payload_held <= payload_now;
      type_held <= header_type;
      ident_held <= fec_beat[13];
      uncorrectable_held <= fec_uncorrectable;
      corrected_held <= fec_corrected;
      sequence_held <= header_sequence;
      in_sequence_held <= in_sequence_now;
      room_held <= room_now;
      field_type <= fec_beat[25:24];
      field_sequence <= fec_beat[35:26];
      field_generation <= fec_beat[36];
    end
  end

  // PREPARED COMPARES
  // Everything but crc_ok is known from cycle 5, so the cycle 8 decision only
  // chooses between a good-flit and a bad-flit outcome prepared here.
  logic [9:0]  sequence_offset;
  logic [9:0]  field_offset;
  logic [9:0]  pointer_offset;
  logic [9:0]  unacked;
  logic        ack_valid;
  logic        nak_valid;
  logic        nak_restart;
  logic        nak_replay;
  logic        field_moves;
  logic [9:0]  field_oldest;
  logic        pointer_bumped;
  logic        timer_due;
  logic        compensation_now;
  logic        state_gap;
  logic        flit_out_now;
  logic        timer_fire_good;
  logic        active_good;
  logic [9:0]  pointer_good;

  assign sequence_offset = sequence_held - expected;
  assign field_offset = field_sequence - oldest;
  assign pointer_offset = replay_pointer - oldest;
  assign unacked = next - oldest;

  assign ack_valid = (field_type == FIELD_ACK) & (field_offset < unacked);
  assign nak_valid = (field_type == FIELD_NAK) & (field_offset <= unacked);
  assign nak_restart = nak_valid & (field_generation != last_generation);
  assign nak_replay = nak_restart & (field_sequence != next);
  assign field_moves = ack_valid | (nak_valid & (field_offset != 10'd0));
  assign field_oldest = ack_valid ? field_sequence + 10'd1 : field_sequence;

  // Acknowledged flits are skipped, so the replay pointer moves up with A.
  assign pointer_bumped = replay_active & (ack_valid ? (pointer_offset <= field_offset)
                                                     : nak_valid & (pointer_offset < field_offset));

  assign timer_due = (cfg_replay_timeout != 12'd0) & (oldest != next)
                   & ({1'b0, replay_timer} + 13'd1 >= {1'b0, cfg_replay_timeout});

  assign compensation_now = (link_state != LINK_RESET) & ~rx_slot & (compensation_count == 12'hFFF);
  // Request and answer both send empty slots every 64, so that an end in either state frames and pairs the far
  // end's modules whatever state the far end is in.
  assign state_gap = ((link_state == LINK_REQUEST) | (link_state == LINK_ANSWER)) & (state_slots[5:0] < STATE_GAP);
  assign flit_out_now = (link_state != LINK_RESET) & ~compensation_now & ~state_gap;

  assign timer_fire_good = timer_due & ~field_moves & ~nak_restart;
  assign active_good = replay_active & ~(pointer_bumped & (field_oldest == next));
  assign pointer_good = pointer_bumped ? field_oldest : replay_pointer;

  logic        take_now;                  // up, or answer with the modules paired
  logic        take_ready;
  logic        handle_ready;              // NOP or payload to handle, not uncorrectable
  logic        flit_up_ready;
  logic        ahead_ready;
  logic        behind_ready;
  logic        ack_ready;
  logic        nak_ready;
  logic        nak_restart_ready;
  logic        field_moves_ready;
  logic [9:0]  field_oldest_ready;
  logic        timer_due_ready;
  logic        flit_out_ready;
  logic        replay_good_ready;
  logic        start_good_ready;
  logic [9:0]  replay_good_sequence;
  logic        replay_bad_ready;
  logic        start_bad_ready;
  logic [9:0]  replay_bad_sequence;

  assign take_now = (link_state == LINK_UP) | ((link_state == LINK_ANSWER) & rx_aligned);

  always_ff @(posedge clk) begin
    flit_up_ready <= flit_held & (link_state == LINK_UP);
    intact_ready <= flit_held & ~uncorrectable_held;
    // A flit of an answer state whose modules are not paired is written to the delivery queue, as data_after
    // cannot wait for rx_aligned, and then neither handled nor committed.
    take_ready <= take_now;
    handle_ready <= flit_held & ~uncorrectable_held & ~type_held[1] & take_now;
    data_ready <= link_state[1];

    // LINK STATE COMPARES
    // Request and answer change state only on a flit whose halves come from the same flit. A far end in request
    // or answer sends the empty slots that pair the modules, one in up sends none, so in answer a flit that would
    // change the state while the modules are not paired sends this end back to request.
    request_ready <= flit_held & ~uncorrectable_held & (type_held == FLIT_REQUEST)
                   & ((link_state == LINK_UP) | ((link_state == LINK_REQUEST) & listening & rx_aligned)
                      | ((link_state == LINK_ANSWER) & (ident_held != answered) & rx_aligned));
    answer_ready <= flit_held & ~uncorrectable_held & (type_held == FLIT_ANSWER) & (ident_held == identifier)
                  & rx_aligned & (((link_state == LINK_REQUEST) & listening) | (link_state == LINK_ANSWER));
    first_ready <= flit_held & ~uncorrectable_held & ~type_held[1] & (link_state == LINK_ANSWER) & rx_aligned;
    realign_ready <= flit_held & ~uncorrectable_held & (link_state == LINK_ANSWER) & ~rx_aligned
                   & (~type_held[1] | ((type_held == FLIT_REQUEST) & (ident_held != answered)));
    request_listening_ready <= flit_held & ~uncorrectable_held & (link_state == LINK_REQUEST) & listening & rx_aligned
                             & ((type_held == FLIT_REQUEST) | ((type_held == FLIT_ANSWER) & (ident_held == identifier)));
    ahead_ready <= ~sequence_offset[9] & (sequence_offset != 10'd0);
    behind_ready <= sequence_offset[9];
    ack_ready <= ack_valid;
    nak_ready <= nak_valid;
    nak_restart_ready <= nak_restart;
    field_moves_ready <= field_moves;
    field_oldest_ready <= field_oldest;
    timer_due_ready <= timer_due;
    flit_out_ready <= flit_out_now;

    replay_good_ready <= nak_replay | timer_fire_good | (~nak_restart & active_good);
    start_good_ready <= nak_replay | timer_fire_good;
    if (nak_replay) begin
      replay_good_sequence <= field_sequence;
    end else if (timer_fire_good) begin
      replay_good_sequence <= oldest;
    end else begin
      replay_good_sequence <= pointer_good;
    end

    replay_bad_ready <= flit_out_now & (timer_due | replay_active);
    start_bad_ready <= flit_out_now & timer_due;
    replay_bad_sequence <= timer_due ? oldest : replay_pointer;
  end

  // DECISION
  logic        good;
  logic        bad_flit;
  logic        sequence_error;
  logic        nak_set;
  logic        duplicate;
  logic        queue_drop;
  logic        field_used;
  logic        replay_now;
  logic        replay_start;
  logic [9:0]  replay_sequence;
  logic [9:0]  replay_following;
  logic        flit_out;                  // the slot paired with a change of link state is empty
  logic        new_now;
  logic        build_payload;

  assign good = crc_ok & handle_ready;
  assign bad_flit = flit_up_ready & ~intact;
  assign sequence_error = good & payload_held & ((in_sequence_held & ~room_held) | ahead_ready);
  assign nak_set = (bad_flit | sequence_error) & ~nak_pending;
  assign accept = decide & good & payload_held & in_sequence_held & room_held;
  assign duplicate = good & payload_held & behind_ready;
  assign queue_drop = good & payload_held & in_sequence_held & ~room_held;
  assign commit = decide & written_held & crc_ok & take_ready;
  assign field_used = good;

  assign replay_now = (field_used ? replay_good_ready : replay_bad_ready) & ~state_change;
  assign replay_start = (field_used ? start_good_ready : start_bad_ready) & ~state_change;
  assign replay_sequence = field_used ? replay_good_sequence : replay_bad_sequence;
  assign replay_following = replay_sequence + 10'd1;
  assign flit_out = flit_out_ready & ~state_change;
  assign new_now = flit_out & ~replay_now & build_payload;

  // RECEIVER
  logic       nak_after;
  logic       generation_after;
  logic       answering_after;
  logic [9:0] acknak_sequence;

  assign nak_after = ~accept & (nak_pending | nak_set);
  assign generation_after = generation ^ nak_set;
  assign answering_after = answering | accept | nak_set;
  assign acknak_sequence = (nak_after | accept) ? expected : expected_minus;

  always_ff @(posedge clk) begin
    if (rst) begin
      expected <= 10'd0;
      expected_plus <= 10'd1;
      expected_minus <= 10'h3FF;
      nak_pending <= 1'b0;
      generation <= 1'b0;
      answering <= 1'b0;
      tx_acknak <= 13'd0;
    end else if (decide) begin
      if (enter_clear) begin
        expected <= 10'd0;
        expected_plus <= 10'd1;
        expected_minus <= 10'h3FF;
        nak_pending <= 1'b0;
        generation <= 1'b0;
        answering <= 1'b0;
        tx_acknak <= 13'd0;
      end else begin
        if (accept) begin
          expected <= expected_plus;
          expected_plus <= expected_plus + 10'd1;
          expected_minus <= expected;
        end
        nak_pending <= nak_after;
        generation <= generation_after;
        answering <= answering_after;
        tx_acknak[12] <= generation_after;
        tx_acknak[11:2] <= answering_after ? acknak_sequence : 10'd0;
        tx_acknak[1:0] <= answering_after ? (nak_after ? FIELD_NAK : FIELD_ACK) : 2'd0;
      end
    end
  end

  // COMMIT AND MARK
  always_ff @(posedge clk) begin
    if (rst) begin
      mark_pending <= 1'b1;
      dq_commit <= 1'b0;
    end else begin
      dq_commit <= commit;
      if (enter_clear & decide | dq_host_in_reset) begin
        mark_pending <= 1'b1;
      end else if (commit) begin
        mark_pending <= 1'b0;
      end
    end
  end

  // TRANSMITTER
  always_ff @(posedge clk) begin
    if (rst) begin
      oldest <= 10'd0;
      next <= 10'd0;
      last_generation <= 1'b0;
      replay_active <= 1'b0;
      replay_pointer <= 10'd0;
      replay_timer <= 12'd0;
    end else begin
      if (decide) begin
        if (enter_clear) begin
          oldest <= 10'd0;
          next <= 10'd0;
          last_generation <= 1'b0;
          replay_active <= 1'b0;
          replay_pointer <= 10'd0;
          replay_timer <= 12'd0;
        end else begin
          if (field_used & (ack_ready | nak_ready)) begin
            oldest <= field_oldest_ready;
          end
          if (field_used & nak_restart_ready) begin
            last_generation <= field_generation;
          end
          if (new_now) begin
            next <= next + 10'd1;
          end

          if (replay_now) begin
            replay_active <= (replay_following != next);
            replay_pointer <= replay_following;
          end else if (field_used) begin
            replay_active <= 1'b0;
          end

          if (replay_start | (field_used & field_moves_ready) | (oldest == next)
              | (cfg_replay_timeout == 12'd0)) begin
            replay_timer <= 12'd0;
          end else if (~timer_due_ready) begin
            replay_timer <= replay_timer + 12'd1;
          end
        end
      end
    end
  end

  // TX SLOT
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_flit <= 1'b0;
      slot_replay <= 1'b0;
      slot_new <= 1'b0;
      compensation_count <= 12'd0;
    end else if (decide) begin
      slot_flit <= flit_out;
      slot_replay <= replay_now;
      slot_new <= new_now;
      if (!flit_out) begin
        compensation_count <= 12'd0;
      end else if (compensation_count != 12'hFFF) begin
        compensation_count <= compensation_count + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      slot_index <= replay_now ? replay_sequence[5:0] : next[5:0];
    end
  end

  // REPLAY BUFFER ACCESS
  // Reads and writes both address beat k at phase k, so a slot that is
  // either new or replayed never needs the port twice in one cycle.
  logic         read_enable;
  logic         write_enable;
  logic [7:0]   ram_address;
  logic [511:0] read_data;
  logic [511:0] store_beat;
  logic [511:0] build_beat;

  always_comb begin
    if (decide) begin
      read_enable = replay_now;
      write_enable = new_now;
      ram_address = {replay_now ? replay_sequence[5:0] : next[5:0], 2'd0};
    end else begin
      read_enable = slot_replay;
      write_enable = slot_new;
      ram_address = {slot_index, slot_phase};
    end
  end

  replay_buffer buffer (
    .clk           (clk),
    .rst           (rst),
    .read_enable   (read_enable),
    .write_enable  (write_enable),
    .address       (ram_address),
    .write_data    (store_beat),
    .read_data     (read_data)
  );

  // FLIT BUILDER
  // LINK RESET FLITS
  logic [1:0] link_type;
  logic       link_ident;

  always_comb begin
    case (link_state)
      LINK_REQUEST: link_type = FLIT_REQUEST;
      LINK_ANSWER: link_type = FLIT_ANSWER;
      default: link_type = 2'd0;
    endcase
  end

  assign link_ident = (link_state == LINK_ANSWER) ? answered : identifier;

  // WINDOW
  // Registered to keep the window compare off the encoder's input path. Both
  // ends of the window move only at the decision, two cycles before it is used.
  logic window_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_open <= 1'b1;
    end else begin
      window_open <= (unacked[9:6] == 4'd0);
    end
  end

  flit_builder builder (
    .clk             (clk),
    .rst             (rst),
    .slot_phase      (slot_phase),
    .tx_head_valid   (tx_head_valid),
    .tx_head_len     (tx_head_len),
    .tx_head_offset  (tx_head_offset),
    .tx_head_present (tx_head_present),
    .tx_head_payload (tx_head_payload),
    .tx_take         (tx_take),
    .next_sequence   (next),
    .window_open     (window_open),
    .link_type       (link_type),
    .link_ident      (link_ident),
    .sent_new        (decide & new_now),
    .store_beat      (store_beat),
    .build_beat      (build_beat),
    .build_payload   (build_payload)
  );

  // TX MUX
  assign tx_beat = slot_replay ? read_data : build_beat;

  assign tx_flit = slot_flit;

  // EVENTS AND STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      events <= 8'd0;
    end else begin
      events <= 8'd0;
      if (decide) begin
        events[0] <= flit_held & (link_state != LINK_RESET) & corrected_held & ~uncorrectable_held;
        events[1] <= flit_held & (link_state != LINK_RESET) & uncorrectable_held;
        events[2] <= flit_held & (link_state != LINK_RESET) & ~uncorrectable_held & ~crc_ok;
        events[3] <= nak_set;
        events[4] <= replay_start;
        events[5] <= duplicate;
        events[6] <= queue_drop;
        events[7] <= enter_clear;
      end
    end
  end

  assign link_up = (link_state == LINK_UP);
  assign status_link_state = link_state;
  assign status_nak_pending = nak_pending;
  assign status_expected = expected;
  assign status_next = next;
  assign status_unacked = unacked[6:0];

  // LATENCY CHECKS
  // The checks wait for two edges in reset, as at power-up the synchroniser
  // output and every register are random at the first edge.
  logic [1:0] reset_edges;

  initial reset_edges = 2'd0;

  always_ff @(posedge clk) begin
    if (rst && reset_edges != 2'd2) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  // The decision at cycle 8 must take the flit whose beat 3 was in the EB read
  // register at cycle 0, and its field and first replayed beat leave at cycle 9.
  always_ff @(posedge clk) begin
    if (reset_edges == 2'd2 && !rst) begin
      if (decide && link_state == LINK_UP) begin
        assert (flit_held == rx_slot);
      end
      if (slot_phase == 2'd1 && link_state == LINK_UP) begin
        assert (tx_acknak[12] == generation);
        assert (tx_acknak[11:2] == (!answering ? 10'd0 : nak_pending ? expected : expected_minus));
        assert (tx_acknak[1:0] == (answering ? (nak_pending ? FIELD_NAK : FIELD_ACK) : 2'd0));
        assert (!events[4] || (tx_flit && slot_replay));
      end
    end
  end

endmodule
