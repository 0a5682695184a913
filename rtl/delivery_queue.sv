// Thirty-two flit queue from the core clock to the host clock, committed per flit.
module delivery_queue (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         core_rst_n,        // pin, clears the host-side pointers too
  input  logic         test_mode,
  input  logic [1:0]   slot_phase,
  input  logic [511:0] dq_beat,
  input  logic         dq_write,
  input  logic         dq_mark,
  input  logic         dq_commit,
  output logic         dq_full,
  output logic         dq_host_in_reset,

  input  logic         host_clk,
  input  logic         host_rst,
  input  logic         host_stall,
  output logic [511:0] host_beat,
  output logic         host_beat_valid,
  output logic [1:0]   host_beat_index
);

  function automatic logic [5:0] to_gray(input logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] from_gray(input logic [5:0] gray);
    logic [5:0] value;
    value[5] = gray[5];
    for (int i = 4; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  // Macro k holds lanes 4k to 4k+3, lane l being bytes l and l+32.
  function automatic logic [511:0] to_lanes(input logic [511:0] beat);
    logic [511:0] lanes;
    for (int l = 0; l < 32; l++) begin
      lanes[16 * l +: 8] = beat[8 * l +: 8];
      lanes[16 * l + 8 +: 8] = beat[8 * (l + 32) +: 8];
    end
    return lanes;
  endfunction

  function automatic logic [511:0] from_lanes(input logic [511:0] lanes);
    logic [511:0] beat;
    for (int l = 0; l < 32; l++) begin
      beat[8 * l +: 8] = lanes[16 * l +: 8];
      beat[8 * (l + 32) +: 8] = lanes[16 * l + 8 +: 8];
    end
    return beat;
  endfunction

  // CORE SIDE
  logic [511:0] write_beat;
  logic         writing;          // beats 0 to 3 at phases 1, 2, 3, 0
  logic         awaiting;         // phase 1 after beat 3, when the commit comes
  logic         commit;
  logic [5:0]   write_flit;       // committed flits, with wrap bit
  logic [5:0]   write_flit_plus;
  logic [5:0]   write_gray;
  logic [5:0]   read_gray_core;
  logic [5:0]   read_flit_core;
  logic [4:0]   write_slot;
  logic [1:0]   write_index;
  logic [5:0]   used;
  logic [1:0]   pending;
  logic [5:0]   read_gray;        // host side, flits freed

  sync_2ff host_reset_sync (
    .clk (core_clk),
    .d   (host_rst),
    .q   (dq_host_in_reset)
  );

  sync_2ff #(.WIDTH(6)) read_pointer_sync (
    .clk (core_clk),
    .d   (read_gray),
    .q   (read_gray_core)
  );

  // The mark is carried in reserved header bit 13.
  always_ff @(posedge core_clk) begin
    write_beat <= dq_beat;
    if (slot_phase == 2'd0) begin
      write_beat[13] <= dq_mark;
    end
  end

  assign commit = dq_commit && awaiting;
  assign write_slot = commit ? write_flit_plus[4:0] : write_flit[4:0];
  assign write_index = slot_phase - 2'd1;
  assign used = write_flit - read_flit_core;
  assign pending = {1'b0, writing} + {1'b0, awaiting};

  always_ff @(posedge core_clk) begin
    if (core_rst || dq_host_in_reset) begin
      writing <= 1'b0;
      awaiting <= 1'b0;
      write_flit <= 6'd0;
      write_flit_plus <= 6'd1;
      write_gray <= 6'd0;
      read_flit_core <= 6'd0;
      dq_full <= 1'b0;
    end else begin
      if (slot_phase == 2'd0) begin
        writing <= dq_write;
      end
      awaiting <= writing && slot_phase == 2'd0;
      if (commit) begin
        write_flit <= write_flit_plus;
        write_flit_plus <= write_flit_plus + 6'd1;
        write_gray <= to_gray(write_flit_plus);
      end
      read_flit_core <= from_gray(read_gray_core);
      dq_full <= {1'b0, used} + {5'd0, pending} >= 7'd32;
    end
  end

  // MACROS
  logic [511:0] write_lanes;
  logic [511:0] read_lanes;
  logic         read_enable;
  logic [6:0]   read_address;

  assign write_lanes = to_lanes(write_beat);

  for (genvar k = 0; k < 8; k++) begin : g_macro
    ram_2c_128x64 ram (
      .wclk  (core_clk),
      .we    (writing),
      .waddr ({write_slot, write_index}),
      .wdata (write_lanes[64 * k +: 64]),
      .rclk  (host_clk),
      .re    (read_enable),
      .raddr (read_address),
      .rdata (read_lanes[64 * k +: 64])
    );
  end

  assign host_beat = from_lanes(read_lanes);

  // HOST SIDE
  logic       host_core_rst;
  logic       pointer_rst;
  logic [5:0] write_gray_host;
  logic [5:0] write_flit_host;
  logic [5:0] read_flit;          // next flit to issue
  logic [1:0] read_beat;
  logic [6:0] issued_address;     // beat now at the macro output
  logic [5:0] read_free;
  logic       issue;

  reset_sync core_reset_sync (
    .clk       (host_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_out   (host_core_rst)
  );

  sync_2ff #(.WIDTH(6)) write_pointer_sync (
    .clk (host_clk),
    .d   (write_gray),
    .q   (write_gray_host)
  );

  assign pointer_rst = host_rst || host_core_rst;
  assign issue = !host_stall && read_flit != write_flit_host;

  // While stalled the macro reads the issued beat again, so its output holds.
  assign read_enable = host_stall ? host_beat_valid : issue;
  assign read_address = host_stall ? issued_address : {read_flit[4:0], read_beat};

  always_ff @(posedge host_clk) begin
    if (pointer_rst) begin
      write_flit_host <= 6'd0;
      read_flit <= 6'd0;
      read_beat <= 2'd0;
      read_free <= 6'd0;
      read_gray <= 6'd0;
      host_beat_valid <= 1'b0;
      host_beat_index <= 2'd0;
      issued_address <= 7'd0;
    end else begin
      write_flit_host <= from_gray(write_gray_host);
      if (!host_stall) begin
        host_beat_valid <= issue;
        host_beat_index <= read_beat;
        issued_address <= read_address;
        if (issue) begin
          read_beat <= read_beat + 2'd1;
          if (read_beat == 2'd3) begin
            read_flit <= read_flit + 6'd1;
          end
        end

        // A slot is freed once its beat 3 has left the macro.
        if (host_beat_valid && host_beat_index == 2'd3) begin
          read_free <= read_free + 6'd1;
          read_gray <= to_gray(read_free + 6'd1);
        end
      end
    end
  end

endmodule
