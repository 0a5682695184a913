// Sixteen-flit two-clock buffer between one receive module and the core clock.
module elastic_buffer (
  input  logic         rx_clk,
  input  logic         rx_rst,
  input  logic [255:0] beat_data,
  input  logic         beat_valid,
  input  logic [1:0]   beat_index,
  input  logic         framed,

  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         flit_read,     // slot start, read the head flit on the next four cycles
  input  logic         flit_drop,     // slot start, retire the head flit unread
  output logic         flit_ready,
  output logic [255:0] read_data,
  output logic         rx_framed      // the receive domain has seen an empty beat since its reset
);

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  // WRITE SIDE
  logic [4:0] write_flit;      // whole flits written, with wrap bit
  logic [4:0] write_gray;
  logic       writing;         // beat 0 of the flit under way was accepted
  logic [4:0] read_gray_rx;
  logic [4:0] read_flit_rx;
  logic       full;
  logic       write_enable;
  logic [5:0] write_address;
  logic [4:0] read_gray;       // flits whose last beat has left the macro

  sync_2ff #(.WIDTH(5)) read_pointer_sync (
    .clk (rx_clk),
    .d   (read_gray),
    .q   (read_gray_rx)
  );

  assign full = (write_flit[4] != read_flit_rx[4]) && (write_flit[3:0] == read_flit_rx[3:0]);
  assign write_enable = beat_valid && ((beat_index == 2'd0) ? !full : writing);
  assign write_address = {write_flit[3:0], beat_index};

  // A new beat 0 restarts the same slot, which drops a partial flit. A flit
  // that finds the buffer full is skipped whole.
  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      writing <= 1'b0;
      write_flit <= 5'd0;
      write_gray <= 5'd0;
      read_flit_rx <= 5'd0;
    end else begin
      read_flit_rx <= from_gray(read_gray_rx);
      if (beat_valid) begin
        if (beat_index == 2'd0) begin
          writing <= !full;
        end else if (beat_index == 2'd3) begin
          writing <= 1'b0;
        end
        if (writing && beat_index == 2'd3) begin
          write_flit <= write_flit + 5'd1;
          write_gray <= to_gray(write_flit + 5'd1);
        end
      end
    end
  end

  // MACROS
  logic       reading;
  logic [1:0] read_beat;
  logic [3:0] read_slot;

  for (genvar k = 0; k < 4; k++) begin : g_macro
    ram_2c_64x64 ram (
      .wclk  (rx_clk),
      .we    (write_enable),
      .waddr (write_address),
      .wdata (beat_data[64 * k +: 64]),
      .rclk  (core_clk),
      .re    (reading),
      .raddr ({read_slot, read_beat}),
      .rdata (read_data[64 * k +: 64])
    );
  end

  // READ SIDE
  logic [4:0] write_gray_core;
  logic [4:0] read_flit;       // next flit to hand out
  logic [4:0] read_flit_next;

  sync_2ff #(.WIDTH(5)) write_pointer_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  // The pointer of a receive domain in reset is stale while its clock is stopped, and so is its framing flag, which
  // the reset therefore masks ahead of the synchroniser.
  logic       rx_running;

  sync_2ff rx_running_sync (
    .clk (core_clk),
    .d   (!rx_rst),
    .q   (rx_running)
  );

  sync_2ff rx_framed_sync (
    .clk (core_clk),
    .d   (framed && !rx_rst),
    .q   (rx_framed)
  );

  assign read_flit_next = read_flit + {4'd0, flit_read || flit_drop};

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      reading <= 1'b0;
      read_beat <= 2'd0;
      read_slot <= 4'd0;
      read_flit <= 5'd0;
      read_gray <= 5'd0;
      flit_ready <= 1'b0;
    end else begin
      if (flit_read) begin
        reading <= 1'b1;
        read_beat <= 2'd0;
        read_slot <= read_flit[3:0];
      end else if (reading) begin
        read_beat <= read_beat + 2'd1;
        reading <= read_beat != 2'd3;
      end

      // Free a slot only once its beat 3 has been read.
      if (!reading || read_beat == 2'd3) begin
        read_gray <= to_gray(read_flit);
      end

      read_flit <= read_flit_next;
      flit_ready <= rx_running && (from_gray(write_gray_core) != read_flit_next);
    end
  end

endmodule
