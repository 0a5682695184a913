module far_loop_tb;

  import frt_report::*;

  bit clk_a;
  bit clk_b;
  bit [255:0] a_data0, a_data1, b_data0, b_data1;
  bit a_valid0, a_valid1, b_valid0, b_valid1;
  realtime period_a = 1.0;
  realtime period_b = 1.0;
  int slots = 6000;

  far_die #(.TX_TAG(1), .RX_TAG(2)) a (
    .clk0(clk_a), .clk1(clk_a),
    .lane_data0(a_data0), .lane_data1(a_data1), .lane_valid0(a_valid0), .lane_valid1(a_valid1),
    .peer_clk(clk_b),
    .peer_data0(b_data0), .peer_data1(b_data1), .peer_valid0(b_valid0), .peer_valid1(b_valid1)
  );

  far_die #(.TX_TAG(2), .RX_TAG(1)) b (
    .clk0(clk_b), .clk1(clk_b),
    .lane_data0(b_data0), .lane_data1(b_data1), .lane_valid0(b_valid0), .lane_valid1(b_valid1),
    .peer_clk(clk_a),
    .peer_data0(a_data0), .peer_data1(a_data1), .peer_valid0(a_valid0), .peer_valid1(a_valid1)
  );

  // CLOCKS
  initial begin
    #0.37;
    forever #(period_a / 2) clk_a = !clk_a;
  end

  initial begin
    forever #(period_b / 2) clk_b = !clk_b;
  end

  // TEST
  initial begin
    int ppm;
    if (!$value$plusargs("ppm=%d", ppm)) ppm = 0;
    void'($value$plusargs("slots=%d", slots));
    period_a = 1.0 * (1.0 - ppm * 1.0e-6);
    a.own_period = period_a;
    a.peer_period = period_b;
    b.own_period = period_b;
    b.peer_period = period_a;
    a.exact_latency = ppm == 0;
    b.exact_latency = ppm == 0;
    a.verbose = 1;
    b.verbose = 1;
    a.words_available = 1 << 30;
    b.words_available = 1 << 30;
    b.random_lengths = 1;
    a.peer_may_corrupt = 1;
    a.answer_min = 2.0;
    b.answer_min = 2.0;
    a.answer_guess = 5.0;
    b.answer_guess = 5.0;
    b.peer_may_corrupt = 1;
    a.peer_reset(1);
    b.peer_reset(1);
    #50;
    b.hold_reset = 0;
    a.peer_reset(0);
    #(1.0 * ($urandom % 20));
    a.hold_reset = 0;
    b.peer_reset(0);
    #(1000.0);

    // errors both ways
    repeat (20) begin
      #(40.0 + $urandom % 200);
      a.inject_q.push_back(1 + $urandom % 4);
      #(40.0 + $urandom % 200);
      b.inject_q.push_back(1 + $urandom % 2);
    end
    #(4.0 * slots);

    // link reset from A
    a.start_link_reset();
    #2000;
    repeat (10) begin
      #(40.0 + $urandom % 200);
      a.inject_q.push_back(1 + $urandom % 4);
    end
    #3000;
    a.words_available = 0;
    b.words_available = 0;
    #3000;
    $display("A sent %0d new, B accepted %0d; B sent %0d new, A accepted %0d", a.sent_new, a.peer_accepted,
             b.sent_new, b.peer_accepted);
    $display("A words received %0d last %0d, B words received %0d last %0d", a.rx_words, a.rx_last_word, b.rx_words,
             b.rx_last_word);
    $display("A model of B: naks %0d replays %0d dup %0d corr %0d unc %0d crc %0d; B own replays %0d",
             a.expected("NAK_SENT"), a.expected("REPLAY"), a.expected("DUPLICATE"), a.expected("CORRECTED"),
             a.expected("UNCORRECTABLE"), a.expected("CRC_ERROR"), b.own_replays);
    $display("latency checks %0d %0d, offsets %0.3f %0.3f", a.latency_checks, b.latency_checks, a.d_offset, b.d_offset);
    if (a.rx_words < 1000 || b.rx_words < 1000) fail("too little traffic");
    if (failures == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
