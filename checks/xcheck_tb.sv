`timescale 1ns/1ps

module xcheck_probe #(
  parameter NAME = "",
  parameter WIDTH = 1
) (
  input logic             clock,
  input logic             reset_n,
  input logic [WIDTH-1:0] value
);

  int  low_edges = 0;
  bit  released = 1'b0;
  bit  armed = 1'b0;
  bit  in_reset;
  int  samples = 0;
  int  reset_samples = 0;
  int  failures = 0;

  // Sampled at the rising edge, so a sample shows the state after the edge before. A pin that falls
  // asserts the synchroniser at once and the port register clears at the first edge, which the second
  // sample shows. At power-up the pin is low with no falling edge, so the synchroniser's first edge
  // asserts it and the port clears one edge later. From then on the output must never be X or Z.
  always @(posedge clock) begin
    low_edges = reset_n ? 0 : low_edges + 1;
    in_reset = !reset_n && low_edges >= (released ? 2 : 3);
    if (in_reset) begin
      armed = 1'b1;
    end
    if (armed) begin
      samples++;
      if ($isunknown(value)) begin
        failures++;
        if (failures <= 5) begin
          $display("xcheck_tb: FAIL %0s is %b at %0.3f ns", NAME, value, $realtime);
        end
      end else if (in_reset) begin
        reset_samples++;
        if (value != '0) begin
          failures++;
          if (failures <= 5) begin
            $display("xcheck_tb: FAIL %0s is %b during its reset at %0.3f ns", NAME, value, $realtime);
          end
        end
      end
    end
    if (reset_n) begin
      released = 1'b1;
    end
  end

endmodule

module xcheck_tb;

  // CLOCKS
  // Core, receive and host at 1 GHz, APB at 100 MHz, each with its own phase
  logic core_clk = 1'b0;
  logic rx_clk0 = 1'b0;
  logic rx_clk1 = 1'b0;
  logic host_clk = 1'b0;
  logic apb_clk = 1'b0;

  initial begin
    #0.5;
    forever #0.5 core_clk = ~core_clk;
  end
  initial begin
    #0.3;
    forever #0.5 rx_clk0 = ~rx_clk0;
  end
  initial begin
    #0.8;
    forever #0.5 rx_clk1 = ~rx_clk1;
  end
  initial begin
    #0.65;
    forever #0.5 host_clk = ~host_clk;
  end
  initial begin
    #3.0;
    forever #5.0 apb_clk = ~apb_clk;
  end

  // PORTS
  // The reset pins are low from power-up, and the data inputs stay unknown throughout.
  logic         core_rst_n = 1'b0;
  logic         host_rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic [255:0] rx_data0 = 'x;
  logic [255:0] rx_data1 = 'x;
  logic         rx_valid0 = 1'b0;
  logic         rx_valid1 = 1'b0;
  logic [511:0] pl_data = 'x;
  logic         pl_valid = 1'b0;
  logic         host_ready = 1'b1;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = 'x;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [255:0] tx_data0;
  wire  [255:0] tx_data1;
  wire          tx_valid0;
  wire          tx_valid1;
  wire          pl_ready;
  wire  [511:0] host_data;
  wire  [63:0]  host_ecc;
  wire          host_valid;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [15:0]  scan_out;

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
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // PROBES
  xcheck_probe #(.NAME("tx_valid0")) probe_tx_valid0 (core_clk, core_rst_n, tx_valid0);
  xcheck_probe #(.NAME("tx_valid1")) probe_tx_valid1 (core_clk, core_rst_n, tx_valid1);
  xcheck_probe #(.NAME("pl_ready")) probe_pl_ready (core_clk, core_rst_n, pl_ready);
  xcheck_probe #(.NAME("host_valid")) probe_host_valid (host_clk, host_rst_n, host_valid);
  xcheck_probe #(.NAME("apb_pready")) probe_apb_pready (apb_clk, apb_rst_n, apb_pready);
  xcheck_probe #(.NAME("apb_pslverr")) probe_apb_pslverr (apb_clk, apb_rst_n, apb_pslverr);
  xcheck_probe #(.NAME("scan_out"), .WIDTH(16)) probe_scan_out (core_clk, core_rst_n, scan_out);

  // RESETS
  // Each reset lasts exactly its minimum length, once from power-up and once from a falling edge.
  localparam realtime CORE_RESET = 8.0;
  localparam realtime HOST_RESET = 8.0;
  localparam realtime APB_RESET = 40.0;
  // The second reset falls between clock edges: a pin that falls on an edge of its clock races that edge in a
  // zero-delay simulation, and the port register may load once more before the synchroniser asserts.
  localparam realtime IDLE = 400.25;

  task automatic pulse_resets(input realtime start);
    fork
      begin
        #(start + CORE_RESET - $realtime) core_rst_n = 1'b1;
      end
      begin
        #(start + HOST_RESET - $realtime) host_rst_n = 1'b1;
      end
      begin
        #(start + APB_RESET - $realtime) apb_rst_n = 1'b1;
      end
    join
  endtask

  int failures;
  int short_probes;

  task automatic report(input string name, input int samples, input int reset_samples, input int probe_failures);
    $display("xcheck_tb: %-11s samples %5d in reset %4d failures %0d", name, samples, reset_samples, probe_failures);
    failures += probe_failures;
    if (samples < 50 || reset_samples < 4) begin
      short_probes++;
    end
  endtask

  initial begin
    pulse_resets(0.0);
    #(IDLE - $realtime);

    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    pulse_resets($realtime);
    #(2 * IDLE - $realtime);

    failures = 0;
    short_probes = 0;
    report("tx_valid0", probe_tx_valid0.samples, probe_tx_valid0.reset_samples, probe_tx_valid0.failures);
    report("tx_valid1", probe_tx_valid1.samples, probe_tx_valid1.reset_samples, probe_tx_valid1.failures);
    report("pl_ready", probe_pl_ready.samples, probe_pl_ready.reset_samples, probe_pl_ready.failures);
    report("host_valid", probe_host_valid.samples, probe_host_valid.reset_samples, probe_host_valid.failures);
    report("apb_pready", probe_apb_pready.samples, probe_apb_pready.reset_samples, probe_apb_pready.failures);
    report("apb_pslverr", probe_apb_pslverr.samples, probe_apb_pslverr.reset_samples, probe_apb_pslverr.failures);
    report("scan_out", probe_scan_out.samples, probe_scan_out.reset_samples, probe_scan_out.failures);
    if (short_probes > 0) begin
      $display("xcheck_tb: FAIL %0d outputs were sampled too rarely", short_probes);
    end
    if (failures == 0 && short_probes == 0) begin
      $display("xcheck_tb: PASS every control output known from reset to %0.1f ns", $realtime);
    end else begin
      $display("xcheck_tb: FAIL %0d samples unknown or high during reset", failures);
    end
    $finish;
  end

endmodule
