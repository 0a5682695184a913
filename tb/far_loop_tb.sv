module far_loop_tb;

  import frt_report::*;

  bit clk_a;
  bit clk_b;
  bit [255:0] a_data0, a_data1, b_data0, b_data1;
  bit a_valid0, a_valid1, b_valid0, b_valid1;
  bit [255:0] ab_data0, ab_data1, ba_data0, ba_data1;
  bit ab_valid0, ab_valid1, ba_valid0, ba_valid1;
  realtime period_a = 1.0;
  realtime period_b = 1.0;
  string test;

  // The far dies decide and launch in one slot, so with no extra delay a decision meets the reply's decision four
  // slots later. Each cycle of extra delay each way adds half a slot to that loop.
  localparam int BASE_LOOP = 4;
  int loop_slots = BASE_LOOP;
  int delay_ab = 0;
  int delay_ba = 0;

  far_die #(.TX_TAG(1), .RX_TAG(2)) a (
    .clk0(clk_a), .clk1(clk_a),
    .lane_data0(a_data0), .lane_data1(a_data1), .lane_valid0(a_valid0), .lane_valid1(a_valid1),
    .peer_clk(clk_b),
    .peer_data0(ba_data0), .peer_data1(ba_data1), .peer_valid0(ba_valid0), .peer_valid1(ba_valid1)
  );

  far_die #(.TX_TAG(2), .RX_TAG(1)) b (
    .clk0(clk_b), .clk1(clk_b),
    .lane_data0(b_data0), .lane_data1(b_data1), .lane_valid0(b_valid0), .lane_valid1(b_valid1),
    .peer_clk(clk_a),
    .peer_data0(ab_data0), .peer_data1(ab_data1), .peer_valid0(ab_valid0), .peer_valid1(ab_valid1)
  );

  // CLOCKS
  initial begin
    #0.37;
    forever #(period_a / 2) clk_a = !clk_a;
  end

  initial begin
    forever #(period_b / 2) clk_b = !clk_b;
  end

  // DELAY LINES
  // A beat is taken at the sender's falling edge, when the launch has settled, and leaves on a later rising edge.
  typedef struct packed {
    bit [1:0] beat;
    bit valid0;
    bit valid1;
    bit [255:0] data0;
    bit [255:0] data1;
  } beat_t;

  beat_t ab_q[$];
  beat_t ba_q[$];

  always @(negedge clk_a) ab_q.push_back('{2'(a.own_phase + 3), a_valid0, a_valid1, a_data0, a_data1});
  always @(negedge clk_b) ba_q.push_back('{2'(b.own_phase + 3), b_valid0, b_valid1, b_data0, b_data1});

  // A loss burst takes whole slots, from the next beat 0 on.
  int lose_ab = 0;
  int lose_ba = 0;

  always @(posedge clk_a)
    if (ab_q.size() > delay_ab) begin
      beat_t x;
      x = ab_q.pop_front();
      if (lose_ab > 0 && (x.beat == 0 || lose_ab % 4 != 0)) begin
        lose_ab--;
        {x.valid0, x.valid1} = 2'b00;
      end
      {ab_valid0, ab_valid1, ab_data0, ab_data1} = {x.valid0, x.valid1, x.data0, x.data1};
    end

  always @(posedge clk_b)
    if (ba_q.size() > delay_ba) begin
      beat_t x;
      x = ba_q.pop_front();
      if (lose_ba > 0 && (x.beat == 0 || lose_ba % 4 != 0)) begin
        lose_ba--;
        {x.valid0, x.valid1} = 2'b00;
      end
      {ba_valid0, ba_valid1, ba_data0, ba_data1} = {x.valid0, x.valid1, x.data0, x.data1};
    end

  // STEPS
  task automatic set_loop(int slots);
    loop_slots = slots;
    delay_ab = 2 * (slots - BASE_LOOP);
    delay_ba = 2 * (slots - BASE_LOOP);
  endtask

  function automatic bit both_up();
    return a.state == a.S_UP && b.state == b.S_UP && a.peer_up && b.peer_up;
  endfunction

  // The link is up at both ends and each end has taken the given number of words in order since the call.
  task automatic recover(string why, int words);
    longint a_from, b_from;
    realtime limit;
    a_from = a.rx_words;
    b_from = b.rx_words;
    limit = $realtime + 40000.0;
    while (!(both_up() && a.rx_words >= a_from + words && b.rx_words >= b_from + words) && $realtime < limit)
      #(40.0);
    if ($realtime >= limit)
      fail($sformatf("%s: no recovery (A %s, B %s, words %0d and %0d)", why, a.state == a.S_UP ? "up" : "not up",
                     b.state == b.S_UP ? "up" : "not up", a.rx_words - a_from, b.rx_words - b_from));
  endtask

  // From A's decision that sends a flit to its decision on B's ACK of it
  task automatic measure_loop();
    int seq;
    realtime sent;
    seq = a.tx_n;
    @(posedge clk_a);
    while (a.tx_n == seq) @(posedge clk_a);
    sent = $realtime;
    while (((a.tx_a - seq) & 1023) > 512 || a.tx_a == seq) @(posedge clk_a);
    $display("loop measured at %0.1f slots", ($realtime - sent) / (4.0 * period_a));
    if (($realtime - sent) / (4.0 * period_a) > loop_slots + 1.01 || ($realtime - sent) / (4.0 * period_a) < loop_slots - 1.01)
      fail($sformatf("loop of %0.1f slots, set for %0d", ($realtime - sent) / (4.0 * period_a), loop_slots));
  endtask

  // Loss of a burst of slots in one direction. No link reset follows, so no word may be missing.
  task automatic loss(bit from_a, int slots);
    $display("[%0.3f] %0d slots lost from %s", $realtime, slots, from_a ? "A to B" : "B to A");
    if (from_a) begin
      lose_ab = 4 * slots;
      b.peer_loss_until = $realtime + 4.0 * slots + 1.0 * delay_ab + 16.0;
    end else begin
      lose_ba = 4 * slots;
      a.peer_loss_until = $realtime + 4.0 * slots + 1.0 * delay_ba + 16.0;
    end
    recover($sformatf("loss of %0d slots", slots), 200);
  endtask

  // Core reset of one end or both, for a number of slots. The far die watching that end sees the reset when its
  // last flit before it arrives.
  task automatic core_reset(bit on_a, bit on_b, int slots);
    $display("[%0.3f] core reset of %0d slots on %s", $realtime, slots, on_a && on_b ? "both ends" : on_a ? "A" : "B");
    if (on_a) a.hold_reset = 1;
    if (on_b) b.hold_reset = 1;
    fork
      begin
        #(4.0 * slots);
        if (on_a) a.hold_reset = 0;
        if (on_b) b.hold_reset = 0;
      end
      if (on_a) begin
        #(1.0 * delay_ab + 12.0);
        b.peer_reset(1);
        #(4.0 * slots - 12.0);
        b.peer_reset(0);
      end
      if (on_b) begin
        #(1.0 * delay_ba + 12.0);
        a.peer_reset(1);
        #(4.0 * slots - 12.0);
        a.peer_reset(0);
      end
    join
    recover($sformatf("core reset of %0d slots", slots), 200);
  endtask

  // A link reset with no core reset, started just after a slot. The watching far die is told when the last flit
  // before it has arrived and the first request has not.
  task automatic link_reset(bit on_a);
    $display("[%0.3f] link reset from %s", $realtime, on_a ? "A" : "B");
    if (on_a) begin
      do @(posedge clk_a); while (a.own_phase != 1);
      a.start_link_reset();
      #(1.0 * delay_ab + 6.0);
      b.peer_reset(1);
      b.peer_reset(0);
    end else begin
      do @(posedge clk_b); while (b.own_phase != 1);
      b.start_link_reset();
      #(1.0 * delay_ba + 6.0);
      a.peer_reset(1);
      a.peer_reset(0);
    end
  endtask

  // TESTS
  initial begin
    int ppm;
    if (!$value$plusargs("test=%s", test)) test = "rt8_loss";
    if (!$value$plusargs("ppm=%d", ppm)) ppm = 0;
    period_a = 1.0 * (1.0 - ppm * 1.0e-6);
    a.own_period = period_a;
    a.peer_period = period_b;
    b.own_period = period_b;
    b.peer_period = period_a;
    a.model_peer = 0;
    b.model_peer = 0;
    a.verbose = $test$plusargs("verbose");
    b.verbose = a.verbose;
    a.answer_once = $test$plusargs("answer_once");
    b.answer_once = a.answer_once;
    a.words_available = 1 << 30;
    b.words_available = 1 << 30;
    b.random_lengths = 1;
    a.peer_may_corrupt = 1;
    b.peer_may_corrupt = 1;

    case (test)
      "rt8_loss", "rt8_reset": set_loop(8);
      "rt32_loss", "rt32_reset": set_loop(32);
      "rtmax_loss", "rtmax_reset": set_loop(63);
      "rt12_loss30": set_loop(12);
      default: set_loop(BASE_LOOP);
    endcase
    $display("test %s: loop of %0d slots, %0d extra cycles each way", test, loop_slots, delay_ab);

    a.peer_reset(1);
    b.peer_reset(1);
    #50;
    b.hold_reset = 0;
    a.peer_reset(0);
    #(1.0 * ($urandom % 20));
    a.hold_reset = 0;
    b.peer_reset(0);
    recover("power-up", 200);
    measure_loop();

    case (test)
      "rt8_loss", "rt32_loss", "rtmax_loss": begin
        int bursts[4] = '{1, 6, 20, 0};
        bursts[3] = loop_slots + 8;
        foreach (bursts[i]) begin
          loss(1, bursts[i]);
          loss(0, bursts[i]);
        end
      end
      "rt8_reset", "rt32_reset", "rtmax_reset": begin
        core_reset(1, 0, loop_slots + 20);
        core_reset(0, 1, loop_slots + 20);
        core_reset(1, 1, loop_slots + 20);
      end
      "reset_then_loss": begin
        link_reset(1);
        #(4.0 * 40);
        loss(0, 20);
      end
      "core_reset_25": core_reset(1, 0, 25);
      "rt12_loss30": begin
        loss(1, 30);
        loss(0, 30);
      end
      default: fail({"unknown loop test ", test});
    endcase

    $display("A sent %0d new, %0d link resets; B sent %0d new, %0d link resets", a.sent_new, a.link_resets, b.sent_new,
             b.link_resets);
    $display("A words received %0d last %0d, B words received %0d last %0d", a.rx_words, a.rx_last_word, b.rx_words,
             b.rx_last_word);
    $display("LOOP %s %s", failures == 0 ? "PASS" : "FAIL", test);
    $finish;
  end

  initial begin
    #(400000.0);
    fail("watchdog");
    $display("LOOP FAIL %s", test);
    $finish;
  end

endmodule
