`timescale 1ns/1ps

module scan_shift_tb;

  logic         test_clock = 1'b0;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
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

  logic [15:0]  stimulus [0:65535];
  int           cycles;
  int           trace;
  string        stimulus_file;
  string        trace_file;

  frt dut (
    .rx_clk0     (test_clock),
    .rx_clk1     (test_clock),
    .rx_data0    (256'b0),
    .rx_data1    (256'b0),
    .rx_valid0   (1'b0),
    .rx_valid1   (1'b0),
    .tx_data0    (tx_data0),
    .tx_data1    (tx_data1),
    .tx_valid0   (tx_valid0),
    .tx_valid1   (tx_valid1),
    .core_clk    (test_clock),
    .core_rst_n  (1'b1),
    .pl_data     (512'b0),
    .pl_valid    (1'b0),
    .pl_ready    (pl_ready),
    .host_clk    (test_clock),
    .host_rst_n  (1'b1),
    .host_data   (host_data),
    .host_ecc    (host_ecc),
    .host_valid  (host_valid),
    .host_ready  (1'b0),
    .apb_clk     (test_clock),
    .apb_rst_n   (1'b1),
    .apb_paddr   (12'b0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'b0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // TEST CLOCK
  // 100 MHz on all five clock pins, rising at every multiple of 10 ns from 10 ns on
  initial begin
    #10;
    forever begin
      test_clock = 1'b1;
      #5;
      test_clock = 1'b0;
      #5;
    end
  end

  // SHIFT
  // Each cycle drives scan_in 1 ns after the rising edge and samples scan_out 2 ns before the next one.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stimulus=%s", stimulus_file)
        || !$value$plusargs("trace=%s", trace_file)) begin
      $display("scan_shift_tb: FAIL +cycles, +stimulus and +trace are required");
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $display("scan_shift_tb: FAIL cannot write %s", trace_file);
      $finish;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge test_clock);
      #1;
      scan_in = stimulus[cycle];
      #7;
      $fdisplay(trace, "%0d %b %b", cycle, scan_in, scan_out);
    end

    $fclose(trace);
    $display("scan_shift_tb: done %0d cycles", cycles);
    $finish;
  end

endmodule
