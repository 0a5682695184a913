module far_die #(
  parameter int TX_TAG = 1,
  parameter int RX_TAG = 2
) (
  input  bit         clk0,
  input  bit         clk1,
  output bit [255:0] lane_data0,
  output bit [255:0] lane_data1,
  output bit         lane_valid0,
  output bit         lane_valid1,
  input  bit         peer_clk,
  input  bit [255:0] peer_data0,
  input  bit [255:0] peer_data1,
  input  bit         peer_valid0,
  input  bit         peer_valid1
);

  import frt_codec::*;
  import frt_report::*;

  // LINK STATES, coded as in STATUS
  localparam int S_RESET = 0;
  localparam int S_REQUEST = 1;
  localparam int S_UP = 2;
  localparam int S_ANSWER = 3;

  // FLIT TYPES
  localparam bit [1:0] T_NOP = 2'd0;
  localparam bit [1:0] T_PAYLOAD = 2'd1;
  localparam bit [1:0] T_REQUEST = 2'd2;
  localparam bit [1:0] T_ANSWER = 2'd3;

  // LINK RESET LIMITS
  localparam int IGNORE_SLOTS = 64;
  localparam int GAP_PERIOD = 64;
  localparam int ANSWER_GAP = 4;
  localparam int REQUEST_GAP = 4;     // slots 1 to 4 of every period of request

  // INJECTED ERRORS
  localparam int INJ_CORRECTABLE = 1;
  localparam int INJ_FIELD = 2;
  localparam int INJ_UNCORRECTABLE = 3;
  localparam int INJ_CRC = 4;
  localparam int INJ_LOSE = 5;
  localparam int INJ_BYTE = 6;

  // INJECTION TARGETS
  localparam int ON_ANY = 0;
  localparam int ON_NEW = 1;
  localparam int ON_REPLAY = 2;
  localparam int ON_NOP = 3;

  // FLIT CLASSES AT THE PEER
  localparam int CLASS_GOOD = 0;
  localparam int CLASS_CORRECTED = 1;
  localparam int CLASS_UNCORRECTABLE = 2;
  localparam int CLASS_CRC = 3;

  // CONTROLS
  bit hold_reset = 1;
  bit cut_request = 0;
  int cut_beat0 = 4;
  int cut_beat1 = 4;
  int replay_timeout = 128;
  bit random_lengths = 0;
  longint words_available = 0;
  bit exact_latency = 1;
  bit peer_correct_enable = 1;
  int peer_timeout = 128;
  bit peer_queue_may_fill = 0;
  longint peer_delivered_bytes = 0;
  realtime valid_delay = 0.3;
  realtime own_period = 1.0;
  realtime peer_period = 1.0;
  bit force_empty = 0;
  int lose_rx = 0;
  bit lose_rx_payload_only = 1;
  int inject_q[$];
  int inject_byte_q[$];
  int inject_target = ON_ANY;
  realtime source_idle_time = 0.0;
  bit check_short = 0;
  bit peer_in_reset = 0;
  bit verbose = 0;
  bit peer_may_corrupt = 0;
  int eb_limit = 5;
  int eb_peak = 0;
  int own_compensation = 0;
  real answer_min = 12.0;
  real answer_max = 28.0;
  real answer_guess = 20.0;
  realtime trace_from = 1.0e9;
  bit hold_ack = 0;
  bit resend_oldest = 0;
  realtime flush_from = 0.0;
  realtime flush_until = -1.0;
  bit lanes_down = 0;             // a module's forwarded clock is stopped, so no flit arrives whole
  bit receive_off = 0;            // own clock stopped, so peer flits are not taken
  realtime peer_loss_until = -1.0;  // slots from the peer may be lost on the way until then             // a module's forwarded clock is stopped, so no flit arrives whole
  bit model_peer = 1;
  int lose_tx = 0;                // own slots launched empty, a loss burst towards the peer
  int lose_rx_any = 0;            // peer slots taken as empty, a loss burst from the peer
  int lose_requests = 0;
  int lose_answers = 0;
  int stale_answers = 0;          // own answers sent with the other identifier
  bit answer_once = 0;            // faulty far end that answers a request once and goes up

  // OWN LINK STATE
  int state = S_RESET;
  longint slot_index = 0;
  longint last_empty_slot = -100000;
  bit own_ident = 0;
  bit answer_ident = 0;
  int state_slots = 0;            // slots since the entry into request or answer
  bit state_entered = 0;          // a link reset started outside a slot
  bit answered_once = 0;
  int link_resets = 0;
  int ups = 0;
  realtime request_time[2] = '{default: -1.0e9};

  // OWN RECEIVER
  int rx_e = 0;
  bit rx_nak = 0;
  bit rx_g = 0;
  bit rx_started = 0;
  flit_t rx_copy[1024];

  // OWN TRANSMITTER
  int tx_a = 0;
  int tx_n = 0;
  bit tx_gen = 0;
  bit replaying = 0;
  int replay_next = 0;
  int timer = 0;
  flit_t replay_buf[1024];
  longint tx_pos = 0;
  longint end_of_seq[1024] = '{default: 0};
  int own_replays = 0;

  // RECEIVED STREAM
  bit rx_marked = 1;
  bit [7:0] rx_word[64];
  int rx_fill = 0;
  longint rx_last_word = -1;
  bit rx_gap_allowed = 1;
  longint rx_words = 0;

  // STATISTICS
  int sent_new = 0;
  int peer_new = 0;
  realtime peer_first_new = 0.0;
  realtime peer_last_new = 0.0;
  int peer_accepted = 0;
  realtime peer_first_accept = 0.0;
  realtime peer_last_accept = 0.0;
  int empties_seen = 0;
  int timer_replays_seen = 0;
  int window_full_slots = 0;

  // ELASTIC BUFFER
  typedef struct {
    bit [1023:0] beats;
    realtime visible;
  } half_t;

  half_t half_q0[$];
  half_t half_q1[$];
  bit [1023:0] cap_buf[2];
  int cap_count[2] = '{default: 0};
  bit cap_prev[2] = '{default: 0};
  int lone[2] = '{default: 0};

  // LAUNCH QUEUES
  typedef struct {
    bit valid;
    bit [255:0] data;
  } lane_beat_t;

  lane_beat_t drive_q0[$];
  lane_beat_t drive_q1[$];

  // PEER MODEL
  typedef struct {
    int e;
    bit nak;
    bit g;
    bit started;
    bit quiet;
    int a;
    int n;
    bit gen;
    bit replaying;
    int rnext;
    int timer;
    longint last_empty;
    int naks;
    int replays;
    int duplicates;
    int drops;
    int corrected;
    int uncorrectable;
    int crc;
    int accepted;
  } peer_t;

  typedef struct {
    realtime t3;
    bit is_flit;
    int cls_on;
    int cls_off;
    bit payload;
    bit [1:0] kind;
    int seq;
    bit [12:0] field;
  } own_t;

  peer_t sh;
  peer_t total;
  own_t own_log[$];
  bit shadow_on = 0;
  bit d_known = 0;
  realtime d_offset = 0.0;
  realtime d_low_seen = 0.0;
  realtime d_high_seen = 0.0;
  longint peer_slot = 0;
  int peer_gap = 0;
  bit peer_up = 0;
  realtime peer_release_time = 0.0;
  int mon_phase = -1;
  bit mon_valid = 0;
  realtime mon_t0 = 0.0;
  flit_t mon_flit;
  int latency_checks = 0;
  bit after_peer_reset = 1;
  bit misframe_possible = 1;

  // PEER LINK STATE AS SEEN ON THE WIRE
  int peer_class = -1;            // last flit: -1 none since reset, 0 NOP or payload, 2 request, 3 answer
  bit peer_ident_known = 0;
  bit peer_ident = 0;             // identifier of the peer's requests
  bit peer_answer_ident = 0;
  longint peer_request_entry = 0;     // entry slot of the peer's request state
  longint peer_request_due = 0;       // next slot of that state due to carry a request
  int peer_answer_run = 0;
  bit peer_gaps_unknown = 0;      // a loss hid some slots of the current state
  int peer_link_entries = 0;      // entries into request or answer, which LINK_RESET counts
  int peer_ups = 0;
  int own_answers_to_peer = 0;
  int own_data_flits = 0;
  int stray_flits = 0;

  function automatic int mod1024(int x);
    return x & 1023;
  endfunction

  function automatic int urand(int limit);
    return int'($urandom % limit);
  endfunction

  // RESET OF LINK STATE
  task automatic clear_link();
    rx_e = 0;
    rx_nak = 0;
    rx_g = 0;
    rx_started = 0;
    tx_a = 0;
    tx_n = 0;
    tx_gen = 0;
    replaying = 0;
    timer = 0;
    rx_marked = 1;
    rx_gap_allowed = 1;
  endtask

  task automatic enter_state(int next, bit ident);
    state = next;
    answer_ident = ident;
    state_slots = 0;
    answered_once = 0;
    link_resets++;
    clear_link();
    if (verbose)
      $display("[%0.3f] %m: %s %0d", $realtime, next == S_REQUEST ? "request" : "answer", next == S_REQUEST ? own_ident : ident);
  endtask

  task automatic go_up();
    if (verbose) $display("[%0.3f] %m: up", $realtime);
    state = S_UP;
    state_slots = 0;
    ups++;
  endtask

  // A link reset as a core reset of no length would start it
  task automatic start_link_reset();
    own_ident = !own_ident;
    enter_state(S_REQUEST, 0);
    state_entered = 1;
  endtask

  task automatic peer_reset(bit active);
    if (active) begin
      // A core reset that follows the last one within five slots of the peer's entry into request leaves no request
      // on the wire, but the entry has still inverted the identifier. The peer enters request a few cycles after
      // its release, so the inversion is taken as unseen only after 16 cycles and is unknown before.
      if (peer_ident_known && after_peer_reset && !peer_in_reset) begin
        if ($realtime - peer_release_time >= 16.0 * peer_period) peer_ident = !peer_ident;
        else peer_ident_known = 0;
      end
      peer_in_reset = 1;
      shadow_on = 0;
      own_log.delete();
      peer_up = 0;
      mon_phase = -1;
      rx_gap_allowed = 1;
      after_peer_reset = 1;
      misframe_possible = 1;
      stray_flits = 0;
      peer_class = -1;
      peer_link_entries = 0;
      clear_counts();
    end else begin
      peer_in_reset = 0;
      peer_release_time = $realtime;
    end
  endtask

  bit [12:0] held_field = 0;

  // While hold_ack is set, the last ACK sent is repeated, which the peer ignores as stale.
  function automatic bit [12:0] own_field();
    bit [12:0] field;
    if (!rx_started) field = make_field(AK_NONE, 0, 0);
    else if (rx_nak) field = make_field(AK_NAK, rx_e, rx_g);
    else field = make_field(AK_ACK, mod1024(rx_e - 1), rx_g);
    if (hold_ack && !rx_nak && field_kind(held_field) == AK_ACK) return held_field;
    held_field = field;
    return field;
  endfunction

  // TRANSMITTER SIDE OF A RECEIVED FIELD
  task automatic use_field(bit [12:0] field);
    int n, span;
    n = field_seq(field);
    span = mod1024(tx_n - tx_a);
    if (field_kind(field) == AK_ACK) begin
      if (mod1024(n - tx_a) < span) begin
        tx_a = mod1024(n + 1);
        timer = 0;
      end
    end else if (field_kind(field) == AK_NAK) begin
      if (mod1024(n - tx_a) <= span) begin
        if (n != tx_a) timer = 0;
        tx_a = n;
        if (field_gen(field) != tx_gen) begin
          tx_gen = field_gen(field);
          if (n != tx_n) begin
            replaying = 1;
            replay_next = n;
            timer = 0;
            own_replays++;
          end
        end
      end
    end
  endtask

  task automatic receive_error();
    if (!rx_nak) begin
      rx_nak = 1;
      rx_g = !rx_g;
      rx_started = 1;
    end
  endtask

  // RECEIVED STREAM
  task automatic take_word();
    longint index;
    bit [7:0] w[64];
    index = longint'({rx_word[3], rx_word[2], rx_word[1], rx_word[0]});
    rx_words++;
    stream_bytes(RX_TAG, int'(index), w);
    if (w != rx_word) begin
      fail($sformatf("far die: received word %0d does not match its pattern", index));
      return;
    end
    if (rx_gap_allowed ? index <= rx_last_word : index != rx_last_word + 1)
      fail($sformatf("far die: word %0d after %0d", index, rx_last_word));
    rx_last_word = index;
    rx_gap_allowed = 0;
  endtask

  task automatic take_payload(flit_t f);
    int dwords, offset, first, expect_offset;
    bit present;
    dwords = flit_length(f);
    offset = flit_offset(f);
    present = flit_present(f);
    first = 0;
    if (rx_marked) begin
      if (!present) return;
      rx_fill = 0;
      first = 4 * offset;
      rx_marked = 0;
    end else begin
      expect_offset = ((64 - rx_fill) % 64) / 4;
      if (present != (expect_offset < dwords)) fail("far die: first-word present bit wrong");
      if (present && offset != expect_offset) fail($sformatf("far die: first-word offset %0d, expected %0d", offset,
                                                            expect_offset));
    end
    for (int b = first; b < 4 * dwords; b++) begin
      rx_word[rx_fill] = f[6 + b];
      rx_fill++;
      if (rx_fill == 64) begin
        take_word();
        rx_fill = 0;
      end
    end
  endtask

  // FORMAT OF EVERY PEER FLIT
  task automatic check_format(flit_t f);
    int dwords;
    if (!fec_clean(f)) fail("peer flit with non-zero FEC syndromes");
    if (!crc_good(f)) fail("peer flit with a bad CRC");
    if (f[0][1] != 0) fail("peer flit of reserved type");
    if (f[1][5] != 0 || f[4][7:5] != 0 || f[5] != 0) fail("peer flit with reserved header bits set");
    if (field_kind(flit_field(f)) == 2'd3) fail("peer flit with reserved ACK/NAK type");
    dwords = flit_length(f);
    if (flit_type(f) == 2'd0) begin
      if (dwords != 0 || flit_present(f) || flit_seq(f) != 0)
        fail("peer NOP flit with length, first word or sequence set");
    end else begin
      if (dwords < 1 || dwords > MAX_DWORDS) fail($sformatf("peer payload flit with length %0d", dwords));
    end
    for (int b = 6 + 4 * dwords; b < 242; b++)
      if (f[b] != 0) begin
        fail($sformatf("peer flit byte %0d beyond the payload length is not 0", b));
        break;
      end
  endtask

  // OWN RECEIVE OF ONE FLIT
  task automatic receive(flit_t f);
    int d;
    bit lost;
    lost = 0;
    if (lose_rx > 0 && (!lose_rx_payload_only || flit_type(f) == 2'd1)) begin
      lose_rx--;
      lost = 1;
    end
    if (peer_may_corrupt)
      if (fec_decode(f, 1) == FEC_UNCORRECTABLE || !crc_good(f)) lost = 1;
    if (lost) begin
      receive_error();
      return;
    end
    if (flit_type(f) != 2'd1) begin
      use_field(flit_field(f));
      return;
    end
    d = mod1024(flit_seq(f) - rx_e);
    if (d == 0) begin
      rx_copy[rx_e] = f;
      take_payload(f);
      rx_e = mod1024(rx_e + 1);
      rx_nak = 0;
      rx_started = 1;
    end else if (d < 512) begin
      receive_error();
    end else begin
      flit_t first;
      first = rx_copy[flit_seq(f)];
      put_field(first, flit_field(f));
      if (first != f) fail($sformatf("peer replayed flit %0d differs from its first copy", flit_seq(f)));
    end
    use_field(flit_field(f));
  endtask

  // ELASTIC BUFFER READ AT A SLOT START
  task automatic align(output bit have, output flit_t f);
    bit ready0, ready1;
    have = 0;
    f = '{default: 0};
    ready0 = half_q0.size() > 0 && half_q0[0].visible <= $realtime;
    ready1 = half_q1.size() > 0 && half_q1[0].visible <= $realtime;
    if (ready0 && ready1) begin
      half_t h0, h1;
      h0 = half_q0.pop_front();
      h1 = half_q1.pop_front();
      for (int k = 0; k < 4; k++) lanes_to_flit(f, k, h0.beats[256 * k +: 256], h1.beats[256 * k +: 256]);
      have = 1;
      lone[0] = 0;
      lone[1] = 0;
      return;
    end
    lone[0] = ready0 ? lone[0] + 1 : 0;
    lone[1] = ready1 ? lone[1] + 1 : 0;
    if (lone[0] >= 2) begin
      void'(half_q0.pop_front());
      lone[0] = 0;
    end
    if (lone[1] >= 2) begin
      void'(half_q1.pop_front());
      lone[1] = 0;
    end
  endtask

  // NEW PAYLOAD
  function automatic int dwords_ready();
    longint ready;
    ready = (words_available * 64 - tx_pos) / 4;
    return ready > MAX_DWORDS ? MAX_DWORDS : int'(ready);
  endfunction

  function automatic flit_t new_payload();
    bit [7:0] payload[PAYLOAD_BYTES];
    bit [7:0] word[64];
    int dwords, offset;
    dwords = dwords_ready();
    if (random_lengths) dwords = 1 + urand(dwords);
    offset = int'(((64 - tx_pos % 64) % 64) / 4);
    payload = '{default: 0};
    for (int b = 0; b < 4 * dwords; b++) begin
      if (b == 0 || (tx_pos + b) % 64 == 0) stream_bytes(TX_TAG, int'((tx_pos + b) / 64), word);
      payload[b] = word[(tx_pos + b) % 64];
    end
    tx_pos += 4 * dwords;
    end_of_seq[tx_n] = tx_pos;
    return build_flit(2'd1, dwords, offset < dwords ? offset : 0, offset < dwords, tx_n, 13'd0, payload);
  endfunction

  // ERRORS ON THE WIRE
  function automatic flit_t corrupt(flit_t f, int kind);
    int i, p1, p2, b;
    bit [7:0] e;
    e = 8'd1 + 8'(urand(255));
    case (kind)
      INJ_CORRECTABLE: begin
        for (i = 0; i < 3; i++)
          if (i == 0 || urand(2) == 1) begin
            p1 = urand(fec_length(i));
            f[fec_last(i) - 3 * p1] ^= 8'd1 + 8'(urand(255));
          end
      end
      INJ_FIELD: begin
        b = 3 + urand(2);
        f[b] ^= e;
      end
      INJ_UNCORRECTABLE: begin
        // Equal values at two positions leave S0 at zero, which no single error can do.
        i = urand(3);
        p1 = urand(fec_length(i));
        p2 = (p1 + 1 + urand(fec_length(i) - 1)) % fec_length(i);
        f[fec_last(i) - 3 * p1] ^= e;
        f[fec_last(i) - 3 * p2] ^= e;
      end
      INJ_BYTE: begin
        b = inject_byte_q.pop_front();
        f[b] ^= e;
      end
      INJ_CRC: begin
        b = 6 + urand(236);
        f[b] ^= e;
        put_fec(f);
      end
      default: ;
    endcase
    return f;
  endfunction

  function automatic int classify(flit_t f, bit correct_enable);
    int r;
    r = fec_decode(f, correct_enable);
    if (r == FEC_UNCORRECTABLE) return CLASS_UNCORRECTABLE;
    if (!crc_good(f)) return CLASS_CRC;
    return r == FEC_CORRECTED ? CLASS_CORRECTED : CLASS_GOOD;
  endfunction

  // LAUNCH
  task automatic launch(bit valid, flit_t f, int last0, int last1);
    bit [255:0] d0, d1;
    lane_beat_t x;
    for (int k = 0; k < 4; k++) begin
      flit_to_lanes(f, k, d0, d1);
      x.valid = valid && k < last0;
      x.data = d0;
      drive_q0.push_back(x);
      x.valid = valid && k < last1;
      x.data = d1;
      drive_q1.push_back(x);
    end
  endtask

  bit [7:0] no_payload[PAYLOAD_BYTES];

  // ONE OWN SLOT
  // Request and answer flits, sealed once for each type and identifier
  flit_t link_flit[2][2];

  initial begin
    build_tables();
    own_ident = 1'($urandom);
    for (int k = 0; k < 2; k++)
      for (int i = 0; i < 2; i++) begin
        link_flit[k][i] = build_flit(k == 0 ? T_REQUEST : T_ANSWER, 0, 0, 0, 0, make_field(AK_NONE, 0, 0), no_payload);
        link_flit[k][i][1][5] = 1'(i);
        link_flit[k][i] = seal(link_flit[k][i]);
      end
  end

  function automatic bit flit_ident(const ref flit_t f);
    return f[1][5];
  endfunction

  // FEC and CRC of a received flit, which the far die corrects in place
  function automatic bit intact(ref flit_t f);
    if (!peer_may_corrupt) return 1;
    return fec_decode(f, 1) != FEC_UNCORRECTABLE && crc_good(f);
  endfunction

  // ONE OWN SLOT
  task automatic own_slot();
    bit have_rx, send, lose, is_payload, is_new, changed, good, answer_now;
    bit [1:0] kind_rx;
    flit_t rx, f;
    int kind, cls_on, cls_off, last0, last1;
    own_t entry;

    slot_index++;
    align(have_rx, rx);
    if (have_rx && lose_rx_any > 0) begin
      lose_rx_any--;
      have_rx = 0;
    end
    send = 0;
    lose = 0;
    is_payload = 0;
    is_new = 0;
    answer_now = 0;
    f = '{default: 0};
    good = have_rx && intact(rx);
    kind_rx = flit_type(rx);

    // link state
    changed = state_entered;
    state_entered = 0;
    case (state)
      S_RESET: begin
        if (!hold_reset) begin
          own_ident = !own_ident;
          enter_state(S_REQUEST, 0);
          changed = 1;
        end
      end
      S_REQUEST: begin
        if (changed) begin
        end else if (state_slots < IGNORE_SLOTS) begin
          state_slots++;
        end else if (good && kind_rx == T_REQUEST) begin
          enter_state(S_ANSWER, flit_ident(rx));
          changed = 1;
        end else if (good && kind_rx == T_ANSWER && flit_ident(rx) == own_ident) begin
          go_up();
          changed = 1;
        end else begin
          state_slots++;
        end
      end
      S_ANSWER: begin
        if (good && kind_rx == T_REQUEST && flit_ident(rx) != answer_ident) begin
          enter_state(S_ANSWER, flit_ident(rx));
          changed = 1;
        end else if (good && kind_rx == T_ANSWER && flit_ident(rx) == own_ident) begin
          go_up();
          changed = 1;
        end else if (good && !kind_rx[1]) begin
          go_up();
          changed = 1;
          receive(rx);
        end else begin
          state_slots++;
        end
      end
      default: begin
        if (good && kind_rx == T_REQUEST && !(answer_once && flit_ident(rx) == answer_ident)) begin
          enter_state(S_ANSWER, flit_ident(rx));
          changed = 1;
        end else if (have_rx && !(good && kind_rx[1])) begin
          receive(rx);
        end
      end
    endcase

    if (hold_reset && state != S_RESET && !cut_request) begin
      state = S_RESET;
      clear_link();
    end

    // transmit decision
    if (state != S_RESET) begin
      bit compensation;
      compensation = !have_rx && slot_index - last_empty_slot >= 4096;
      send = !force_empty && !compensation && !changed &&
             !(state == S_ANSWER && state_slots % GAP_PERIOD < ANSWER_GAP) &&
             !(state == S_REQUEST && state_slots % GAP_PERIOD >= 1 && state_slots % GAP_PERIOD <= REQUEST_GAP);
      if (compensation && !force_empty && !changed) own_compensation++;
      if (verbose && compensation)
        $display("[%0.3f] %m: compensation slot (last empty %0d slots ago)", $realtime, slot_index - last_empty_slot);
      force_empty = 0;
    end
    if (state == S_UP) begin
      timer = (tx_a != tx_n) ? timer + 1 : 0;
      if (replay_timeout > 0 && timer >= replay_timeout) begin
        replaying = 1;
        replay_next = tx_a;
        timer = 0;
        own_replays++;
      end
      if (send) begin
        if (resend_oldest && tx_a != tx_n) begin
          if (slot_index % 2 == 0) begin
            f = replay_buf[tx_a];
            put_field(f, own_field());
            is_payload = 1;
          end else begin
            f = build_flit(2'd0, 0, 0, 0, 0, own_field(), no_payload);
          end
        end else if (replaying) begin
          f = replay_buf[replay_next];
          put_field(f, own_field());
          is_payload = 1;
          replay_next = mod1024(replay_next + 1);
          if (replay_next == tx_n) replaying = 0;
        end else if (mod1024(tx_n - tx_a) < 64 && dwords_ready() > 0) begin
          f = new_payload();
          replay_buf[tx_n] = f;
          tx_n = mod1024(tx_n + 1);
          put_field(f, own_field());
          is_payload = 1;
          is_new = 1;
          sent_new++;
        end else begin
          f = build_flit(2'd0, 0, 0, 0, 0, own_field(), no_payload);
        end
      end
    end else if (state == S_REQUEST && send) begin
      f = link_flit[0][own_ident];
      request_time[own_ident] = $realtime;
      if (lose_requests > 0) begin
        lose_requests--;
        lose = 1;
      end
    end else if (state == S_ANSWER && send) begin
      answer_now = 1;
      f = link_flit[1][stale_answers > 0 ? !answer_ident : answer_ident];
      if (stale_answers > 0) stale_answers--;
      if (lose_answers > 0) begin
        lose_answers--;
        lose = 1;
      end
      // the slot after the one answer is the empty slot paired with the change to up
      if (answer_once) begin
        answered_once = 1;
        go_up();
        state_entered = 1;
      end
    end
    if (send && lose_tx > 0) begin
      lose_tx--;
      lose = 1;
    end
    if (!send && lose_tx > 0) lose_tx--;

    // injected errors
    // The type is taken before an error can change it, as the peer corrects it or discards the flit.
    entry.kind = flit_type(f);
    kind = 0;
    if (send && inject_q.size() > 0 &&
        (inject_target == ON_ANY || (inject_target == ON_NEW && is_new) ||
         (inject_target == ON_REPLAY && is_payload && !is_new) || (inject_target == ON_NOP && !is_payload)))
      kind = inject_q.pop_front();
    cls_on = CLASS_GOOD;
    cls_off = CLASS_GOOD;
    if (kind == INJ_LOSE) begin
      lose = 1;
    end else if (kind != 0) begin
      entry.field = flit_field(f);
      entry.seq = flit_seq(f);
      f = corrupt(f, kind);
      cls_on = classify(f, 1);
      cls_off = classify(f, 0);
    end

    // log for the peer model
    entry.t3 = $realtime + 3.0 * own_period;
    entry.is_flit = send && !lose && !lanes_down && !(cut_request && (cut_beat0 < 4 || cut_beat1 < 4));
    entry.cls_on = cls_on;
    entry.cls_off = cls_off;
    entry.payload = is_payload;
    if (kind == 0 || kind == INJ_LOSE) begin
      entry.seq = flit_seq(f);
      entry.field = flit_field(f);
    end
    if (verbose && $realtime > trace_from)
      $display("[%0.3f] own %s field %s class %0d", $realtime, describe(entry.is_flit, f), describe_field(entry.field),
               cls_on);
    own_log.push_back(entry);
    if (!shadow_on && own_log.size() > 64) void'(own_log.pop_front());

    // A peer that left reset in mid-flit decodes every flit until an empty slot as garbage.
    if (entry.is_flit && misframe_possible) stray_flits++;
    if (!entry.is_flit && !peer_in_reset) misframe_possible = 0;
    if (entry.is_flit && answer_now && flit_ident(f) == peer_ident) own_answers_to_peer++;
    if (entry.is_flit && state == S_UP) own_data_flits++;

    if (!send || lose) last_empty_slot = slot_index;

    last0 = 4;
    last1 = 4;
    if (cut_request) begin
      last0 = cut_beat0;
      last1 = cut_beat1;
      cut_request = 0;
    end
    launch(send && !lose, f, last0, last1);
  endtask

  // PEER MODEL STEPS
  function automatic bit [12:0] peer_field(peer_t s);
    if (!s.started) return make_field(AK_NONE, 0, 0);
    if (s.nak) return make_field(AK_NAK, s.e, s.g);
    return make_field(AK_ACK, mod1024(s.e - 1), s.g);
  endfunction

  function automatic void peer_error(ref peer_t s);
    if (!s.nak) begin
      s.nak = 1;
      s.g = !s.g;
      s.started = 1;
      s.naks++;
    end
  endfunction

  function automatic void peer_use_field(ref peer_t s, input bit [12:0] field);
    int n, span;
    n = field_seq(field);
    span = mod1024(s.n - s.a);
    // A field that moves A past the replay pointer moves the pointer up with it, so acknowledged flits are skipped.
    if (field_kind(field) == AK_ACK) begin
      if (mod1024(n - s.a) < span) begin
        if (s.replaying && mod1024(s.rnext - s.a) <= mod1024(n - s.a)) s.rnext = mod1024(n + 1);
        s.a = mod1024(n + 1);
        s.timer = 0;
      end
    end else if (field_kind(field) == AK_NAK) begin
      if (mod1024(n - s.a) <= span) begin
        if (n != s.a) s.timer = 0;
        if (s.replaying && mod1024(s.rnext - s.a) < mod1024(n - s.a)) s.rnext = n;
        s.a = n;
        if (field_gen(field) != s.gen) begin
          s.gen = field_gen(field);
          if (n != s.n) begin
            s.replaying = 1;
            s.rnext = n;
            s.timer = 0;
            s.replays++;
          end
        end
      end
    end
    if (s.replaying && s.rnext == s.n) s.replaying = 0;
  endfunction

  function automatic void peer_apply(ref peer_t s, input own_t x, input bit drop);
    int cls, d;
    if (!x.is_flit) return;
    cls = peer_correct_enable ? x.cls_on : x.cls_off;
    if (cls == CLASS_CORRECTED) s.corrected++;
    if (cls == CLASS_UNCORRECTABLE) s.uncorrectable++;
    if (cls == CLASS_CRC) s.crc++;
    if (cls == CLASS_UNCORRECTABLE || cls == CLASS_CRC) begin
      peer_error(s);
      return;
    end
    // a request takes the peer to answer, and answers are ignored in up
    if (x.kind == T_REQUEST) s.quiet = 1;
    if (x.kind[1]) return;
    if (x.payload) begin
      d = mod1024(x.seq - s.e);
      if (d == 0 && !drop) begin
        s.e = mod1024(s.e + 1);
        s.nak = 0;
        s.started = 1;
        s.accepted++;
      end else if (d == 0) begin
        s.drops++;
        peer_error(s);
      end else if (d < 512) begin
        peer_error(s);
      end else begin
        s.duplicates++;
      end
    end
    peer_use_field(s, x.field);
  endfunction

  // Match of one observed slot: 0 none, 1 empty, 2 replayed, 3 new, 4 NOP, 5 replay from the timer.
  function automatic int peer_match(peer_t s, bit is_flit, flit_t f, bit paired_empty);
    int seq, tolerance;
    bit overdue, timer_due;
    tolerance = exact_latency && d_known ? 1 : 2;
    timer_due = peer_timeout > 0 && s.a != s.n && s.timer >= peer_timeout - tolerance;
    overdue = peer_timeout > 0 && s.a != s.n && s.timer > peer_timeout + tolerance;
    if (s.quiet) return is_flit ? 0 : 1;
    if (!is_flit) return (peer_slot - s.last_empty >= 4096 && paired_empty) ? 1 : 0;
    if (flit_field(f) != peer_field(s)) return 0;
    if (flit_type(f) != 2'd1) return (s.replaying || overdue) ? 0 : 4;
    seq = flit_seq(f);
    if (timer_due && seq == s.a) return 5;
    if (overdue) return 0;
    if (s.replaying) return seq == s.rnext ? 2 : 0;
    if (seq == s.n && mod1024(s.n - s.a) < 64) return 3;
    return 0;
  endfunction

  // The peer goes up on an own answer or on the first own NOP or payload after own answers or requests, so the own
  // flits it handles in up are those after the last own request or answer.
  task automatic start_peer_model(realtime t0);
    int last;
    last = -1;
    foreach (own_log[i])
      if (own_log[i].is_flit && own_log[i].kind[1]) last = i;
    repeat (last + 1) void'(own_log.pop_front());
    add_counts();
    sh = '{default: 0};
    sh.last_empty = peer_slot - 1;
    shadow_on = 1;
    d_known = 0;
  endtask

  // Own slots reach the peer model once their last beat is the answer offset old, exactly when the clocks share
  // one period and within about five cycles otherwise, where the earliest count that explains the slot is taken.
  task automatic peer_model_step(realtime t0, bit is_flit, flit_t f);
    realtime low, high;
    int forced, most, chosen, result, drop_at, applied;
    peer_t trial, best;
    string why;

    low = d_known ? d_offset - (exact_latency ? 0.01 : 5.5 * peer_period) : 0.0;
    high = d_known ? d_offset + (exact_latency ? 0.01 : 5.5 * peer_period) : 40.0 * peer_period;
    forced = 0;
    most = 0;
    foreach (own_log[i]) begin
      if (own_log[i].t3 + high <= t0) forced = i + 1;
      if (own_log[i].t3 + low <= t0) most = i + 1;
    end

    chosen = -1;
    drop_at = -1;
    trial = sh;
    for (int i = 0; i < forced; i++) peer_apply(trial, own_log[i], 0);
    for (int k = forced; k <= most && chosen < 0; k++) begin
      if (k > forced) peer_apply(trial, own_log[k - 1], 0);
      result = peer_match(trial, is_flit, f, !exact_latency || !d_known || (k > 0 && !own_log[k - 1].is_flit));
      if (result != 0) begin
        chosen = k;
        best = trial;
      end
    end

    // A good flit in sequence may have met a full delivery queue.
    if (chosen < 0 && peer_queue_may_fill) begin
      for (int j = 0; j < most && chosen < 0; j++) begin
        if (!own_log[j].is_flit || !own_log[j].payload) continue;
        for (int k = (forced > j + 1 ? forced : j + 1); k <= most && chosen < 0; k++) begin
          trial = sh;
          for (int i = 0; i < k; i++) peer_apply(trial, own_log[i], i == j);
          result = peer_match(trial, is_flit, f, 1);
          if (result != 0 && trial.drops > sh.drops) begin
            chosen = k;
            best = trial;
            drop_at = j;
          end
        end
      end
      // The room for a flit is taken at the end of its cycle 4, five and a half cycles before its answer is
      // sampled here.
      if (drop_at >= 0 && d_known && exact_latency) begin
        realtime sampled;
        sampled = own_log[drop_at].t3 + d_offset - 5.5 * peer_period;
        if (verbose) $display("[%0.3f] %m: flit %0d dropped, room sampled at %0.3f", $realtime, own_log[drop_at].seq,
                              sampled);
        if (sampled > flush_from && sampled < flush_until)
          fail($sformatf("peer dropped flit %0d as queue-full while its host was in reset", own_log[drop_at].seq));
      end
      if (drop_at >= 0)
        if (pending_flits(own_log[drop_at].seq) < 28)
          fail($sformatf("peer dropped flit %0d with only %0d flits waiting for the host", own_log[drop_at].seq,
                        pending_flits(own_log[drop_at].seq)));
    end

    if (chosen < 0) begin
      trial = sh;
      for (int i = 0; i < forced; i++) peer_apply(trial, own_log[i], 0);
      why = $sformatf("slot %0d: saw %s field %s, expected field %s, A %0d N %0d replaying %0d next %0d timer %0d",
                      peer_slot, describe(is_flit, f), describe_field(flit_field(f)), describe_field(peer_field(trial)),
                      trial.a, trial.n, trial.replaying, trial.rnext, trial.timer);
      if (verbose)
        foreach (own_log[i])
          $display("  own %0d: t3 %0.3f flit %0d type %0d payload %0d seq %0d field %s class %0d", i, own_log[i].t3,
                   own_log[i].is_flit, own_log[i].kind, own_log[i].payload, own_log[i].seq,
                   describe_field(own_log[i].field), own_log[i].cls_on);
      fail({"peer flit does not follow the link rules at its fixed latency: ", why});
      return;
    end

    // latency offset, learnt from the first flit that changes the field
    if (chosen > forced && chosen > 0) begin
      realtime seen;
      trial = sh;
      for (int i = 0; i < chosen - 1; i++) peer_apply(trial, own_log[i], 0);
      if (peer_field(trial) != peer_field(best) && field_kind(peer_field(best)) == AK_ACK &&
          own_log[chosen - 1].kind <= T_PAYLOAD) begin
        seen = t0 - own_log[chosen - 1].t3;
        if (!d_known) begin
          d_known = 1;
          d_low_seen = seen;
          d_high_seen = seen;
          if (verbose) $display("[%0.3f] %m: peer answers %0.3f ns after the last beat", $realtime, seen);
          if (seen < answer_min * peer_period || seen > answer_max * peer_period)
            fail($sformatf("peer answer offset %0.3f ns outside %0.1f to %0.1f cycles", seen, answer_min, answer_max));
        end
        d_offset = seen;
        if (seen < d_low_seen) d_low_seen = seen;
        if (seen > d_high_seen) d_high_seen = seen;
        if (d_high_seen - d_low_seen > 8.5 * peer_period)
          fail($sformatf("peer answer offset wanders from %0.3f to %0.3f ns", d_low_seen, d_high_seen));
      end
    end
    if (chosen > 0 && d_known) latency_checks++;
    peer_accepted += best.accepted - sh.accepted;
    if (best.accepted > sh.accepted) begin
      if (peer_first_accept == 0) peer_first_accept = t0;
      peer_last_accept = t0;
    end

    applied = chosen;
    if (verbose && t0 > trace_from)
      $display("[%0.3f] peer %s field %s: applied %0d, result %0d, drop %0d, E %0d", t0, describe(is_flit, f),
               describe_field(flit_field(f)), chosen, result, drop_at, best.e);
    sh = best;
    for (int i = 0; i < applied; i++) void'(own_log.pop_front());

    // observed slot
    case (result)
      1: begin
        sh.last_empty = peer_slot;
        empties_seen++;
      end
      2: begin
        sh.rnext = mod1024(sh.rnext + 1);
        if (sh.rnext == sh.n) sh.replaying = 0;
      end
      3: begin
        sh.n = mod1024(sh.n + 1);
        peer_new++;
        if (peer_new == 1) peer_first_new = t0;
        peer_last_new = t0;
        if (check_short && flit_length(f) < MAX_DWORDS)
          if (t0 - source_idle_time >= 48.0 * peer_period)
            fail($sformatf("short flit of %0d dwords while the protocol port was busy", flit_length(f)));
      end
      4: begin
        if (mod1024(sh.n - sh.a) >= 64) window_full_slots++;
      end
      5: begin
        sh.replays++;
        timer_replays_seen++;
        sh.replaying = 1;
        sh.rnext = mod1024(sh.a + 1);
        sh.timer = 0;
        if (sh.rnext == sh.n) sh.replaying = 0;
      end
      default: ;
    endcase
    sh.timer = (sh.a != sh.n) ? sh.timer + 1 : 0;
    if (sh.quiet) begin
      shadow_on = 0;
      own_log.delete();
    end
  endtask

  // Flits taken ahead of a dropped one whose last byte the host has not taken yet.
  function automatic int pending_flits(int dropped);
    int count;
    count = 0;
    for (int k = 1; k <= 64; k++)
      if (end_of_seq[mod1024(dropped - k)] > peer_delivered_bytes) count++;
    return count;
  endfunction

  function automatic string describe(bit is_flit, flit_t f);
    if (!is_flit) return "empty slot";
    if (flit_type(f) != 2'd1) return "NOP";
    return $sformatf("payload %0d", flit_seq(f));
  endfunction

  function automatic string describe_field(bit [12:0] field);
    case (field_kind(field))
      AK_ACK: return $sformatf("ACK %0d/%0d", field_seq(field), field_gen(field));
      AK_NAK: return $sformatf("NAK %0d/%0d", field_seq(field), field_gen(field));
      AK_NONE: return "none";
      default: return "reserved";
    endcase
  endfunction

  // COUNTERS THE PEER SHOULD HOLD
  function automatic void add_counts();
    total.naks += sh.naks;
    total.replays += sh.replays;
    total.duplicates += sh.duplicates;
    total.drops += sh.drops;
    total.corrected += sh.corrected;
    total.uncorrectable += sh.uncorrectable;
    total.crc += sh.crc;
    total.accepted += sh.accepted;
  endfunction

  // Clears what a core reset of the peer clears.
  function automatic void clear_counts();
    total = '{default: 0};
    sh.naks = 0;
    sh.replays = 0;
    sh.duplicates = 0;
    sh.drops = 0;
    sh.corrected = 0;
    sh.uncorrectable = 0;
    sh.crc = 0;
    sh.accepted = 0;
  endfunction

  function automatic int expected(string name);
    case (name)
      "NAK_SENT": return total.naks + sh.naks;
      "REPLAY": return total.replays + sh.replays;
      "DUPLICATE": return total.duplicates + sh.duplicates;
      "QUEUE_DROP": return total.drops + sh.drops;
      "CORRECTED": return total.corrected + sh.corrected;
      "UNCORRECTABLE": return total.uncorrectable + sh.uncorrectable;
      "CRC_ERROR": return total.crc + sh.crc;
      default: return -1;
    endcase
  endfunction

  // First slot after the given one in which the peer's request state sends a request
  function automatic longint request_due_after(longint slot);
    return (slot + 1 - peer_request_entry) % GAP_PERIOD == 1 ? slot + 1 + REQUEST_GAP : slot + 1;
  endfunction

  // PEER LINK RULES
  // Format, identifiers, ignoring slots, request gaps and answer gaps of the peer's requests and answers, and the
  // reason for each change of its link state, as far as the wire shows them. A change out of request falls in a
  // request gap or in the first slot after the last request that was due, and its own empty slots follow.
  task automatic peer_link_step(realtime t0, bit is_flit, const ref flit_t f);
    bit [1:0] kind;
    bit ident;
    longint change_slot;
    if (t0 <= peer_loss_until) peer_gaps_unknown = 1;
    if (!is_flit) begin
      peer_gap++;
      if (peer_class == T_ANSWER && peer_gap > ANSWER_GAP + 1 && !peer_gaps_unknown)
        fail($sformatf("peer left a gap of %0d empty slots while answering", peer_gap));
      if (peer_class == T_REQUEST && peer_slot > peer_request_due + ANSWER_GAP && !peer_gaps_unknown)
        fail($sformatf("peer left a gap of %0d empty slots while requesting, up to slot %0d of its request state",
                       peer_gap, peer_slot - peer_request_entry));
      return;
    end
    kind = flit_type(f);
    ident = flit_ident(f);
    if (kind[1]) begin
      if (!peer_may_corrupt && (!fec_clean(f) || !crc_good(f))) fail("peer request or answer with bad FEC or CRC bytes");
      if (flit_length(f) != 0 || flit_offset(f) != 0 || flit_present(f) || flit_seq(f) != 0)
        fail("peer request or answer with length, first word or sequence set");
      if (field_kind(flit_field(f)) != AK_NONE) fail("peer request or answer with an ACK/NAK field");
      if (f[4][7:5] != 0 || f[5] != 0) fail("peer request or answer with reserved header bits set");
      for (int b = 6; b < 242; b++)
        if (f[b] != 0) begin
          fail("peer request or answer with payload bytes set");
          break;
        end
      peer_up = 0;
    end else if (f[1][5]) begin
      fail("peer NOP or payload with H[13] set");
    end

    if (after_peer_reset && kind != T_REQUEST) fail("peer's first flit after its core reset is not a request");
    case (kind)
      T_REQUEST: begin
        if (peer_class != T_REQUEST) begin
          if (!after_peer_reset) fail("peer sent a request without a core reset");
          if (peer_ident_known && ident == peer_ident) fail("peer request identifier not inverted by its core reset");
          peer_ident_known = 1;
          peer_ident = ident;
          // The entry slot and the request gap before this first request are empty, like the reset state, so the
          // entry is placed five slots back.
          peer_request_entry = peer_slot - REQUEST_GAP - 1;
          peer_request_due = peer_slot;
          peer_gaps_unknown = t0 <= peer_loss_until;
          peer_link_entries++;
          own_answers_to_peer = 0;
          if (verbose) $display("[%0.3f] %m: peer requests %0d", $realtime, ident);
        end else if (ident != peer_ident) begin
          fail("peer changed its request identifier without a core reset");
        end
        if (peer_slot != peer_request_due && !peer_gaps_unknown)
          fail($sformatf("peer sent a request in slot %0d of its request state after %0d empty slots, not in slot %0d",
                         peer_slot - peer_request_entry, peer_gap, peer_request_due - peer_request_entry));
        peer_request_due = request_due_after(peer_slot);
        after_peer_reset = 0;
      end
      T_ANSWER: begin
        if (ident != own_ident && t0 - request_time[ident] > 600.0 * peer_period)
          fail($sformatf("peer answers identifier %0d, which the far die has not requested lately", ident));
        if (peer_class != T_ANSWER || ident != peer_answer_ident) begin
          if (peer_class == T_REQUEST) begin
            change_slot = peer_slot - ANSWER_GAP;
            if ((peer_gap < ANSWER_GAP || change_slot > peer_request_due) && !peer_gaps_unknown)
              fail($sformatf("peer entered answer after %0d empty slots, from slot %0d of its request state", peer_gap,
                             peer_slot - peer_gap - 1 - peer_request_entry));
            if (change_slot - peer_request_entry <= IGNORE_SLOTS)
              fail($sformatf("peer entered answer in slot %0d of its request state, inside its ignoring slots",
                             change_slot - peer_request_entry));
          end else if (peer_gap != ANSWER_GAP && !peer_gaps_unknown) begin
            fail($sformatf("peer entered answer after %0d empty slots", peer_gap));
          end
          peer_gaps_unknown = t0 <= peer_loss_until;
          peer_answer_ident = ident;
          peer_answer_run = 0;
          peer_link_entries++;
          own_data_flits = 0;
          if (verbose) $display("[%0.3f] %m: peer answers %0d", $realtime, ident);
        end else if (peer_gap > 0) begin
          if ((peer_answer_run != GAP_PERIOD - ANSWER_GAP || peer_gap != ANSWER_GAP) && !peer_gaps_unknown)
            fail($sformatf("peer answer gap of %0d slots after %0d answers", peer_gap, peer_answer_run));
          peer_answer_run = 0;
        end
        peer_answer_run++;
      end
      default: begin
        if (peer_class != 0) begin
          if (peer_class == -1) fail("peer sent a NOP or payload flit before its request after a core reset");
          // up from the first slot after an answer gap leaves the gap and the paired slot empty
          if (peer_class == T_REQUEST) begin
            if ((peer_gap < 1 || peer_slot > peer_request_due + ANSWER_GAP + 1) && !peer_gaps_unknown)
              fail($sformatf("peer went up after %0d empty slots, from slot %0d of its request state", peer_gap,
                             peer_slot - peer_gap - 1 - peer_request_entry));
          end else if ((peer_gap < 1 || peer_gap > ANSWER_GAP + 1) && !peer_gaps_unknown) begin
            fail($sformatf("peer went up after %0d empty slots, not in the slot paired with the change", peer_gap));
          end
          if (peer_class == T_REQUEST) begin
            // From request straight to up leaves one empty slot after the last request due, so more means an answer
            // state with no answer sent. Inside a request gap the two look alike, and up straight is taken.
            if (peer_slot - 1 > peer_request_due) peer_link_entries++;
            if (peer_slot - peer_request_entry < IGNORE_SLOTS + 2)
              fail($sformatf("peer went up in slot %0d of its request state, inside its ignoring slots",
                             peer_slot - peer_request_entry));
            if (own_answers_to_peer == 0) fail("peer went up from request without an answer to its identifier");
          end else if (peer_class == T_ANSWER && own_data_flits == 0 && own_answers_to_peer == 0) begin
            fail("peer went up from answer without a NOP, payload or answer from the far die");
          end
          peer_ups++;
          peer_gaps_unknown = 0;
          if (verbose) $display("[%0.3f] %m: peer up", $realtime);
        end
      end
    endcase
    peer_class = kind[1] ? int'(kind) : 0;
    peer_gap = 0;
  endtask

  // OBSERVED PEER SLOT
  task automatic peer_slot_done(realtime t0, bit is_flit, flit_t f);
    bit whole;
    peer_slot++;
    whole = is_flit;
    if (is_flit && peer_may_corrupt) begin
      whole = classify(f, 1) < CLASS_UNCORRECTABLE;
      if (!whole) begin
        shadow_on = 0;
        own_log.delete();
        peer_gaps_unknown = 1;
      end
      void'(fec_decode(f, 1));
    end
    if (whole || !is_flit) peer_link_step(t0, whole, f);
    if (whole && !flit_type(f)[1]) begin
      if (shadow_on) check_format(f);
      if (!peer_up) begin
        peer_up = 1;
        if (model_peer) start_peer_model(t0);
      end
    end
    if (shadow_on) peer_model_step(t0, is_flit, f);
  endtask

  // PEER CAPTURE AND MONITOR
  always @(negedge peer_clk) begin
    bit v[2];
    bit [255:0] d[2];
    v[0] = peer_valid0;
    v[1] = peer_valid1;
    d[0] = peer_data0;
    d[1] = peer_data1;

    for (int m = 0; m < 2; m++) begin
      if (v[m]) begin
        if (!cap_prev[m]) cap_count[m] = 0;
        cap_buf[m][256 * cap_count[m] +: 256] = d[m];
        cap_count[m]++;
        if (cap_count[m] == 4 && receive_off) begin
          cap_count[m] = 0;
        end else if (cap_count[m] == 4) begin
          half_t h;
          h.beats = cap_buf[m];
          h.visible = $realtime + 1.5 * own_period;
          if (m == 0) half_q0.push_back(h);
          else half_q1.push_back(h);
          cap_count[m] = 0;
          if ((m == 0 ? half_q0.size() : half_q1.size()) > eb_peak) eb_peak = m == 0 ? half_q0.size() : half_q1.size();
          if ((m == 0 ? half_q0.size() : half_q1.size()) > eb_limit)
            fail($sformatf("far die elastic buffer %0d overflow: the peer sent no clock compensation slot", m));
        end
      end
      cap_prev[m] = v[m];
    end

    if (!peer_in_reset) begin
      if (v[0] != v[1]) fail("tx_valid0 and tx_valid1 differ");
      if (mon_phase < 0 && v[0]) mon_phase = 0;
      if (mon_phase >= 0) begin
        if (mon_phase == 0) begin
          mon_t0 = $realtime;
          mon_valid = v[0];
        end else begin
          if (v[0] != mon_valid) fail($sformatf("tx valid changed at beat %0d of a slot", mon_phase));
        end
        lanes_to_flit(mon_flit, mon_phase, d[0], d[1]);
        if (mon_phase == 3) peer_slot_done(mon_t0, mon_valid, mon_flit);
        mon_phase = (mon_phase + 1) % 4;
      end
    end
  end

  // OWN SLOTS
  int own_phase = 0;

  always @(posedge clk0) begin
    if (own_phase == 0) own_slot();
    own_phase = (own_phase + 1) % 4;
  end

  // LANE DRIVERS
  // Lanes carry random data from 0.1 ns after the edge until the launch delay, so a capture outside the eye is seen.
  initial begin
    forever begin
      @(posedge clk0);
      #0.1;
      lane_data0 = {8{$urandom}};
      lane_valid0 = 1'($urandom);
      if (valid_delay > 0.1) #(valid_delay - 0.1);
      if (drive_q0.size() > 0) begin
        lane_beat_t x;
        x = drive_q0.pop_front();
        lane_valid0 = x.valid;
        lane_data0 = x.valid ? x.data : {8{$urandom}};
      end else begin
        lane_valid0 = 0;
      end
    end
  end

  initial begin
    forever begin
      @(posedge clk1);
      #0.1;
      lane_data1 = {8{$urandom}};
      lane_valid1 = 1'($urandom);
      if (valid_delay > 0.1) #(valid_delay - 0.1);
      if (drive_q1.size() > 0) begin
        lane_beat_t x;
        x = drive_q1.pop_front();
        lane_valid1 = x.valid;
        lane_data1 = x.valid ? x.data : {8{$urandom}};
      end else begin
        lane_valid1 = 0;
      end
    end
  end

endmodule
