module frt_tb;

  import frt_codec::*;
  import frt_report::*;

  // REGISTER MAP
  localparam bit [11:0] A_ID = 12'h000;
  localparam bit [11:0] A_CTRL = 12'h004;
  localparam bit [11:0] A_TIMEOUT = 12'h008;
  localparam bit [11:0] A_STATUS = 12'h00C;
  localparam bit [11:0] A_CORRECTED = 12'h020;
  localparam bit [11:0] A_UNCORRECTABLE = 12'h024;
  localparam bit [11:0] A_CRC_ERROR = 12'h028;
  localparam bit [11:0] A_NAK_SENT = 12'h02C;
  localparam bit [11:0] A_REPLAY = 12'h030;
  localparam bit [11:0] A_DUPLICATE = 12'h034;
  localparam bit [11:0] A_QUEUE_DROP = 12'h038;
  localparam bit [11:0] A_LINK_RESET = 12'h03C;
  localparam bit [31:0] ID_VALUE = 32'h46525401;

  localparam int PL_TAG = 1;
  localparam int FAR_TAG = 2;

  // CLOCKS AND RESETS
  bit core_clk = 0;
  bit rx_clk0 = 0;
  bit rx_clk1 = 0;
  bit host_clk = 0;
  bit apb_clk = 0;
  bit core_rst_n = 1;
  bit host_rst_n = 1;
  bit apb_rst_n = 1;
  bit clocks_on = 0;
  realtime core_period = 1.0;
  realtime rx_period = 1.0;
  realtime host_period = 1.0;
  realtime apb_period = 10.0;
  realtime rx_phase = 0.0;
  realtime rx_skew = 0.0;
  realtime host_phase = 0.0;
  realtime apb_phase = 0.0;
  bit rx_stopped0 = 0;
  bit rx_stopped1 = 0;
  bit far_clk0 = 0;
  bit far_clk1 = 0;

  // DUT PORTS
  bit [255:0] rx_data0 = 0;
  bit [255:0] rx_data1 = 0;
  bit rx_valid0 = 0;
  bit rx_valid1 = 0;
  logic [255:0] tx_data0;
  logic [255:0] tx_data1;
  logic tx_valid0;
  logic tx_valid1;
  bit [511:0] pl_data = 0;
  bit pl_valid = 0;
  logic pl_ready;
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
  bit test_mode = 0;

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
    .test_mode   (test_mode),
    .scan_en     (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out)
  );

  far_die #(.TX_TAG(FAR_TAG), .RX_TAG(PL_TAG)) far (
    .clk0        (far_clk0),
    .clk1        (far_clk1),
    .lane_data0  (rx_data0),
    .lane_data1  (rx_data1),
    .lane_valid0 (rx_valid0),
    .lane_valid1 (rx_valid1),
    .peer_clk    (core_clk),
    .peer_data0  (tx_data0),
    .peer_data1  (tx_data1),
    .peer_valid0 (tx_valid0),
    .peer_valid1 (tx_valid1)
  );

  // CLOCK GENERATORS
  initial begin
    wait (clocks_on);
    forever begin
      #(core_period / 2.0) core_clk = !core_clk;
    end
  end

  // The far die runs on far_clk0 and far_clk1, which pause only while its own clock is stopped (far.receive_off).
  // Each forwarded clock of the DUT copies one of them and holds its level while stopped, so the far die keeps
  // launching on a module whose clock is stopped. Both share one period, so a ppm offset moves both modules together.
  initial begin
    wait (clocks_on);
    #(rx_phase);
    forever begin
      if (!far.receive_off) far_clk0 = !far_clk0;
      if (!rx_stopped0) rx_clk0 = far_clk0;
      #(rx_period / 2.0);
    end
  end

  initial begin
    wait (clocks_on);
    #(rx_phase + rx_skew);
    forever begin
      if (!far.receive_off) far_clk1 = !far_clk1;
      if (!rx_stopped1) rx_clk1 = far_clk1;
      #(rx_period / 2.0);
    end
  end

  initial begin
    wait (clocks_on);
    #(host_phase);
    forever begin
      #(host_period / 2.0) host_clk = !host_clk;
    end
  end

  initial begin
    wait (clocks_on);
    #(apb_phase);
    forever begin
      #(apb_period / 2.0) apb_clk = !apb_clk;
    end
  end

  // EDGES SEEN IN RESET
  int core_reset_edges = 0;
  int host_reset_edges = 0;
  int apb_reset_edges = 0;
  realtime core_fall_time = -1.0;
  realtime host_fall_time = -1.0;
  realtime apb_fall_time = -1.0;

  always @(posedge core_clk) core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
  always @(posedge host_clk) host_reset_edges = host_rst_n ? 0 : host_reset_edges + 1;
  always @(posedge apb_clk) apb_reset_edges = apb_rst_n ? 0 : apb_reset_edges + 1;

  // EDGES SINCE A RESET ENDED
  // A synchroniser releases on the second edge after its pin rises, so until then the ports stay closed. In test
  // mode the pins act directly.
  int core_release_edges = 0;
  int host_release_edges = 0;
  int apb_release_edges = 0;

  always @(posedge core_clk) core_release_edges = !core_rst_n ? 0 : core_release_edges < 8 ? core_release_edges + 1 : 8;
  always @(posedge host_clk) host_release_edges = !host_rst_n ? 0 : host_release_edges < 8 ? host_release_edges + 1 : 8;
  always @(posedge apb_clk) apb_release_edges = !apb_rst_n ? 0 : apb_release_edges < 8 ? apb_release_edges + 1 : 8;

  function automatic bit core_held();
    return core_reset_edges > 0 || (core_rst_n && !test_mode && core_release_edges < 2);
  endfunction

  function automatic bit host_held();
    return host_reset_edges > 0 || (host_rst_n && !test_mode && host_release_edges < 2);
  endfunction

  function automatic bit apb_held();
    return apb_reset_edges > 0 || (apb_rst_n && !test_mode && apb_release_edges < 2);
  endfunction

  always @(negedge apb_clk)
    if (apb_held() && apb_pready !== 1'b0) fail("apb_pready high while the APB domain is in reset");

  // HANDSHAKES AT EDGES AFTER A PIN FALLS
  // The values are read before the edge updates them, as the partner samples them. A pin that falls with the edge
  // races it, so only edges after the fall are judged.
  always @(posedge core_clk)
    if (!core_rst_n && core_fall_time >= 0.0 && core_fall_time < $realtime) begin
      if (pl_ready !== 1'b0)
        fail($sformatf("pl_ready high at the core_clk edge %0.3f ns after core_rst_n fell", $realtime - core_fall_time));
      if (tx_valid0 !== 1'b0 || tx_valid1 !== 1'b0)
        fail($sformatf("tx valid high at the core_clk edge %0.3f ns after core_rst_n fell", $realtime - core_fall_time));
    end

  always @(posedge host_clk)
    if (!host_rst_n && host_fall_time >= 0.0 && host_fall_time < $realtime && host_valid !== 1'b0)
      fail($sformatf("host_valid high at the host_clk edge %0.3f ns after host_rst_n fell", $realtime - host_fall_time));

  always @(posedge apb_clk)
    if (!apb_rst_n && apb_fall_time >= 0.0 && apb_fall_time < $realtime && apb_pready !== 1'b0)
      fail($sformatf("apb_pready high at the apb_clk edge %0.3f ns after apb_rst_n fell", $realtime - apb_fall_time));

  // PROTOCOL PORT
  int pl_mode = 0;
  longint pl_next = 0;
  longint pl_limit = 0;
  longint pl_taken = 0;
  int pl_idle = 0;
  bit pl_seen_valid = 0;
  bit pl_seen_ready = 0;
  bit pl_ready_early = 0;
  realtime pl_sample_time = 0.0;
  realtime pl_down_ready_time = -1.0;
  bit [511:0] pl_word = 0;
  longint pl_word_index = -1;

  always @(negedge core_clk) begin
    pl_seen_valid = pl_valid;
    pl_seen_ready = pl_ready;
    pl_sample_time = $realtime;
    if (core_held()) begin
      if (pl_ready !== 1'b0) fail("pl_ready not low during a core reset");
      if (tx_valid0 !== 1'b0 || tx_valid1 !== 1'b0) fail("tx valid not low during a core reset");
    end
    if (core_rst_n && pl_ready !== pl_ready_early && core_fall_time < $realtime - core_period)
      fail("pl_ready changed with pl_valid inside a cycle");
    if (pl_ready === 1'b1 && !far.peer_up) begin
      if (pl_down_ready_time < 0 && far.verbose)
        $display("[%0.3f] pl_ready high while the far die sees no link", $realtime);
      if (pl_down_ready_time < 0) pl_down_ready_time = $realtime;
      if ($realtime - pl_down_ready_time > 24.0 * core_period) fail("pl_ready high while the link is not up");
    end else begin
      pl_down_ready_time = -1.0;
    end
  end

  always @(posedge core_clk) begin
    if (pl_seen_valid && pl_seen_ready && core_rst_n && core_fall_time < pl_sample_time) begin
      pl_taken++;
      pl_next++;
      pl_idle = 0;
    end else begin
      pl_idle++;
      if (pl_idle == 4) far.source_idle_time = $realtime;
    end
    #(0.2 * core_period);
    pl_ready_early = pl_ready;
    #(0.1 * core_period);
    pl_valid = pl_next < pl_limit && (pl_mode == 1 || (pl_mode == 2 && $urandom % 4 != 0));
    if (pl_valid) begin
      if (pl_word_index != pl_next) begin
        pl_word = stream_word(PL_TAG, int'(pl_next));
        pl_word_index = pl_next;
      end
      pl_data = pl_word;
    end else begin
      pl_data = {16{$urandom}};
    end
  end

  // HOST PORT
  int host_mode = 0;
  int host_stall = 0;
  longint host_words = 0;
  longint host_last = -1;
  bit host_gap_allowed = 1;
  longint host_gap_target = 0;
  bit host_seen_valid = 0;
  bit host_seen_ready = 0;
  bit [511:0] host_seen_data = 0;
  bit [63:0] host_seen_ecc = 0;
  realtime host_sample_time = 0.0;
  bit host_offered = 0;

  always @(negedge host_clk) begin
    if (host_held() && host_valid !== 1'b0) fail("host_valid not low during a host reset");
    if (host_offered && host_rst_n && host_fall_time < host_sample_time) begin
      if (host_valid !== 1'b1) fail("host_valid withdrawn before the word was taken");
      else if (host_data !== host_seen_data || host_ecc !== host_seen_ecc) fail("offered host word changed");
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
    #(0.3 * host_period);
    case (host_mode)
      0: host_ready = 1;
      1: host_ready = $urandom % 3 != 0;
      2: begin
        if (host_stall > 0) host_stall--;
        else if ($urandom % 400 == 0) host_stall = 200 + $urandom % 800;
        host_ready = host_stall == 0 && $urandom % 8 != 0;
      end
      default: host_ready = 0;
    endcase
  end

  task automatic take_host_word();
    longint index;
    index = longint'(host_seen_data[31:0]);
    host_words++;
    if (host_seen_ecc != frt_codec::host_ecc(host_seen_data)) begin
      fail($sformatf("host_ecc wrong on word %0d", index));
      return;
    end
    if (host_seen_data != stream_word(FAR_TAG, int'(index))) begin
      fail($sformatf("host word %0d does not match its pattern (spliced or corrupted)", index));
      return;
    end
    if (index != host_last + 1 && !(host_gap_allowed && index > host_last && index >= host_gap_target))
      fail($sformatf("host word %0d after %0d", index, host_last));
    if (index != host_last + 1) host_gap_allowed = 0;
    host_last = index;
    far.peer_delivered_bytes = (index + 1) * 64;
  endtask

  // APB MASTER
  bit apb_lock = 0;
  int apb_waits = 0;
  int apb_allowed_waits = 0;

  bit apb_abandoned = 0;

  task automatic apb_access(bit write, bit [11:0] addr, bit [31:0] wdata, output bit [31:0] rdata, output bit err);
    wait (!apb_lock);
    apb_lock = 1;
    apb_abandoned = 0;
    @(posedge apb_clk);
    #(0.2 * apb_period);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge apb_clk);
    apb_allowed_waits = (apb_release_edges <= 2) ? 2 : 0;
    #(0.2 * apb_period);
    apb_penable = 1;
    apb_waits = 0;
    #(0.6 * apb_period);
    while (apb_pready !== 1'b1) begin
      if (!apb_rst_n) begin
        apb_abandoned = 1;
        break;
      end
      apb_waits++;
      if (apb_waits > 64) begin
        fail($sformatf("APB access to 0x%03x never completed", addr));
        break;
      end
      #(apb_period);
    end
    rdata = apb_prdata;
    err = apb_pslverr;
    @(posedge apb_clk);
    #(0.2 * apb_period);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = $urandom;
    apb_paddr = $urandom;
    apb_pwdata = $urandom;
    apb_lock = 0;
  endtask

  function automatic bit core_register(bit [11:0] addr);
    return addr[11:2] == A_STATUS[11:2] || (addr[11:2] >= A_CORRECTED[11:2] && addr[11:2] <= A_LINK_RESET[11:2]);
  endfunction

  function automatic bit mapped(bit [11:0] addr);
    return addr[11:2] <= A_TIMEOUT[11:2] || core_register(addr);
  endfunction

  task automatic read_reg(bit [11:0] addr, output bit [31:0] data);
    bit err;
    apb_access(0, addr, $urandom, data, err);
    if (err) fail($sformatf("APB read of 0x%03x returned PSLVERR", addr));
    if (!core_register(addr) && apb_waits > apb_allowed_waits) fail($sformatf("APB read of 0x%03x took wait states", addr));
    if (core_register(addr) && apb_waits > 12) fail($sformatf("APB read of 0x%03x waited %0d cycles", addr, apb_waits));
  endtask

  task automatic write_reg(bit [11:0] addr, bit [31:0] data);
    bit [31:0] unused;
    bit err;
    apb_access(1, addr, data, unused, err);
    if (err) fail($sformatf("APB write of 0x%03x returned PSLVERR", addr));
    if (!core_register(addr) && apb_waits > apb_allowed_waits) fail($sformatf("APB write of 0x%03x took wait states", addr));
  endtask

  task automatic expect_reg(bit [11:0] addr, bit [31:0] expected, string name);
    bit [31:0] data;
    read_reg(addr, data);
    if (data != expected) fail($sformatf("%s reads 0x%08x, expected 0x%08x", name, data, expected));
  endtask

  task automatic expect_error(bit write, bit [11:0] addr, string why);
    bit [31:0] data;
    bit err;
    apb_access(write, addr, $urandom, data, err);
    if (!err) fail($sformatf("no PSLVERR for %s at 0x%03x", why, addr));
    if (!write && data != 0) fail($sformatf("read data 0x%08x with PSLVERR for %s", data, why));
    if (apb_waits != 0) fail($sformatf("PSLVERR for %s after %0d wait states", why, apb_waits));
  endtask

  // CONFIGURATION
  bit cfg_correct = 1;
  int cfg_timeout = 128;

  task automatic set_config(bit correct, int timeout);
    write_reg(A_CTRL, {$urandom, correct});
    write_reg(A_TIMEOUT, {$urandom, timeout[11:0]});
    cfg_correct = correct;
    cfg_timeout = timeout;
    // the copy reaches the core within a few APB cycles
    #(12.0 * apb_period);
    far.peer_correct_enable = correct;
    far.peer_timeout = timeout;
  endtask

  task automatic expect_config();
    expect_reg(A_CTRL, {31'd0, cfg_correct}, "CTRL");
    expect_reg(A_TIMEOUT, {20'd0, cfg_timeout[11:0]}, "REPLAY_TIMEOUT");
  endtask

  // Flits still arriving when a short core reset ends are decoded out of step while the DUT is quiet, so the
  // FEC counters may hold up to that many extra flits. Such a flit counts as uncorrectable, or as corrected, as a
  // CRC error or as both.
  task automatic expect_fec_counters();
    bit [31:0] corrected, uncorrectable, crc;
    int extra_corrected, extra_uncorrectable, extra_crc;
    read_reg(A_CORRECTED, corrected);
    read_reg(A_UNCORRECTABLE, uncorrectable);
    read_reg(A_CRC_ERROR, crc);
    extra_corrected = int'(corrected) - far.expected("CORRECTED");
    extra_uncorrectable = int'(uncorrectable) - far.expected("UNCORRECTABLE");
    extra_crc = int'(crc) - far.expected("CRC_ERROR");
    if (extra_corrected < 0 || extra_uncorrectable < 0 || extra_crc < 0 ||
        extra_uncorrectable + extra_corrected > far.stray_flits || extra_uncorrectable + extra_crc > far.stray_flits)
      fail($sformatf("FEC counters %0d %0d %0d, expected %0d %0d %0d with at most %0d stray flits", corrected,
                     uncorrectable, crc, far.expected("CORRECTED"), far.expected("UNCORRECTABLE"),
                     far.expected("CRC_ERROR"), far.stray_flits));
  endtask

  task automatic expect_counters();
    expect_fec_counters();
    expect_reg(A_NAK_SENT, far.expected("NAK_SENT"), "NAK_SENT");
    expect_reg(A_REPLAY, far.expected("REPLAY"), "REPLAY");
    expect_reg(A_DUPLICATE, far.expected("DUPLICATE"), "DUPLICATE");
    expect_reg(A_QUEUE_DROP, far.expected("QUEUE_DROP"), "QUEUE_DROP");
    expect_reg(A_LINK_RESET, far.peer_link_entries, "LINK_RESET");
  endtask

  // Link up, nothing pending, so STATUS is fixed by the far die's model.
  task automatic expect_quiet_status();
    bit [31:0] expected;
    expected = 0;
    expected[1:0] = 2'd2;
    expected[12:3] = far.sh.e[9:0];
    expected[22:13] = far.sh.n[9:0];
    expect_reg(A_STATUS, expected, "STATUS");
  endtask

  // RESETS
  localparam realtime CORE_RESET_MIN = 8.0;
  localparam realtime HOST_RESET_MIN = 8.0;
  localparam realtime APB_RESET_MIN = 40.0;
  bit minimum_lengths = 0;

  // A pin edge that lands on a rising edge of core_clk races the port checks, so it is moved 1 ps later.
  task automatic avoid_core_edge();
    realtime phase;
    phase = $realtime - core_period * $floor($realtime / core_period);
    if (phase > 0.5 * core_period - 1.0e-6 && phase < 0.5 * core_period + 1.0e-6) #(0.001);
  endtask

  task automatic core_reset_start();
    avoid_core_edge();
    if (far.verbose) $display("[%0.3f] core_rst_n falls", $realtime);
    core_rst_n = 0;
    core_fall_time = $realtime;
    far.peer_reset(1);
    host_gap_allowed = 1;
    host_gap_target = (far.tx_pos + 63) / 64;
  endtask

  task automatic core_reset_end();
    avoid_core_edge();
    if (far.verbose) $display("[%0.3f] core_rst_n rises", $realtime);
    core_rst_n = 1;
    far.peer_reset(0);
  endtask

  task automatic core_reset(realtime length);
    core_reset_start();
    #(length);
    core_reset_end();
  endtask

  realtime apb_rise_time = 0.0;
  always @(posedge apb_clk) apb_rise_time = $realtime;

  // The receive domains leave reset on the second rx_clk edge after the pin rises, so a rise just after the far die
  // launches beat 2 makes the next beat 0 the first beat they count. The rise also comes just after an apb_clk edge,
  // so the APB domain sees the end of the reset two apb_clk cycles later and only then sends the configuration.
  task automatic core_reset_to_flit_start(realtime length, int errors);
    realtime rise, after_apb;
    do begin
      @(posedge far_clk0);
      #(0.01);
    end while (far.own_phase != 3);
    // The extra 3 ps keeps both pin edges off the 10 ps grid of the clock phases, so they never meet a clock edge.
    rise = $realtime + rx_skew + 0.003;
    forever begin
      after_apb = rise - apb_rise_time;
      after_apb -= apb_period * $floor(after_apb / apb_period);
      if (rise - length > $realtime + 1.0 && after_apb > 0.05 && after_apb < 2.05) break;
      rise += 4.0 * rx_period;
    end
    #(rise - length - $realtime);
    core_reset_start();
    repeat (errors) far.inject_q.push_back(far.INJ_CORRECTABLE);
    #(length);
    core_reset_end();
  endtask

  task automatic host_reset(realtime length);
    host_rst_n = 0;
    host_fall_time = $realtime;
    host_gap_allowed = 1;
    // flits already on the wire can still reach the queue after a short host reset
    host_gap_target = (far.tx_pos - 16 * 236) / 64;
    #(length);
    host_rst_n = 1;
  endtask

  task automatic apb_reset(realtime length);
    apb_rst_n = 0;
    apb_fall_time = $realtime;
    #(length);
    apb_rst_n = 1;
    cfg_correct = 1;
    cfg_timeout = 128;
    far.peer_correct_enable = 1;
    far.peer_timeout = 128;
  endtask

  task automatic far_link_reset();
    far.start_link_reset();
    host_gap_allowed = 1;
    host_gap_target = (far.tx_pos + 63) / 64;
  endtask

  // WAITS
  task automatic wait_up(string why);
    realtime limit;
    limit = $realtime + 3000.0;
    while (!(far.peer_up && far.state == far.S_UP && far.shadow_on) && $realtime < limit) #(4.0);
    if ($realtime >= limit) fail({"link did not come up: ", why});
    #(50.0);
  endtask

  // Traffic stops, every flit is acknowledged and both streams are complete.
  task automatic drain(string why);
    realtime limit;
    limit = $realtime + 20000.0;
    pl_limit = pl_next;
    far.words_available = far.tx_pos / 64 + ((far.tx_pos % 64) != 0);
    while ($realtime < limit) begin
      #(50.0);
      if (far.tx_a == far.tx_n && far.sh.a == far.sh.n && !far.replaying && !far.sh.replaying &&
          far.rx_last_word == pl_next - 1 && host_last == far.words_available - 1 && pl_taken == pl_next)
        break;
    end
    if ($realtime >= limit)
      fail($sformatf("%s: traffic did not drain (pl %0d of %0d at the far die, host %0d of %0d)", why,
                     far.rx_last_word + 1, pl_next, host_last + 1, far.words_available));
    #(100.0);
  endtask

  // CODEC AGAINST THE COMMITTED VECTORS
  task automatic check_vectors();
    bit [2047:0] good[0:63];
    bit [2047:0] received[0:127];
    bit [2051:0] expected[0:127];
    bit [111:0] delta[0:12];
    bit [575:0] words[0:63];
    flit_t f, g;
    bit [7:0] text[];
    int r;
    build_tables();

    text = new[9];
    foreach (text[i]) text[i] = 8'h31 + 8'(i);
    if (crc_bytes(text, 9) != 64'h62EC59E3F1A4F00A) fail("CRC-64/WE check value of 123456789 wrong");

    good[63] = '1;
    received[127] = '1;
    expected[127] = '1;
    delta[12] = '1;
    words[63] = '1;
    $readmemh("tests/cases/flits_good.hex", good);
    $readmemh("tests/cases/flits_fec.hex", received);
    $readmemh("tests/cases/flits_fec_expect.hex", expected);
    $readmemh("tests/cases/acknak_delta.hex", delta);
    $readmemh("tests/cases/secded.hex", words);
    if (&good[63] || &received[127] || &expected[127] || &delta[12] || &words[63])
      fail("codec vectors in tests/cases missing or short");

    foreach (good[i]) begin
      for (int b = 0; b < 256; b++) f[b] = good[i][8 * b +: 8];
      g = seal(f);
      if (g != f) fail($sformatf("good flit vector %0d: CRC or FEC bytes differ from the bench codec", i));
      if (!fec_clean(f) || !crc_good(f)) fail($sformatf("good flit vector %0d not clean", i));
    end

    foreach (received[i]) begin
      for (int b = 0; b < 256; b++) f[b] = received[i][8 * b +: 8];
      g = f;
      r = fec_decode(g, 1);
      if ((r == FEC_CORRECTED) != expected[i][2048] || (r == FEC_UNCORRECTABLE) != expected[i][2049])
        fail($sformatf("FEC vector %0d: decode result %0d differs", i, r));
      if (r != FEC_UNCORRECTABLE) begin
        for (int b = 0; b < 256; b++)
          if (g[b] != expected[i][8 * b +: 8]) begin
            fail($sformatf("FEC vector %0d: corrected byte %0d differs", i, b));
            break;
          end
        if (crc_good(g) != expected[i][2050]) fail($sformatf("FEC vector %0d: CRC result differs", i));
      end
      g = f;
      if ((fec_decode(g, 0) == FEC_UNCORRECTABLE) != expected[i][2051])
        fail($sformatf("FEC vector %0d: result with correction off differs", i));
    end

    for (int k = 0; k < 13; k++)
      for (int b = 0; b < 14; b++)
        if (field_delta[k][2 + b] != delta[k][8 * b +: 8])
          fail($sformatf("ACK/NAK delta of field bit %0d differs at byte %0d", k, 242 + b));

    foreach (words[i])
      if (frt_codec::host_ecc(words[i][511:0]) != words[i][575:512])
        fail($sformatf("SEC-DED vector %0d differs", i));
  endtask

  // RUN SETUP
  string test;
  int seed = 0;
  realtime watchdog_ns = 60000.0;

  // The far die starts up, or in reset and then requesting, as when both dies power up together. With far_held it
  // stays in reset until the test releases it.
  task automatic power_up(bit far_requesting, bit far_held = 0);
    // pins carry random values before the resets act
    pl_valid = $urandom;
    pl_data = {16{$urandom}};
    host_ready = $urandom;
    apb_psel = 0;
    apb_paddr = $urandom;
    far.hold_reset = far_held;
    if (!far_requesting) far.state = far.S_UP;

    // The pins start high and fall before the clocks start, so each synchroniser clears at once, as its clear does
    // from power-up in silicon. A simulator's asynchronous clear acts only on an edge.
    #(core_period);
    power_up_resets();
  endtask

  // All reset pins fall together and rise in the order and at the lengths of a power-up
  task automatic power_up_resets();
    core_reset_start();
    host_rst_n = 0;
    host_fall_time = $realtime;
    apb_rst_n = 0;
    apb_fall_time = $realtime;
    clocks_on = 1;
    if (minimum_lengths) begin
      #(CORE_RESET_MIN);
      host_rst_n = 1;
      core_reset_end();
      #(APB_RESET_MIN - CORE_RESET_MIN);
      apb_rst_n = 1;
      return;
    end
    #(40.0 + $urandom % 20);
    apb_rst_n = 1;
    #(1.0 * ($urandom % 7));
    host_rst_n = 1;
    #(1.0 * ($urandom % 7) + 0.1 * ($urandom % 10));
    core_reset_end();
  endtask

  task automatic finish_run();
    if (far.latency_checks == 0) fail("no flit was checked at its fixed latency");
    #(20.0);
    if (failures == 0) $display("BENCH PASS");
    $finish;
  endtask

  task automatic report_latency();
    $display("answer offset %0.3f to %0.3f ns, %0d flits checked at it", far.d_low_seen, far.d_high_seen,
             far.latency_checks);
  endtask

  // TESTS
  task automatic test_workload();
    real tx_rate, rx_rate;
    pl_mode = 1;
    host_mode = 0;
    pl_limit = 1 << 40;
    far.words_available = 1 << 40;
    far.check_short = 1;
    while (far.peer_new < 1100 || far.peer_accepted < 1100) #(100.0);
    tx_rate = (far.peer_last_new - far.peer_first_new) / core_period / (far.peer_new - 1);
    rx_rate = (far.peer_last_accept - far.peer_first_accept) / core_period / (far.peer_accepted - 1);
    $display("FIGURE tx_cycles_per_flit %0.2f", tx_rate);
    $display("FIGURE rx_cycles_per_flit %0.2f", rx_rate);
    if (tx_rate > 4.05 || rx_rate > 4.05) fail("sustained traffic below one flit in four cycles");
    drain("workload");
    expect_counters();
    expect_quiet_status();
    report_latency();
  endtask

  task automatic traffic(int pl, int host);
    pl_mode = pl;
    host_mode = host;
    pl_limit = 1 << 40;
    far.words_available = 1 << 40;
  endtask

  task automatic inject(int kind, int count, realtime spacing);
    repeat (count) begin
      far.inject_q.push_back(kind);
      #(spacing + 4.0 * ($urandom % 8));
    end
  endtask

  task automatic lose_peer_flits(int count, realtime spacing);
    repeat (count) begin
      far.lose_rx = 1;
      #(spacing + 4.0 * ($urandom % 8));
    end
  endtask

  // One correctable error at each byte position in turn
  task automatic sweep_bytes(realtime spacing);
    for (int b = 0; b < 256; b++) begin
      far.inject_byte_q.push_back(b);
      far.inject_q.push_back(far.INJ_BYTE);
      #(spacing);
    end
    wait (far.inject_q.size() == 0);
  endtask

  // CLOCK COMPENSATION AT THE EXACT LATENCY
  // Runs beside the errors test, which keeps the link up for more than 4096 slots. The second empty slot comes too
  // soon after the first, so the DUT must answer it with a flit.
  bit compensation_done = 0;

  task automatic compensation_check();
    while (!far.shadow_on || far.peer_slot - far.sh.last_empty < 4100) #(40.0);
    far.force_empty = 1;
    #(100.0);
    far.force_empty = 1;
    #(400.0);
    if (far.empties_seen < 1) fail("no compensation slot from the DUT");
    compensation_done = 1;
  endtask

  task automatic test_errors();
    int corrected_before, uncorrectable_before, naks_before;
    fork
      compensation_check();
    join_none
    traffic(2, 0);
    #(200.0);
    far.inject_target = far.ON_ANY;
    inject(far.INJ_CORRECTABLE, 12, 80.0);
    inject(far.INJ_FIELD, 6, 80.0);
    inject(far.INJ_UNCORRECTABLE, 6, 120.0);
    inject(far.INJ_CRC, 6, 120.0);
    inject(far.INJ_LOSE, 4, 120.0);
    far.inject_target = far.ON_NOP;
    pl_mode = 0;
    #(100.0);
    inject(far.INJ_CORRECTABLE, 3, 60.0);
    inject(far.INJ_UNCORRECTABLE, 3, 120.0);
    pl_mode = 2;
    far.inject_target = far.ON_ANY;
    drain("errors with correction on");
    expect_counters();
    if (far.expected("CORRECTED") < 15 || far.expected("UNCORRECTABLE") < 6 || far.expected("CRC_ERROR") < 6)
      fail("errors run injected too few errors");

    // every byte position corrected
    corrected_before = far.expected("CORRECTED");
    traffic(2, 0);
    sweep_bytes(4.0 + 4.0 * ($urandom % 2));
    drain("byte sweep with correction on");
    expect_counters();
    if (far.expected("CORRECTED") - corrected_before != 256) fail("byte sweep with correction on not all corrected");

    set_config(0, 128);
    traffic(2, 0);
    inject(far.INJ_CORRECTABLE, 6, 120.0);

    // every byte position uncorrectable and NAKed
    uncorrectable_before = far.expected("UNCORRECTABLE");
    naks_before = far.expected("NAK_SENT");
    sweep_bytes(48.0);
    drain("errors with correction off");
    expect_counters();
    if (far.expected("UNCORRECTABLE") - uncorrectable_before < 256 || far.expected("NAK_SENT") - naks_before < 128)
      fail("byte sweep with correction off not all uncorrectable and NAKed");
    set_config(1, 128);
    far.peer_queue_may_fill = 1;
    traffic(2, 1);
    inject(far.INJ_CORRECTABLE, 4, 80.0);
    wait (compensation_done);
    drain("errors with correction on again");
    expect_counters();
    expect_quiet_status();
  endtask

  task automatic test_replay();
    int window_slots;
    traffic(1, 0);
    #(300.0);
    // single losses, one go-back-N each
    lose_peer_flits(4, 200.0);
    // a second loss inside the replay restarts it with a new generation
    repeat (3) begin
      far.lose_rx = 1;
      wait (far.sh.replaying);
      #(8.0 + 4.0 * ($urandom % 3));
      far.lose_rx = 1;
      #(300.0);
    end
    // lost NAK, then lost and corrupted ACKs
    repeat (3) begin
      far.lose_rx = 1;
      #(4.0);
      far.inject_target = far.ON_ANY;
      far.inject_q.push_back(far.INJ_UNCORRECTABLE);
      far.inject_q.push_back(far.INJ_CRC);
      #(300.0);
    end
    far.inject_target = far.ON_NOP;
    pl_mode = 0;
    inject(far.INJ_FIELD, 4, 40.0);
    inject(far.INJ_UNCORRECTABLE, 2, 200.0);
    pl_mode = 1;
    far.inject_target = far.ON_ANY;
    inject(far.INJ_FIELD, 6, 40.0);
    drain("replay");
    expect_counters();

    // ACKs held back until 64 flits are unacknowledged
    traffic(1, 0);
    #(200.0);
    window_slots = far.window_full_slots;
    far.hold_ack = 1;
    #(400.0);
    far.hold_ack = 0;
    drain("window");
    expect_counters();
    if (far.window_full_slots - window_slots < 8) fail("unacknowledged flits never reached the window of 64");

    // replay timer: replayed flits are lost again and only the timer recovers
    set_config(1, 20 + $urandom % 20);
    traffic(1, 0);
    #(200.0);
    repeat (2) begin
      far.lose_rx = 24;
      wait (far.lose_rx == 0);
      #(800.0);
    end
    if (far.timer_replays_seen == 0) fail("replay timer never fired");
    // timer off: recovery only by NAK
    set_config(1, 0);
    lose_peer_flits(3, 200.0);
    drain("replay timer");
    expect_counters();
    expect_quiet_status();
    set_config(1, 128);
  endtask

  // The far die resends its oldest flit in every other slot, so the full queue meets a flit in sequence every
  // eight cycles. The reset falls on each of those cycles in turn, and one of them lands where the queue still
  // reads full.
  task automatic host_reset_on_full_queue(int phase, realtime origin);
    int drops;
    realtime limit;
    host_mode = 3;
    drops = far.expected("QUEUE_DROP");
    limit = $realtime + 3000.0;
    while (far.expected("QUEUE_DROP") < drops + 2 && $realtime < limit) #(20.0);
    if ($realtime >= limit) fail("delivery queue did not fill with the host stalled");
    far.resend_oldest = 1;
    #(100.0);
    do @(posedge core_clk);
    while (int'(($realtime - origin) / core_period) % 8 != phase);
    #(0.3 * core_period);
    if (far.verbose) $display("[%0.3f] host_rst_n falls on a full queue", $realtime);
    host_rst_n = 0;
    host_fall_time = $realtime;
    far.flush_from = $realtime + 2.2 * core_period;
    far.flush_until = 1.0e9;
    host_gap_allowed = 1;
    host_gap_target = (far.end_of_seq[far.mod1024(far.tx_a - 1)] + 63) / 64;
    #(8.0 + 0.001 * ($urandom % 4000));
    host_rst_n = 1;
    far.flush_until = $realtime + 40.0 * core_period;
    far.resend_oldest = 0;
    host_mode = 0;
    #(400.0);
  endtask

  task automatic test_backpressure();
    realtime origin;
    far.peer_queue_may_fill = 1;
    traffic(2, 2);
    while (far.expected("QUEUE_DROP") < 20 && $realtime < 25000.0) #(200.0);
    if (far.expected("QUEUE_DROP") < 20) fail("delivery queue filled too seldom");
    host_mode = 0;
    drain("back-pressure");
    expect_counters();
    expect_quiet_status();

    // host resets while the queue is full
    traffic(1, 0);
    @(posedge core_clk);
    origin = $realtime;
    for (int k = 0; k < 8; k++) host_reset_on_full_queue(k, origin);
    drain("host resets on a full queue");
    expect_counters();
    expect_quiet_status();
  endtask

  // The run ends once the side with the faster clock has had two compensation slots.
  task automatic test_ppm(realtime run_ns);
    realtime limit;
    traffic(1, 0);
    limit = $realtime + run_ns;
    while ($realtime < limit && (ppm_offset < 0 ? far.empties_seen : far.own_compensation) < 2) #(100.0);
    drain("forwarded clock offset");
    expect_counters();
    expect_quiet_status();
    $display("compensation slots: %0d from the DUT, %0d from the far die, far elastic buffer peak %0d flits",
             far.empties_seen, far.own_compensation, far.eb_peak);
    if (ppm_offset < 0 && far.empties_seen < 2) fail("DUT sent too few compensation slots for a slow far clock");
    if (ppm_offset > 0 && far.own_compensation < 2) fail("far die sent too few compensation slots for its fast clock");
  endtask

  task automatic test_apb();
    bit [31:0] data, previous;
    bit err;
    bit [11:0] unmapped[] = '{12'h010, 12'h014, 12'h018, 12'h01C, 12'h040, 12'h100, 12'h7FC, 12'hFFC};

    // map and reset values
    expect_reg(A_ID, ID_VALUE, "ID");
    expect_reg(A_ID | 12'h003, ID_VALUE, "ID at byte address 3");
    expect_reg(A_CTRL, 32'h1, "CTRL");
    expect_reg(A_TIMEOUT, 32'h80, "REPLAY_TIMEOUT");
    write_reg(A_ID, 32'h0);
    expect_reg(A_ID, ID_VALUE, "ID after a write");
    write_reg(A_CTRL, 32'hFFFF_FFFE);
    expect_reg(A_CTRL, 32'h0, "CTRL after writing bit 0 low");
    write_reg(A_CTRL, 32'hFFFF_FFFF);
    expect_reg(A_CTRL, 32'h1, "CTRL after writing ones");
    write_reg(A_TIMEOUT, 32'hFFFF_FFFF);
    expect_reg(A_TIMEOUT, 32'hFFF, "REPLAY_TIMEOUT after writing ones");
    write_reg(A_TIMEOUT, 32'h0000_0A5C);
    expect_reg(A_TIMEOUT, 32'hA5C, "REPLAY_TIMEOUT");
    foreach (unmapped[i]) begin
      expect_error(0, unmapped[i], "unmapped read");
      expect_error(1, unmapped[i], "unmapped write");
    end
    for (bit [11:0] a = A_STATUS; a <= A_LINK_RESET; a += 4) begin
      if (!core_register(a)) continue;
      read_reg(a, previous);
      write_reg(a, 32'hFFFF_FFFF);
      read_reg(a, data);
      if (a != A_STATUS && data != previous) fail($sformatf("write changed counter 0x%03x", a));
    end
    expect_counters();
    set_config(1, 128);

    // snapshot reads while counters move
    traffic(1, 0);
    previous = 0;
    fork
      inject(far.INJ_CORRECTABLE, 20, 40.0);
      repeat (20) begin
        read_reg(A_CORRECTED, data);
        if (data > far.expected("CORRECTED") || data < previous)
          fail($sformatf("CORRECTED snapshot %0d outside %0d to %0d", data, previous, far.expected("CORRECTED")));
        previous = data;
      end
    join
    drain("snapshots");
    expect_counters();

    // two writes close together leave the second
    write_reg(A_TIMEOUT, 32'd30);
    write_reg(A_TIMEOUT, 32'd200);
    expect_reg(A_TIMEOUT, 32'd200, "REPLAY_TIMEOUT after two writes");

    // core reset: PSLVERR for the core registers, configuration kept and sent again
    core_reset_start();
    #(2.0 * apb_period);
    for (bit [11:0] a = A_STATUS; a <= A_LINK_RESET; a += 4) begin
      if (!core_register(a)) continue;
      expect_error(0, a, "core register read during a core reset");
      expect_error(1, a, "core register write during a core reset");
    end
    write_reg(A_CTRL, 32'h0);
    write_reg(A_TIMEOUT, 32'd40);
    cfg_correct = 0;
    cfg_timeout = 40;
    expect_config();
    core_reset_end();
    wait_up("after a core reset with a configuration write");
    far.peer_correct_enable = 0;
    far.peer_timeout = 40;
    expect_config();
    traffic(2, 0);
    inject(far.INJ_CORRECTABLE, 4, 100.0);
    drain("correction off after core reset");
    expect_counters();

    // a read waiting for the core is cancelled by a core reset
    fork
      begin
        apb_access(0, A_STATUS, 0, data, err);
        if (!err || data != 0) fail("STATUS read cut by a core reset did not end with PSLVERR and 0");
      end
      begin
        wait (apb_penable);
        #(0.5 * apb_period);
        core_reset_start();
        #(30.0);
        core_reset_end();
      end
    join
    wait_up("after a core reset during a read");
    expect_config();

    // APB reset: defaults back, and the core uses them
    fork
      begin
        apb_access(0, A_STATUS, 0, data, err);
        if (!apb_abandoned && apb_waits == 0) fail("STATUS read completed without waiting for the core");
      end
      begin
        wait (apb_penable);
        #(0.5 * apb_period);
        apb_reset(40.0 + $urandom % 10);
      end
    join
    expect_config();
    traffic(2, 0);
    inject(far.INJ_CORRECTABLE, 4, 100.0);
    drain("defaults after an APB reset");
    expect_counters();
    expect_quiet_status();

    // test mode: the reset pins act directly, also on the APB domain's core-in-reset flag
    test_mode = 1;
    expect_quiet_status();
    @(posedge core_clk);
    #(0.3 * core_period);
    core_reset_start();
    expect_error(0, A_STATUS, "core register read during a core reset in test mode");
    fork
      read_reg(A_STATUS, data);
      begin
        wait (apb_psel);
        @(posedge core_clk);
        #(0.3 * core_period);
        core_reset_end();
      end
    join
    #(3.0 * apb_period);
    test_mode = 0;
    wait_up("after a core reset in test mode");
    drain("test mode");
    expect_counters();

    // APB resets with the replay timer past its default, after an even and an odd number of copies
    apb_reset(APB_RESET_MIN);
    #(12.0 * apb_period);
    apb_reset_past_timer(1);
    apb_reset_past_timer(2);
    drain("APB resets in a loss burst");
    expect_counters();
    expect_quiet_status();
  endtask

  // APB RESET IN A LOSS BURST
  // Beat 0 of each DUT slot is read at the core_clk edge after the far die captures it, three beats before the far
  // die judges the whole flit, so a payload that is not the next new one shows as a replay first here.
  bit replay_watch = 0;

  always @(posedge core_clk) begin
    flit_t head;
    if (replay_watch && !apb_rst_n && far.shadow_on && far.mon_phase == 1 && far.mon_valid) begin
      head = far.mon_flit;
      if (flit_type(head) == 2'd1 && flit_seq(head) != far.sh.n)
        fail($sformatf("replay from flit %0d started while apb_rst_n was low", flit_seq(head)));
    end
  end

  // The copy is requested by a toggle, so a reset that cleared it would request one itself after an odd number of
  // copies. Each write of REPLAY_TIMEOUT and the end of each APB reset send one, so one write and two writes give
  // both counts. The far die's flits are then lost for 600 slots, so the core's timer runs past 128 with flits
  // unacknowledged, and apb_rst_n falls there for 400 ns. The burst ends inside the reset, so no replay is due before
  // the copy of the defaults arrives, and a second burst shows that they did.
  task automatic apb_reset_past_timer(int writes);
    int replays;
    repeat (writes) begin
      write_reg(A_TIMEOUT, 32'd4000);
      #(12.0 * apb_period);
    end
    cfg_timeout = 4000;
    far.peer_timeout = 4000;
    traffic(1, 0);
    #(200.0);

    $display("[%0.3f] APB reset in a loss burst after %0d writes of REPLAY_TIMEOUT", $realtime, writes);
    far.lose_tx = 600;
    #(2100.0 + 0.001 * ($urandom % 10000));
    if (far.sh.timer <= 128) fail($sformatf("replay timer at %0d when the APB reset fell", far.sh.timer));
    $display("[%0.3f] apb_rst_n falls with the replay timer at %0d slots", $realtime, far.sh.timer);
    replay_watch = 1;
    apb_reset(400.0);
    replay_watch = 0;
    if (far.lose_tx != 0) fail("loss burst still running when the APB reset ended");
    expect_config();

    #(200.0);
    replays = far.timer_replays_seen;
    far.lose_tx = 300;
    wait (far.lose_tx == 0);
    #(200.0);
    if (far.timer_replays_seen == replays) fail("no timer replay with the default REPLAY_TIMEOUT after an APB reset");
  endtask

  // One reset event in mid-traffic, then the link, ports and configuration are checked.
  task automatic reset_case(int which);
    bit [31:0] data;
    bit err;
    realtime length;
    traffic(2, 1);
    far.peer_queue_may_fill = 1;
    #(100.0 + 4.0 * ($urandom % 50) + 0.001 * ($urandom % 1000));
    length = 8.0 + 0.001 * ($urandom % 4000);
    if (minimum_lengths) length = CORE_RESET_MIN;
    case (which)
      0: begin
        $display("[%0.3f] core reset of %0.3f ns", $realtime, length);
        core_reset(length);
        // core register read in the first APB cycle after the pin rises
        apb_access(0, A_STATUS, 0, data, err);
        if (err ? data != 0 || apb_waits != 0 : data[1:0] == 2'd2)
          fail($sformatf("STATUS read right after a core reset: PSLVERR %0d, data 0x%08x", err, data));
        read_reg(A_CTRL, data);
      end
      1: begin
        $display("[%0.3f] host reset of %0.3f ns", $realtime, length);
        host_reset(length);
      end
      2: begin
        $display("[%0.3f] APB reset", $realtime);
        length = 40.0 + 0.001 * ($urandom % 4000);
        apb_reset(minimum_lengths ? APB_RESET_MIN : length);
        read_reg(A_ID, data);
        expect_config();
        set_config(1, 128);
      end
      3: begin
        $display("[%0.3f] all resets together", $realtime);
        core_reset_start();
        host_rst_n = 0;
        host_fall_time = $realtime;
        apb_rst_n = 0;
        apb_fall_time = $realtime;
        if (minimum_lengths) begin
          #(CORE_RESET_MIN);
          host_rst_n = 1;
          core_reset_end();
          #(APB_RESET_MIN - CORE_RESET_MIN);
          apb_rst_n = 1;
          read_reg(A_ID, data);
        end else begin
          #(40.0 + 0.001 * ($urandom % 4000));
          fork
            apb_rst_n = 1;
            host_rst_n = 1;
            core_reset_end();
          join
        end
        cfg_correct = 1;
        cfg_timeout = 128;
        far.peer_correct_enable = 1;
        far.peer_timeout = 128;
        expect_config();
      end
      4: begin
        $display("[%0.3f] long core reset", $realtime);
        core_reset_start();
        #(1500.0);
        core_reset_end();
      end
      5: begin
        $display("[%0.3f] far reset cutting the modules on different beats", $realtime);
        far.cut_beat0 = $urandom % 4;
        far.cut_beat1 = 4;
        if ($urandom % 2) begin
          far.cut_beat1 = far.cut_beat0;
          far.cut_beat0 = 4;
        end
        far.cut_request = 1;
        far.hold_reset = 1;
        host_gap_allowed = 1;
        host_gap_target = (far.tx_pos + 63) / 64;
        #(20.0 + 4.0 * ($urandom % 8));
        far.hold_reset = 0;
      end
      6: begin
        $display("[%0.3f] core reset while the host holds a partial word", $realtime);
        host_mode = 3;
        #(100.0);
        core_reset(length);
        #(200.0);
        host_mode = 0;
      end
      7: begin
        // a core reset landing on each part of a configuration copy
        for (int k = 0; k < 8; k++) begin
          fork
            write_reg(A_TIMEOUT, 32'd100 + k);
            begin
              wait (apb_penable);
              #(k * 0.5 * apb_period + 0.001 * ($urandom % 1000));
              core_reset(length);
            end
          join
          cfg_timeout = 100 + k;
          far.peer_timeout = cfg_timeout;
          expect_config();
          wait_up("after a core reset during a configuration copy");
        end
      end
      8: begin
        $display("[%0.3f] core reset ending on a flit boundary, correction off", $realtime);
        set_config(0, 128);
        core_reset_to_flit_start(9.0, 16);
        wait (far.state != far.S_UP);
        far.inject_q.delete();
        wait_up("after a core reset ending on a flit boundary");
        // Each flit that arrived after the reset carried one correctable error. They are framed from their beat 0,
        // and the first of them are decoded before the copy of CTRL arrives.
        read_reg(A_CORRECTED, data);
        if (data <= far.expected("CORRECTED"))
          fail("no flit after a core reset on a flit boundary was corrected");
        read_reg(A_CRC_ERROR, data);
        if (data != far.expected("CRC_ERROR"))
          fail($sformatf("%0d CRC errors after a core reset on a flit boundary", data));
        set_config(1, 128);
      end
      default: ;
    endcase
    if (which != 1 && which != 2) wait_up("after the reset");
    else #(300.0);
    if (far.verbose) begin
      read_reg(A_UNCORRECTABLE, data);
      $display("[%0.3f] UNCORRECTABLE %0d, CRC_ERROR expected %0d", $realtime, data, far.expected("CRC_ERROR"));
    end
    apb_access(0, A_STATUS, 0, data, err);
    if (err && data != 0) fail("STATUS read with PSLVERR returned data");
    host_mode = 1;
  endtask

  // A core reset and a host reset, each falling 300 ps after an edge of its clock while its port handshakes are high
  task automatic reset_on_busy_ports();
    traffic(1, 0);
    #(200.0);
    do begin
      @(posedge core_clk);
      #(0.3 * core_period);
    end while (pl_ready !== 1'b1 || tx_valid0 !== 1'b1 || tx_valid1 !== 1'b1);
    $display("[%0.3f] core reset with pl_ready and both tx valids high", $realtime);
    core_reset(CORE_RESET_MIN);
    wait_up("after a core reset on busy ports");

    do begin
      @(posedge host_clk);
      #(0.3 * host_period);
    end while (host_valid !== 1'b1);
    $display("[%0.3f] host reset with host_valid high", $realtime);
    host_reset(HOST_RESET_MIN);
    #(300.0);
  endtask

  task automatic test_resets();
    int order[9] = '{0, 1, 2, 3, 4, 5, 6, 7, 8};
    order.shuffle();
    foreach (order[i]) reset_case(order[i]);
    reset_on_busy_ports();
    host_mode = 0;
    drain("resets");
    expect_counters();
    expect_quiet_status();
  endtask

  // RESETS ACROSS CLOCK CROSSINGS
  // Waits for beat 0 of a DUT TX slot at the far die, which fixes the phase of the DUT's slot counter.
  task automatic to_dut_slot(int cycles);
    do @(negedge core_clk);
    while (far.mon_phase != 1);
    @(posedge core_clk);
    repeat (cycles) @(posedge core_clk);
    #(0.3 * core_period);
  endtask

  // An APB reset in each half cycle of a configuration copy that turns correction off
  task automatic apb_reset_on_config_copy();
    bit [31:0] data;
    bit err;
    for (int k = 0; k < 8; k++) begin
      fork
        apb_access(1, A_CTRL, 32'h0, data, err);
        begin
          wait (apb_penable);
          #(k * 0.5 * apb_period + 0.001 * ($urandom % 1000));
          apb_reset(APB_RESET_MIN);
        end
      join
      expect_config();
      #(12.0 * apb_period);
      inject(far.INJ_CORRECTABLE, 2, 40.0);
    end
  endtask

  // A core or APB reset in each half cycle of a counter read that waits for the core
  task automatic reset_on_snapshot(bit apb_side);
    bit [31:0] data;
    bit err;
    for (int k = 0; k < 10; k++) begin
      fork
        begin
          apb_access(0, A_LINK_RESET, 0, data, err);
          if (err && data != 0) fail("counter read cut by a reset returned data with PSLVERR");
          if (!apb_abandoned && apb_waits > 12) fail("counter read cut by a reset waited too long");
        end
        begin
          wait (apb_penable);
          #(k * 0.5 * apb_period + 0.001 * ($urandom % 1000));
          if (apb_side) apb_reset(APB_RESET_MIN);
          else core_reset(CORE_RESET_MIN);
        end
      join
      if (!apb_side) wait_up("after a core reset during a counter read");
      expect_reg(A_LINK_RESET, far.peer_link_entries, "LINK_RESET after a reset during a counter read");
      expect_config();
    end
  endtask

  // A host or core reset in each core cycle of a slot, while flits cross the delivery queue
  task automatic reset_on_queue(bit core_side);
    for (int k = 0; k < 8; k++) begin
      to_dut_slot(k);
      if (core_side) begin
        core_reset(CORE_RESET_MIN);
        wait_up("after a core reset while flits cross the delivery queue");
      end else begin
        host_reset(HOST_RESET_MIN);
        #(200.0);
      end
    end
  endtask

  // A core reset in each cycle of a flit arriving at the elastic buffers
  task automatic core_reset_on_receive();
    for (int k = 0; k < 8; k++) begin
      do @(posedge far_clk0);
      while (far.own_phase != 1);
      #(k * rx_period + 0.2 + 0.001 * ($urandom % 500));
      core_reset(CORE_RESET_MIN);
      wait_up("after a core reset while a flit arrives");
    end
  endtask

  // A core reset while one or both forwarded clocks are stopped. With rx_clk1 alone stopped the far die keeps
  // sending, and with both stopped its own clock stops with them.
  task automatic core_reset_clock_stopped(bit both);
    bit [31:0] data;
    bit err;
    #(100.0 + 4.0 * ($urandom % 20));
    $display("[%0.3f] core reset with %s stopped", $realtime, both ? "both receive clocks" : "rx_clk1");
    rx_stopped1 = 1;
    if (both) rx_stopped0 = 1;
    far.lanes_down = 1;
    far.receive_off = both;
    #(20.0 + 0.001 * ($urandom % 4000));
    core_reset(CORE_RESET_MIN);
    apb_access(0, A_STATUS, 0, data, err);
    if (!err && data[1:0] == 2'd2) fail("link up right after a core reset with a receive clock stopped");
    #(300.0 + 4.0 * ($urandom % 20));
    rx_stopped0 = 0;
    rx_stopped1 = 0;
    far.receive_off = 0;
    #(3.0 * rx_period);
    far.lanes_down = 0;
    // A module whose clock restarts in mid-flit, or a pair that a discard left one flit apart, decodes every flit
    // as garbage until the next empty slots realign it, so those flits may count as errors. So may the one flit
    // sent while the lanes were down (three beats), which module 0 can take whole.
    far.misframe_possible = 1;
    far.stray_flits++;
    wait_up("after a core reset with a receive clock stopped");
  endtask

  // RESTARTS AT THE ANSWER GAP
  // A restart beat counts the far die's launch edges on the module from the first beat of its answer gap, so beats 0
  // to 15 are empty and beat 16 is beat 0 of the first answer. The stopped clock's first rising edge after the
  // restart launches that beat.
  localparam int RESTART_FIRST = 8;
  localparam int RESTART_LAST = 31;

  typedef struct {
    int rx_module;
    int beat;
  } restart_t;

  restart_t idle_restarts[$];
  restart_t traffic_restarts[$];

  // Both sweeps cover every beat on each module, in an order drawn from the seed.
  task automatic plan_restarts();
    restart_t restart;
    for (int rx_module = 0; rx_module < 2; rx_module++)
      for (int beat = RESTART_FIRST; beat <= RESTART_LAST; beat++) begin
        restart.rx_module = rx_module;
        restart.beat = beat;
        idle_restarts.push_back(restart);
        traffic_restarts.push_back(restart);
      end
    idle_restarts.shuffle();
    traffic_restarts.shuffle();
  endtask

  task automatic set_stopped(int rx_module, bit stopped);
    if (rx_module == 0) rx_stopped0 = stopped;
    else rx_stopped1 = stopped;
  endtask

  // Stops a forwarded clock low between two flits. The far die keeps launching and marks its flits from the next
  // slot on as lost, and the clock runs until the last beat of the flit before them is written.
  task automatic stop_between_flits(int rx_module);
    realtime slot_start;
    do begin
      @(posedge far_clk0);
      #(0.01);
    end while (far.own_phase != 0);
    far.lanes_down = 1;
    slot_start = $realtime - 0.01 + rx_period;
    #(slot_start + (rx_module == 1 ? rx_skew : 0.0) + 1.75 * rx_period - $realtime);
    set_stopped(rx_module, 1);
  endtask

  // The entry slot of the far die's answer state is found from its state after each edge of far_clk0.
  task automatic restart_in_answer_gap(restart_t restart);
    realtime limit, entry;
    int entries;
    limit = $realtime + 2000.0;
    do begin
      @(posedge far_clk0);
      entry = $realtime;
      #(0.01);
    end while (!(far.state == far.S_ANSWER && far.state_slots == 0 && far.own_phase == 1) && $realtime < limit);
    if ($realtime >= limit) begin
      fail("the far die did not enter its answer state");
      return;
    end
    entries = far.link_resets;
    #(entry + (restart.rx_module == 1 ? rx_skew : 0.0) + (restart.beat - 0.25) * rx_period - $realtime);
    if (far.state != far.S_ANSWER || far.link_resets != entries)
      fail("the far die left its answer state before the restart");

    // The receive domain leaves reset on the second rising edge, so the first beat that it counts is the one
    // launched there. Only if that beat holds a flit can the module be misframed until the next gap.
    far.lanes_down = 0;
    far.misframe_possible = restart.beat + 1 >= 4 * far.ANSWER_GAP;
    set_stopped(restart.rx_module, 0);
  endtask

  // Payload of the far die reaches the host after the link comes up, and the host port checks its order.
  task automatic expect_far_payload();
    longint target;
    realtime limit;
    target = far.tx_pos / 64 + 16;
    limit = $realtime + 1500.0;
    while (host_last < target && $realtime < limit) #(8.0);
    if (host_last < target)
      fail($sformatf("far die payload stalled after the link came up: host word %0d taken, word %0d never arrived",
                     host_last, target));
  endtask

  task automatic check_restart();
    wait_up("after a stopped forwarded clock restarted");
    fork
      expect_far_payload();
      expect_fec_counters();
    join
  endtask

  // The first restart of a forwarded clock that has been idle since power-up, while the far die requests
  task automatic power_up_clock_idle();
    restart_t restart;
    restart = idle_restarts.pop_front();
    current_trial = $sformatf("rx_clk%0d idle from power-up, restart at beat %0d", restart.rx_module, restart.beat);
    $display("[%0.3f] %s", $realtime, current_trial);
    set_stopped(restart.rx_module, 1);
    far.lanes_down = 1;
    power_up(1);
    traffic(1, 0);
    restart_in_answer_gap(restart);
    check_restart();
    current_trial = "";
  endtask

  // Each later trial repeats the power-up resets of every pin with the clock already stopped, which leaves its
  // receive domain as a power-up with that clock idle does, except for the values of registers without a reset.
  // The far die is reset too and released first, so it requests while the DUT leaves reset.
  task automatic idle_clock_restart(restart_t restart);
    current_trial = $sformatf("rx_clk%0d idle from power-up resets, restart at beat %0d", restart.rx_module,
                              restart.beat);
    $display("[%0.3f] %s", $realtime, current_trial);
    stop_between_flits(restart.rx_module);
    far.hold_reset = 1;
    fork
      power_up_resets();
      begin
        #(20.0);
        far.hold_reset = 0;
      end
    join
    cfg_correct = 1;
    cfg_timeout = 128;
    far.peer_correct_enable = 1;
    far.peer_timeout = 128;
    restart_in_answer_gap(restart);
    check_restart();
    current_trial = "";
  endtask

  // A core reset of tens of ns in traffic, inside the stop
  task automatic traffic_clock_restart(restart_t restart);
    current_trial = $sformatf("rx_clk%0d stopped in traffic, restart at beat %0d", restart.rx_module, restart.beat);
    $display("[%0.3f] %s", $realtime, current_trial);
    stop_between_flits(restart.rx_module);
    #(4.0 + 0.001 * ($urandom % 8000));
    core_reset(20.0 + 0.001 * ($urandom % 20000));
    restart_in_answer_gap(restart);
    check_restart();
    current_trial = "";
  endtask

  // RESTARTS IN THE FAR END'S REQUESTS
  // The far end leaves only slots 1 to 4 of every 64 of its request state empty, so a receive domain that leaves
  // reset among its requests is not framed until the next of those gaps and can pair with its partner two flits
  // apart. All requests are alike, so such a pair passes FEC and CRC, and the DUT must wait in request until the
  // far end's next request gap, or an answer gap if the far end has entered answer by then, pairs the modules again.
  localparam int FAR_RESETS = 8;
  localparam int FAR_LATE_POWER_UPS = 12;

  // The stopped clock restarts a set time after the far die's first request following its reset.
  task automatic restart_in_far_requests(int rx_module, realtime delay);
    realtime release_time, limit;
    longint restart_slot, request_entry;
    string gap_state;
    release_time = $realtime;
    limit = $realtime + 100.0;
    do begin
      @(posedge far_clk0);
      #(0.01);
    end while (!(far.state == far.S_REQUEST && far.request_time[far.own_ident] >= release_time) && $realtime < limit);
    if ($realtime >= limit) begin
      fail("the far die sent no request after its reset");
      return;
    end
    #(delay);
    if (far.state != far.S_REQUEST) fail("the far die left request before the restart");
    request_entry = far.slot_index - far.state_slots;

    // The restarted module counts beats from wherever the far die is in its flit, so every flit until its next
    // empty slot can decode as garbage. So can the flit on the lanes at the restart, launched while they were down.
    far.lanes_down = 0;
    far.misframe_possible = 1;
    far.stray_flits++;
    set_stopped(rx_module, 0);

    // first far-die gap after the restart
    restart_slot = far.slot_index;
    limit = $realtime + 4.0 * (far.GAP_PERIOD + 1) * rx_period;
    do begin
      @(posedge far_clk0);
      #(0.01);
    end while (far.last_empty_slot <= restart_slot && $realtime < limit);
    if (far.last_empty_slot <= restart_slot) begin
      fail("the far die sent no empty slot in the 65 slots after the restart");
      return;
    end
    gap_state = far.state == far.S_ANSWER ? "where it entered answer" : "still in request";
    $display("[%0.3f] first far-die empty slot after the restart: slot %0d of its request state, %s", $realtime,
             far.last_empty_slot - request_entry, gap_state);
  endtask

  // A core reset with a forwarded clock stopped in traffic, then a far reset while the DUT listens in request
  task automatic far_reset_clock_restart(int trial, int rx_module);
    realtime core_delay, core_length, far_delay, far_length, restart_delay;
    core_delay = 100.0 + 0.001 * ($urandom % 400000);
    core_length = 8.0 + 0.001 * ($urandom % 32000);
    far_delay = 560.0 + 0.001 * ($urandom % 80000);
    far_length = 8.0 + 0.001 * ($urandom % 22000);
    restart_delay = 20.0 + 0.001 * ($urandom % 180000);
    current_trial = {$sformatf("far reset %0d: rx_clk%0d stopped, core reset of %0.3f ns after %0.3f ns, ", trial,
                               rx_module, core_length, core_delay),
                     $sformatf("far reset of %0.3f ns after %0.3f ns, restart %0.3f ns into its requests", far_length,
                               far_delay, restart_delay)};
    $display("[%0.3f] %s", $realtime, current_trial);
    stop_between_flits(rx_module);
    #(core_delay);
    core_reset(core_length);
    #(far_delay);
    far_reset(far_length);
    restart_in_far_requests(rx_module, restart_delay);
    check_restart();
    current_trial = "";
  endtask

  // The DUT powers up with a forwarded clock idle and listens in request, and the far die leaves its reset 0.3 to
  // 2 us later. Later trials repeat the power-up resets of every pin with the clock stopped and the far die held.
  task automatic far_late_power_up(int trial, int rx_module);
    realtime far_delay, restart_delay;
    far_delay = 300.0 + 0.001 * ($urandom % 1700000);
    restart_delay = 20.0 + 0.001 * ($urandom % 180000);
    current_trial = {$sformatf("power-up %0d: rx_clk%0d idle, far die released %0.3f ns later, ", trial, rx_module,
                               far_delay),
                     $sformatf("restart %0.3f ns into its requests", restart_delay)};
    $display("[%0.3f] %s", $realtime, current_trial);
    if (trial == 1) begin
      set_stopped(rx_module, 1);
      far.lanes_down = 1;
      power_up(1, 1);
      traffic(1, 0);
    end else begin
      stop_between_flits(rx_module);
      far.hold_reset = 1;
      power_up_resets();
      cfg_correct = 1;
      cfg_timeout = 128;
      far.peer_correct_enable = 1;
      far.peer_timeout = 128;
    end
    #(far_delay);
    far.hold_reset = 0;
    restart_in_far_requests(rx_module, restart_delay);
    check_restart();
    current_trial = "";
  endtask

  int first_idle_module = 0;

  task automatic test_requestrestart();
    int modules[FAR_RESETS];
    foreach (modules[i]) modules[i] = i % 2;
    modules.shuffle();
    traffic(1, 0);
    foreach (modules[i]) far_reset_clock_restart(i + 1, modules[i]);
    drain("far resets with a receive clock stopped");
    expect_counters();
    expect_quiet_status();
  endtask

  // The first power-up is the real one, made before the test starts.
  task automatic test_farlate();
    traffic(1, 0);
    for (int k = 2; k <= FAR_LATE_POWER_UPS; k++) far_late_power_up(k, (first_idle_module + k - 1) % 2);
    drain("power-ups with the far die released late");
    expect_counters();
    expect_quiet_status();
  endtask

  task automatic test_minresets();
    int order[6] = '{0, 1, 2, 3, 6, 7};
    order.shuffle();
    foreach (order[i]) reset_case(order[i]);

    traffic(1, 0);
    far.peer_queue_may_fill = 1;
    apb_reset_on_config_copy();
    reset_on_snapshot(0);
    reset_on_snapshot(1);
    reset_on_queue(0);
    reset_on_queue(1);
    core_reset_on_receive();
    host_mode = 0;
    drain("resets at their minimum lengths");
    expect_counters();
    expect_quiet_status();
  endtask

  task automatic test_stopclock();
    traffic(1, 0);
    far.peer_queue_may_fill = 1;
    core_reset_clock_stopped(1);
    core_reset_clock_stopped(0);
    drain("core resets with a receive clock stopped");
    expect_counters();
    expect_quiet_status();

    traffic(1, 0);
    foreach (idle_restarts[i]) idle_clock_restart(idle_restarts[i]);
    foreach (traffic_restarts[i]) traffic_clock_restart(traffic_restarts[i]);
    drain("restarts of a stopped forwarded clock");
    expect_counters();
    expect_quiet_status();

    // The sign-off bench allows twelve runs, so this one also restarts clocks among the far end's requests.
    test_requestrestart();
    test_farlate();
  endtask

  task automatic test_linkreset();
    traffic(1, 0);
    repeat (3) begin
      #(300.0 + 4.0 * ($urandom % 100));
      far_link_reset();
      wait_up("after a far link reset");
    end
    // a link reset during a replay
    far.lose_rx = 1;
    wait (far.sh.replaying);
    far_link_reset();
    wait_up("after a link reset during a replay");

    // requests lost, from either end
    #(200.0 + 4.0 * ($urandom % 50));
    $display("[%0.3f] far requests lost", $realtime);
    far.lose_requests = 20 + $urandom % 60;
    far_link_reset();
    wait_up("after lost far requests");
    #(200.0 + 4.0 * ($urandom % 50));
    $display("[%0.3f] DUT requests lost", $realtime);
    core_reset(CORE_RESET_MIN);
    far.lose_rx_any = 30 + $urandom % 60;
    wait_up("after lost DUT requests");

    // answers lost, from either end
    #(200.0 + 4.0 * ($urandom % 50));
    $display("[%0.3f] far answers lost", $realtime);
    far.lose_answers = 70 + $urandom % 60;
    core_reset(CORE_RESET_MIN);
    wait_up("after lost far answers");
    #(200.0 + 4.0 * ($urandom % 50));
    $display("[%0.3f] DUT answers lost", $realtime);
    far_link_reset();
    far.lose_rx_any = far.IGNORE_SLOTS + 20 + $urandom % 60;
    wait_up("after lost DUT answers");

    // resets longer than the loop, of either end and of both together
    #(200.0 + 4.0 * ($urandom % 50));
    $display("[%0.3f] long core reset", $realtime);
    core_reset(400.0 + 4.0 * ($urandom % 50));
    wait_up("after a core reset longer than the loop");
    #(200.0 + 4.0 * ($urandom % 50));
    $display("[%0.3f] long far reset", $realtime);
    far_reset(400.0 + 4.0 * ($urandom % 50));
    wait_up("after a far reset longer than the loop");
    #(200.0 + 4.0 * ($urandom % 50));
    $display("[%0.3f] both ends reset together", $realtime);
    fork
      far_reset(40.0);
      core_reset(40.0);
    join
    wait_up("after both ends reset together");
    #(200.0 + 4.0 * ($urandom % 50));
    $display("[%0.3f] both ends reset, far end released later", $realtime);
    fork
      far_reset(300.0 + 4.0 * ($urandom % 20));
      core_reset(200.0);
    join
    wait_up("after both ends reset, far end released later");

    // stale answers: the other identifier, then answers to the request before last
    #(200.0 + 4.0 * ($urandom % 50));
    $display("[%0.3f] stale answers", $realtime);
    far.stale_answers = 60 + $urandom % 60;
    core_reset(CORE_RESET_MIN);
    wait_up("after stale answers");
    #(200.0 + 4.0 * ($urandom % 50));
    $display("[%0.3f] two core resets while the far end answers", $realtime);
    core_reset(CORE_RESET_MIN);
    wait (far.state == far.S_ANSWER);
    #(80.0 + 4.0 * ($urandom % 10));
    core_reset(CORE_RESET_MIN);
    #(20.0 + 4.0 * ($urandom % 5));
    core_reset(CORE_RESET_MIN);
    wait_up("after two core resets while the far end answers");

    drain("link resets");
    expect_counters();
    expect_quiet_status();
  endtask

  // Core reset of the far die, which the DUT sees only as a gap and then requests.
  task automatic far_reset(realtime length);
    far.hold_reset = 1;
    host_gap_allowed = 1;
    host_gap_target = (far.tx_pos + 63) / 64;
    #(length);
    far.hold_reset = 0;
  endtask

  int ppm_offset = 0;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if ($value$plusargs("ppm=%d", ppm_offset)) begin
      rx_period = 1.0 / (1.0 + ppm_offset * 1.0e-6);
      far.exact_latency = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    minimum_lengths = test == "minresets";
    void'($urandom(seed));
    far.verbose = $test$plusargs("verbose");
    void'($value$plusargs("trace_from=%f", far.trace_from));
    void'($value$plusargs("period_ns=%f", core_period));
    far.own_period = rx_period;
    far.peer_period = core_period;
    rx_phase = 0.05 * ($urandom % 20);
    rx_skew = 0.01 * ($urandom % 60);
    // A module skew over a core cycle leaves module 0's flit alone at one slot start before its partner arrives.
    void'($value$plusargs("skew_ns=%f", rx_skew));
    host_phase = 0.01 * ($urandom % 100);
    apb_phase = 0.1 * ($urandom % 100);
    far.valid_delay = 0.1 + 0.01 * ($urandom % 31);
    $display("test %s seed %0d: core %0.3f ns, rx %0.6f ns phase %0.2f skew %0.2f, launch %0.2f ns", test, seed,
             core_period, rx_period, rx_phase, rx_skew, far.valid_delay);
    // The codec vectors do not depend on the test, so one run checks them.
    if (test == "workload") check_vectors();
    else build_tables();

    // A stopclock run powers up with one forwarded clock idle, as the first of its restarts from power-up.
    if (test == "stopclock") begin
      plan_restarts();
      power_up_clock_idle();
    end else if (test == "farlate") begin
      first_idle_module = $urandom % 2;
      far_late_power_up(1, first_idle_module);
    end else begin
      power_up(0);
      wait_up("after power-up");
    end
    expect_reg(A_ID, ID_VALUE, "ID");
    expect_config();

    case (test)
      "workload": test_workload();
      "errors": test_errors();
      "replay": test_replay();
      "backpressure": test_backpressure();
      "ppm": test_ppm(60000.0);
      "apb": test_apb();
      "resets": test_resets();
      "minresets": test_minresets();
      "stopclock": test_stopclock();
      "linkreset": test_linkreset();
      "requestrestart": test_requestrestart();
      "farlate": test_farlate();
      default: fail({"unknown test ", test});
    endcase
    finish_run();
  end

  initial begin
    #(1.0);
    if (test == "ppm" || test == "linkreset" || test == "requestrestart" || test == "farlate") watchdog_ns = 100000.0;
    if (test == "stopclock") watchdog_ns = 200000.0;
    #(watchdog_ns);
    fail("watchdog: run did not finish");
    $finish;
  end

endmodule
