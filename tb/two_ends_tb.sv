module link_end #(
  parameter int TX_TAG = 1,
  parameter int RX_TAG = 2,
  parameter string NAME = "A"
) (
  input  bit           core_clk,
  input  bit           host_clk,
  input  bit           apb_clk,
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  bit   [255:0] rx_data0,
  input  bit   [255:0] rx_data1,
  input  bit           rx_valid0,
  input  bit           rx_valid1,
  output logic [255:0] tx_data0,
  output logic [255:0] tx_data1,
  output logic         tx_valid0,
  output logic         tx_valid1,
  output logic         pl_ready
);

  import frt_codec::*;
  import frt_report::*;

  localparam bit [11:0] A_STATUS = 12'h00C;

  // PORTS
  bit core_rst_n = 1;
  bit host_rst_n = 1;
  bit apb_rst_n = 1;
  realtime core_fall_time = -1.0;
  realtime host_fall_time = -1.0;

  bit [511:0] pl_data = 0;
  bit pl_valid = 0;
  logic [511:0] host_data;
  logic [63:0] host_ecc;
  logic host_valid;
  bit host_ready = 0;
  bit [11:0] apb_paddr = 0;
  bit apb_psel = 0;
  bit apb_penable = 0;
  bit apb_pwrite = 0;
  bit [31:0] apb_pwdata = 0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [15:0] scan_out;

  frt dut (
    .rx_clk0     (rx_clk0),
    .rx_clk1     (rx_clk1),
    .rx_data0    (rx_data0),
    .rx_data1    (rx_data1),
    .rx_valid0   (rx_valid0),
    .rx_valid1   (rx_valid1),
    .tx_data0    (tx_data0),
    .tx_data1    (tx_data1),
    .tx_valid0   (tx_valid0),
    .tx_valid1   (tx_valid1),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .pl_data     (pl_data),
    .pl_valid    (pl_valid),
    .pl_ready    (pl_ready),
    .host_clk    (host_clk),
    .host_rst_n  (host_rst_n),
    .host_data   (host_data),
    .host_ecc    (host_ecc),
    .host_valid  (host_valid),
    .host_ready  (host_ready),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out)
  );

  // RESETS
  // The first word that the protocol port takes after a core reset starts the new session's stream.
  longint session_start = 0;

  task automatic all_resets_low();
    core_rst_n = 0;
    host_rst_n = 0;
    apb_rst_n = 0;
    core_fall_time = $realtime;
    host_fall_time = $realtime;
  endtask

  task automatic all_resets_high();
    apb_rst_n = 1;
    host_rst_n = 1;
    core_rst_n = 1;
    session_start = pl_next;
  endtask

  task automatic core_reset_low();
    core_rst_n = 0;
    core_fall_time = $realtime;
  endtask

  task automatic core_reset_high();
    core_rst_n = 1;
    session_start = pl_next;
  endtask

  // PROTOCOL PORT
  bit sending = 0;
  longint pl_next = 0;
  bit pl_seen_valid = 0;
  bit pl_seen_ready = 0;
  realtime pl_sample_time = 0.0;
  bit [511:0] pl_word = 0;
  longint pl_word_index = -1;

  always @(negedge core_clk) begin
    pl_seen_valid = pl_valid;
    pl_seen_ready = pl_ready === 1'b1;
    pl_sample_time = $realtime;
  end

  // A reset pin that falls between the sample and the edge closes the port at once, so that word is not taken.
  always @(posedge core_clk) begin
    if (pl_seen_valid && pl_seen_ready && core_rst_n && core_fall_time < pl_sample_time) pl_next++;
    #(0.3);
    pl_valid = sending && $urandom % 4 != 0;
    if (pl_valid) begin
      if (pl_word_index != pl_next) begin
        pl_word = stream_word(TX_TAG, int'(pl_next));
        pl_word_index = pl_next;
      end
      pl_data = pl_word;
    end else begin
      pl_data = {16{$urandom}};
    end
  end

  // HOST PORT
  // Words before the gap target belong to the far end's earlier session and must follow on. The first word after
  // a link reset may skip ahead only to the target, the far end's first word of its new session.
  longint host_last = -1;
  longint host_words = 0;
  bit gap_open = 0;
  longint gap_target = -1;
  bit host_offered = 0;
  bit host_seen_valid = 0;
  bit host_seen_ready = 0;
  bit [511:0] host_seen_data = 0;
  bit [63:0] host_seen_ecc = 0;
  realtime host_sample_time = 0.0;

  always @(negedge host_clk) begin
    if (host_offered && host_rst_n && host_fall_time < host_sample_time) begin
      if (host_valid !== 1'b1) fail($sformatf("%s: host_valid withdrawn before the word was taken", NAME));
      else if (host_data !== host_seen_data || host_ecc !== host_seen_ecc) fail($sformatf("%s: offered host word changed", NAME));
    end
    host_seen_valid = host_valid === 1'b1;
    host_seen_ready = host_ready;
    host_seen_data = host_data;
    host_seen_ecc = host_ecc;
    host_sample_time = $realtime;
  end

  always @(posedge host_clk) begin
    host_offered = 0;
    if (host_seen_valid && host_rst_n && host_fall_time < host_sample_time) begin
      if (host_seen_ready) take_host_word();
      else host_offered = 1;
    end
    #(0.3);
    host_ready = $urandom % 8 != 0;
  end

  task automatic take_host_word();
    longint index;
    index = longint'(host_seen_data[31:0]);
    host_words++;
    if (host_seen_ecc != frt_codec::host_ecc(host_seen_data)) begin
      fail($sformatf("%s: host_ecc wrong on word %0d", NAME, index));
      return;
    end
    if (host_seen_data != stream_word(RX_TAG, int'(index))) begin
      fail($sformatf("%s: host word %0d does not match its pattern (spliced or corrupted)", NAME, index));
      return;
    end
    if (index != host_last + 1 && !(gap_open && index == gap_target))
      fail($sformatf("%s: host word %0d after %0d (gap %s, target %0d)", NAME, index, host_last,
                     gap_open ? "open" : "closed", gap_target));
    if (gap_open && index == gap_target) gap_open = 0;
    host_last = index;
  endtask

  // First core_clk edge with pl_ready high since the watch started
  bit watch_ready = 0;
  realtime first_ready = -1.0;

  always @(posedge core_clk)
    if (watch_ready && first_ready < 0.0 && pl_ready === 1'b1) first_ready = $realtime;

  task automatic watch_ready_from_now();
    first_ready = -1.0;
    watch_ready = 1;
  endtask

  // APB MASTER
  task automatic apb_read(bit [11:0] addr, output bit [31:0] data, output bit err);
    int waits;
    @(posedge apb_clk);
    #(2.0);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = addr;
    @(posedge apb_clk);
    #(2.0);
    apb_penable = 1;
    waits = 0;
    #(6.0);
    while (apb_pready !== 1'b1 && waits <= 64) begin
      waits++;
      #(10.0);
    end
    if (waits > 64) fail($sformatf("%s: APB read of 0x%03x never completed", NAME, addr));
    data = apb_prdata;
    err = apb_pslverr;
    @(posedge apb_clk);
    #(2.0);
    apb_psel = 0;
    apb_penable = 0;
    apb_paddr = $urandom;
  endtask

  // Link state from STATUS, or -1 when the read fails
  task automatic read_state(output int state);
    bit [31:0] data;
    bit err;
    apb_read(A_STATUS, data, err);
    state = err ? -1 : int'(data[1:0]);
  endtask

endmodule


// An intra-assignment delay in Verilator takes its right-hand side when the delay ends, so the channel keeps its own
// queue of changes. Every change arrives after the delay set, and a flight over a bit time keeps every edge.
module flight_line #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] in,
  output bit   [WIDTH-1:0] out
);

  realtime delay = 0.0;
  realtime due[$];
  bit [WIDTH-1:0] value[$];

  always @(in) begin
    due.push_back($realtime + delay);
    value.push_back(in);
  end

  initial
    forever begin
      wait (due.size() != 0);
      if (due[0] > $realtime) #(due[0] - $realtime);
      out = value.pop_front();
      void'(due.pop_front());
    end

endmodule


module two_ends_tb;

  import frt_codec::*;
  import frt_report::*;

  localparam int LINK_REQUEST = 1;
  localparam int LINK_UP = 2;
  localparam int WORDS_PER_TRIAL = 256;
  localparam int TRIALS = 12;
  localparam realtime SLOT = 4.0;

  // CLOCKS
  bit clocks_on = 0;
  bit a_core_clk = 0;
  bit b_core_clk = 0;
  bit a_host_clk = 0;
  bit b_host_clk = 0;
  bit a_apb_clk = 0;
  bit b_apb_clk = 0;
  realtime a_core_phase = 0.0;
  realtime b_core_phase = 0.0;
  realtime a_host_phase = 0.0;
  realtime b_host_phase = 0.0;
  realtime a_apb_phase = 0.0;
  realtime b_apb_phase = 0.0;

  initial begin
    wait (clocks_on);
    #(a_core_phase);
    forever #(0.5) a_core_clk = !a_core_clk;
  end

  initial begin
    wait (clocks_on);
    #(b_core_phase);
    forever #(0.5) b_core_clk = !b_core_clk;
  end

  initial begin
    wait (clocks_on);
    #(a_host_phase);
    forever #(0.5) a_host_clk = !a_host_clk;
  end

  initial begin
    wait (clocks_on);
    #(b_host_phase);
    forever #(0.5) b_host_clk = !b_host_clk;
  end

  initial begin
    wait (clocks_on);
    #(a_apb_phase);
    forever #(5.0) a_apb_clk = !a_apb_clk;
  end

  initial begin
    wait (clocks_on);
    #(b_apb_phase);
    forever #(5.0) b_apb_clk = !b_apb_clk;
  end

  // ENDS
  logic [255:0] a_tx_data0, a_tx_data1, b_tx_data0, b_tx_data1;
  logic a_tx_valid0, a_tx_valid1, b_tx_valid0, b_tx_valid1;
  wire [255:0] a_rx_data0, a_rx_data1, b_rx_data0, b_rx_data1;
  wire a_rx_valid0, a_rx_valid1, b_rx_valid0, b_rx_valid1;
  wire a_line0, a_line1, b_line0, b_line1;
  logic a_rx_clk0, a_rx_clk1, b_rx_clk0, b_rx_clk1;
  logic a_pl_ready, b_pl_ready;

  link_end #(.TX_TAG(1), .RX_TAG(2), .NAME("A")) a (
    .core_clk  (a_core_clk),
    .host_clk  (a_host_clk),
    .apb_clk   (a_apb_clk),
    .rx_clk0   (a_rx_clk0),
    .rx_clk1   (a_rx_clk1),
    .rx_data0  (a_rx_data0),
    .rx_data1  (a_rx_data1),
    .rx_valid0 (a_rx_valid0),
    .rx_valid1 (a_rx_valid1),
    .tx_data0  (a_tx_data0),
    .tx_data1  (a_tx_data1),
    .tx_valid0 (a_tx_valid0),
    .tx_valid1 (a_tx_valid1),
    .pl_ready  (a_pl_ready)
  );

  link_end #(.TX_TAG(2), .RX_TAG(1), .NAME("B")) b (
    .core_clk  (b_core_clk),
    .host_clk  (b_host_clk),
    .apb_clk   (b_apb_clk),
    .rx_clk0   (b_rx_clk0),
    .rx_clk1   (b_rx_clk1),
    .rx_data0  (b_rx_data0),
    .rx_data1  (b_rx_data1),
    .rx_valid0 (b_rx_valid0),
    .rx_valid1 (b_rx_valid1),
    .tx_data0  (b_tx_data0),
    .tx_data1  (b_tx_data1),
    .tx_valid0 (b_tx_valid0),
    .tx_valid1 (b_tx_valid1),
    .pl_ready  (b_pl_ready)
  );

  // CHANNEL
  // Flight and module skew delay a module's forwarded clock, its data and its valid alike. The data and valid
  // leave a further 0.1 to 0.4 ns after the clock edge, ahead of the falling edge that samples them.
  realtime ab_flight = 2.0, ba_flight = 2.0;
  realtime ab_skew = 0.0, ba_skew = 0.0;
  realtime ab_launch = 0.2, ba_launch = 0.2;
  realtime ab_delay0 = 2.0, ab_delay1 = 2.0, ba_delay0 = 2.0, ba_delay1 = 2.0;

  function automatic void draw_channel();
    ab_flight = 2.0 + 0.001 * ($urandom % 18001);
    ba_flight = 2.0 + 0.001 * ($urandom % 18001);
    ab_skew = 0.001 * ($urandom % 601) - 0.3;
    ba_skew = 0.001 * ($urandom % 601) - 0.3;
    ab_launch = 0.1 + 0.001 * ($urandom % 301);
    ba_launch = 0.1 + 0.001 * ($urandom % 301);
    ab_delay0 = ab_flight + (ab_skew < 0.0 ? -ab_skew : 0.0);
    ab_delay1 = ab_flight + (ab_skew > 0.0 ? ab_skew : 0.0);
    ba_delay0 = ba_flight + (ba_skew < 0.0 ? -ba_skew : 0.0);
    ba_delay1 = ba_flight + (ba_skew > 0.0 ? ba_skew : 0.0);
    ab_lane0.delay = ab_delay0 + ab_launch;
    ab_lane1.delay = ab_delay1 + ab_launch;
    ba_lane0.delay = ba_delay0 + ba_launch;
    ba_lane1.delay = ba_delay1 + ba_launch;
    ab_clock0.delay = ab_delay0;
    ab_clock1.delay = ab_delay1;
    ba_clock0.delay = ba_delay0;
    ba_clock1.delay = ba_delay1;
  endfunction

  function automatic string channel_text();
    return $sformatf("flight A to B %0.3f ns skew %0.3f, B to A %0.3f ns skew %0.3f", ab_flight, ab_skew, ba_flight,
                     ba_skew);
  endfunction

  flight_line #(257) ab_lane0 (.in({a_tx_valid0, a_tx_data0}), .out({b_rx_valid0, b_rx_data0}));
  flight_line #(257) ab_lane1 (.in({a_tx_valid1, a_tx_data1}), .out({b_rx_valid1, b_rx_data1}));
  flight_line #(257) ba_lane0 (.in({b_tx_valid0, b_tx_data0}), .out({a_rx_valid0, a_rx_data0}));
  flight_line #(257) ba_lane1 (.in({b_tx_valid1, b_tx_data1}), .out({a_rx_valid1, a_rx_data1}));
  flight_line ab_clock0 (.in(a_core_clk), .out(b_line0));
  flight_line ab_clock1 (.in(a_core_clk), .out(b_line1));
  flight_line ba_clock0 (.in(b_core_clk), .out(a_line0));
  flight_line ba_clock1 (.in(b_core_clk), .out(a_line1));

  // FORWARDED CLOCK GATES AT THE RECEIVE PINS
  // A request to stop or start takes effect at the next falling edge, so no gate cuts a pulse.
  bit a_run0 = 1, a_run1 = 1, b_run0 = 1, b_run1 = 1;
  bit a_gate0 = 1, a_gate1 = 1, b_gate0 = 1, b_gate1 = 1;
  always @(negedge a_line0) a_gate0 = a_run0;
  always @(negedge a_line1) a_gate1 = a_run1;
  always @(negedge b_line0) b_gate0 = b_run0;
  always @(negedge b_line1) b_gate1 = b_run1;
  assign a_rx_clk0 = a_line0 & a_gate0;
  assign a_rx_clk1 = a_line1 & a_gate1;
  assign b_rx_clk0 = b_line0 & b_gate0;
  assign b_rx_clk1 = b_line1 & b_gate1;

  task automatic set_run_a(int rx_module, bit run);
    if (rx_module == 0) a_run0 = run;
    else a_run1 = run;
  endtask

  task automatic set_run_b(int rx_module, bit run);
    if (rx_module == 0) b_run0 = run;
    else b_run1 = run;
  endtask

  task automatic set_run_all(bit run);
    a_run0 = run;
    a_run1 = run;
    b_run0 = run;
    b_run1 = run;
  endtask

  // PIN TIMES
  // Clock edges fall on a 1 ps grid, so every reset pin edge is placed 0.4 ps off it and never races a clock.
  function automatic realtime pin_time(realtime t);
    return $floor(t * 1000.0 + 0.5) / 1000.0 + 0.0004;
  endfunction

  task automatic wait_until(realtime t);
    realtime target;
    target = pin_time(t);
    if (target > $realtime) #(target - $realtime);
  endtask

  function automatic realtime draw(realtime low, realtime high);
    int unsigned steps;
    steps = $rtoi((high - low) * 1000.0 + 0.5) + 1;
    return low + 0.001 * ($urandom % steps);
  endfunction

  // LINK-UP BOUND
  // The round trip R holds the far end's 13 cycles, at most 14 cycles in each receive direction from the
  // forwarded clock at the pins, and both flights with their skews. It is rounded up to 4j + 3 and gives
  // L = (R + 13) / 4 slots. The request state lasts 65 slots after a core reset, the reply takes L, and a module
  // pair that must be realigned takes up to two gap periods of 64 slots. Eight slots more cover the reset and
  // framing synchronisers, the slot and gap phase at the event, the empty slot of each state change and pl_ready.
  localparam int MARGIN_SLOTS = 8;

  function automatic int loop_slots();
    real round_trip;
    int j;
    round_trip = 13.0 + 2.0 * 14.0 + ab_flight + ba_flight + (ab_skew < 0.0 ? -ab_skew : ab_skew)
                 + (ba_skew < 0.0 ? -ba_skew : ba_skew);
    j = int'($ceil((round_trip - 3.0) / 4.0));
    return (4 * j + 3 + 13) / 4;
  endfunction

  function automatic realtime up_bound();
    return SLOT * (65 + loop_slots() + 2 * 64 + MARGIN_SLOTS);
  endfunction

  function automatic string state_name(int state);
    case (state)
      0: return "reset";
      1: return "request";
      2: return "up";
      3: return "answer";
      default: return "unreadable";
    endcase
  endfunction

  task automatic read_states(output int a_state, output int b_state);
    int sa, sb;
    fork
      a.read_state(sa);
      b.read_state(sb);
    join
    a_state = sa;
    b_state = sb;
  endtask

  // Both ends up, seen as pl_ready high at each and then in STATUS. The watch starts at the event.
  task automatic watch_ready();
    a.watch_ready_from_now();
    b.watch_ready_from_now();
  endtask

  realtime worst_up = 0.0;
  realtime worst_bound = 0.0;

  task automatic wait_up(realtime from, string event_name, output bit ok);
    realtime limit, took;
    int a_state, b_state;
    limit = from + up_bound();
    while (!(a.first_ready >= 0.0 && b.first_ready >= 0.0) && $realtime < limit) #(1.0);
    a.watch_ready = 0;
    b.watch_ready = 0;
    if (!(a.first_ready >= 0.0 && b.first_ready >= 0.0)) begin
      read_states(a_state, b_state);
      fail($sformatf("link not up within %0.1f ns of %s (A in %s, B in %s)", up_bound(), event_name,
                     state_name(a_state), state_name(b_state)));
      ok = 0;
      return;
    end
    took = (a.first_ready > b.first_ready ? a.first_ready : b.first_ready) - from;
    read_states(a_state, b_state);
    if (a_state != LINK_UP || b_state != LINK_UP) begin
      fail($sformatf("pl_ready high at both ends but STATUS reads A in %s, B in %s", state_name(a_state),
                     state_name(b_state)));
      ok = 0;
      return;
    end
    $display("[%0.3f] link up %0.1f ns after %s, bound %0.1f ns (L = %0d slots)", $realtime, took, event_name,
             up_bound(), loop_slots());
    if (took > worst_up) begin
      worst_up = took;
      worst_bound = up_bound();
    end
    ok = 1;
  endtask

  // WORDS
  // Each host takes the given number of words of the far end's new session, in order and without a gap after it.
  task automatic expect_words(int count, output bit ok);
    realtime limit;
    limit = $realtime + 6000.0;
    while (!(a.host_last >= b.session_start + count && b.host_last >= a.session_start + count) && $realtime < limit)
      #(10.0);
    ok = a.host_last >= b.session_start + count && b.host_last >= a.session_start + count;
    if (!ok)
      fail($sformatf("payload stalled: A took up to word %0d of B's session from %0d, B up to %0d of A's from %0d",
                     a.host_last, b.session_start, b.host_last, a.session_start));
  endtask

  // Sources stop and every word taken at either protocol port reaches the far host.
  task automatic drain(output bit ok);
    realtime limit;
    a.sending = 0;
    b.sending = 0;
    #(5.0);
    limit = $realtime + 6000.0;
    while (!(b.host_last == a.pl_next - 1 && a.host_last == b.pl_next - 1) && $realtime < limit) #(10.0);
    ok = b.host_last == a.pl_next - 1 && a.host_last == b.pl_next - 1;
    if (!ok)
      fail($sformatf("traffic did not drain: B took up to word %0d of %0d, A up to %0d of %0d", b.host_last,
                     a.pl_next, a.host_last, b.pl_next));
  endtask

  // RESETS
  // All pins of both ends fall, every forwarded clock stops while the channel takes new delays, and the clocks
  // start again except the one named idle. The trial's time 0 follows.
  task automatic power_up_resets(int idle_module, output realtime origin);
    a.sending = 0;
    b.sending = 0;
    if (clocks_on) begin
      wait_until($realtime);
      a.all_resets_low();
      b.all_resets_low();
      set_run_all(0);
      #(3.0);
      draw_channel();
      #(25.0);
    end else begin
      // The pins start high and fall before the clocks start, so every synchroniser clears as at power-up. A
      // simulator's asynchronous clear acts only on an edge.
      draw_channel();
      set_run_all(1);
      if (idle_module >= 0) set_run_a(idle_module, 0);
      {a_gate0, a_gate1, b_gate0, b_gate1} = {a_run0, a_run1, b_run0, b_run1};
      #(0.5);
      a.all_resets_low();
      b.all_resets_low();
      #(0.5);
      clocks_on = 1;
      #(20.0);
    end
    a.gap_open = 1;
    a.gap_target = -1;
    b.gap_open = 1;
    b.gap_target = -1;
    set_run_all(1);
    if (idle_module >= 0) set_run_a(idle_module, 0);
    #(2.0);
    origin = $realtime;
  endtask

  task automatic release_a();
    a.all_resets_high();
    b.gap_target = a.session_start;
  endtask

  task automatic release_b();
    b.all_resets_high();
    a.gap_target = b.session_start;
  endtask

  // TRIALS
  int trial_failures = 0;

  task automatic trial_end(int trial, int failures_before, int words_a, int words_b);
    if (failures > failures_before) begin
      trial_failures++;
      $display("[%0.3f] trial %0d FAIL", $realtime, trial);
    end else begin
      $display("[%0.3f] trial %0d PASS, %0d words A to B and %0d B to A", $realtime, trial, words_a, words_b);
    end
    current_trial = "";
  endtask

  // START-UP
  // A requests from 35 ns with one forwarded clock idle. B leaves reset later, and A's idle clock starts only
  // after B's requests arrive, so A's restarted module is framed among them.
  task automatic startup_trial(int trial, int idle_module);
    realtime origin, a_release, b_release, first_request, clock_start, b_delay, clock_delay, limit;
    int failures_before, a_words, b_words;
    bit ok;
    failures_before = failures;
    power_up_resets(idle_module, origin);
    b_delay = draw(300.0, 2000.0);
    clock_delay = draw(20.0, 200.0);
    current_trial = $sformatf("startup %0d, A's rx_clk%0d idle, B released %0.3f ns after A, %s", trial,
                              idle_module, b_delay, channel_text());
    $display("[%0.3f] %s", $realtime, current_trial);
    a_words = a.pl_next;
    b_words = b.pl_next;

    wait_until(origin + 35.0);
    a_release = $realtime;
    release_a();
    a.sending = 1;
    wait_until(a_release + b_delay);
    b_release = $realtime;
    release_b();
    b.sending = 1;

    limit = $realtime + 400.0;
    while (!(a_rx_valid0 || a_rx_valid1) && $realtime < limit) #(0.1);
    if (!(a_rx_valid0 || a_rx_valid1)) begin
      fail("no flit from B reached A's pins after B's reset");
    end else begin
      first_request = $realtime;
      while (!a_rx_valid0) #(0.1);
      #(0.05);
      if (a_rx_data0[1:0] != 2'd2) fail($sformatf("B's first flit at A has type %0d, not a request", a_rx_data0[1:0]));
      wait_until(first_request + clock_delay);
      clock_start = $realtime;
      watch_ready();
      set_run_a(idle_module, 1);
      $display("[%0.3f] B's first request at A %0.1f ns after B's release, A's rx_clk%0d starts %0.3f ns later",
               clock_start, first_request - b_release, idle_module, clock_delay);
      wait_up(clock_start, $sformatf("the start of A's rx_clk%0d", idle_module), ok);
      if (ok) begin
        expect_words(WORDS_PER_TRIAL, ok);
        if (ok) drain(ok);
      end
    end
    trial_end(trial, failures_before, a.pl_next - a_words, b.pl_next - b_words);
  endtask

  // RESTART
  // A plain power-up with every clock running brings the link up, and traffic runs. Then module 0's forwarded clock
  // stops in each direction, both cores are reset inside the stop, and the clocks restart among the requests.
  task automatic restart_trial(int trial);
    localparam int rx_module = 0;  // the stopped module
    realtime origin, a_release, stop_a, stop_b, reset_a, reset_b, reset_end, restart_a, restart_b;
    realtime b_delay, stop_delay, reset_delay, a_length, b_length, b_reset_delay, restart_delay, b_restart_delay;
    int failures_before, a_words, b_words, a_state, b_state;
    bit ok;
    failures_before = failures;
    power_up_resets(-1, origin);
    b_delay = draw(100.0, 300.0);
    stop_delay = draw(0.0, 50.0);
    reset_delay = draw(100.0, 500.0);
    a_length = draw(8.0, 40.0);
    b_reset_delay = draw(0.0, 100.0);
    b_length = draw(8.0, 40.0);
    restart_delay = draw(700.0, 1000.0);
    b_restart_delay = draw(0.0, 100.0);
    current_trial = {$sformatf("restart %0d, rx_clk%0d stopped, B's %0.3f ns after A's; ", trial, rx_module, stop_delay),
                     $sformatf("core resets %0.3f ns and %0.3f ns, B's %0.3f ns after A's; ", a_length, b_length,
                               b_reset_delay),
                     $sformatf("restart %0.3f ns after the resets, B's %0.3f ns after A's; %s", restart_delay,
                               b_restart_delay, channel_text())};
    $display("[%0.3f] %s", $realtime, current_trial);

    wait_until(origin + 35.0);
    a_release = $realtime;
    release_a();
    wait_until(a_release + b_delay);
    release_b();
    watch_ready();
    wait_up($realtime, "B's release with every clock running", ok);
    if (!ok) begin
      trial_end(trial, failures_before, 0, 0);
      return;
    end
    a.sending = 1;
    b.sending = 1;
    expect_words(WORDS_PER_TRIAL / 2, ok);
    if (!ok) begin
      trial_end(trial, failures_before, 0, 0);
      return;
    end
    a_words = a.pl_next;
    b_words = b.pl_next;

    // stops, resets and restarts
    stop_a = $realtime;
    set_run_a(rx_module, 0);
    wait_until(stop_a + stop_delay);
    stop_b = $realtime;
    set_run_b(rx_module, 0);
    wait_until(stop_b + reset_delay);
    reset_a = $realtime;
    b.gap_open = 1;
    b.gap_target = -1;
    a.core_reset_low();
    wait_until(reset_a + a_length);
    a.core_reset_high();
    b.gap_target = a.session_start;
    wait_until($realtime + b_reset_delay);
    reset_b = $realtime;
    a.gap_open = 1;
    a.gap_target = -1;
    b.core_reset_low();
    wait_until(reset_b + b_length);
    b.core_reset_high();
    a.gap_target = b.session_start;
    reset_end = $realtime;

    // Both ends must be requesting with module 0 unframed when the clocks restart, or the trial misses its case.
    wait_until(reset_end + restart_delay - 100.0);
    read_states(a_state, b_state);
    if (a_state != LINK_REQUEST || b_state != LINK_REQUEST)
      fail($sformatf("before the restart A is in %s and B in %s, not both in request", state_name(a_state),
                     state_name(b_state)));
    wait_until(reset_end + restart_delay);
    restart_a = $realtime;
    set_run_a(rx_module, 1);
    wait_until(restart_a + b_restart_delay);
    restart_b = $realtime;
    watch_ready();
    set_run_b(rx_module, 1);
    $display("[%0.3f] A's words %0d on, B's %0d on are the new sessions", $realtime, a.session_start, b.session_start);

    wait_up(restart_b, $sformatf("the restart of B's rx_clk%0d", rx_module), ok);
    if (ok) begin
      expect_words(WORDS_PER_TRIAL, ok);
      if (ok) drain(ok);
    end
    trial_end(trial, failures_before, a.pl_next - a_words, b.pl_next - b_words);
  endtask

  // RUN
  string test;
  int seed = 1;
  realtime watchdog_ns = 150000.0;

  initial begin
    int first_module;
    if (!$value$plusargs("test=%s", test)) test = "startup";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    build_tables();
    a_core_phase = 0.01 * ($urandom % 100);
    b_core_phase = 0.01 * ($urandom % 100);
    a_host_phase = 0.01 * ($urandom % 100);
    b_host_phase = 0.01 * ($urandom % 100);
    a_apb_phase = 0.01 * ($urandom % 1000);
    b_apb_phase = 0.01 * ($urandom % 1000);
    first_module = $urandom % 2;
    $display("test %s seed %0d: core phases %0.2f and %0.2f ns, host %0.2f and %0.2f ns", test, seed, a_core_phase,
             b_core_phase, a_host_phase, b_host_phase);

    case (test)
      "startup": for (int k = 1; k <= TRIALS; k++) startup_trial(k, (first_module + k - 1) % 2);
      "restart": for (int k = 1; k <= TRIALS; k++) restart_trial(k);
      default: fail({"unknown test ", test});
    endcase

    $display("longest link-up %0.1f ns against a bound of %0.1f ns", worst_up, worst_bound);
    $display("TWO_ENDS %s %s: %0d of %0d trials failed", trial_failures == 0 && failures == 0 ? "PASS" : "FAIL", test,
             trial_failures, TRIALS);
    if (failures == 0) $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(watchdog_ns);
    fail("watchdog: run did not finish");
    $finish;
  end

endmodule
