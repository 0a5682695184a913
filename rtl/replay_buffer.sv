// Replay storage of 64 flits in four single-port macros, one beat per access.
module replay_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         read_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,        // {sequence mod 64, beat}
  input  logic [511:0] write_data,
  output logic [511:0] read_data
);

  logic ram_enable;

  assign ram_enable = read_enable | write_enable;

  // PORT CHECK
  // The check waits for two edges in reset, because the enables come from
  // pipeline registers that hold random values until the reset has reached them.
  logic [1:0] reset_edges;

  initial reset_edges = 2'd0;

  always_ff @(posedge clk) begin
    if (rst && reset_edges != 2'd2) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_edges == 2'd2) begin
      assert (!(read_enable && write_enable));
    end
  end

  // MACROS
  // Macro k holds lanes 8k to 8k+7, each lane as {byte l+32, byte l}.
  genvar k;
  genvar i;
  generate
    for (k = 0; k < 4; k++) begin : g_macro
      logic [127:0] macro_write;
      logic [127:0] macro_read;

      for (i = 0; i < 8; i++) begin : g_lane
        assign macro_write[16*i +: 8] = write_data[8*(8*k+i) +: 8];
        assign macro_write[16*i+8 +: 8] = write_data[8*(8*k+i+32) +: 8];
        assign read_data[8*(8*k+i) +: 8] = macro_read[16*i +: 8];
        assign read_data[8*(8*k+i+32) +: 8] = macro_read[16*i+8 +: 8];
      end

      ram_sp_256x128 ram (
        .clk   (clk),
        .ce    (ram_enable),
        .we    (write_enable),
        .addr  (address),
        .wdata (macro_write),
        .rdata (macro_read)
      );
    end
  endgenerate

endmodule
