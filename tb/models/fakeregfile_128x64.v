// Simulation model of the fakeregfile_128x64 macro, bit-masked write and registered read.
module fakeregfile_128x64 (
  rdata_out,
  raddr_in,
  ren_in,
  rclk,
  wdata_in,
  waddr_in,
  wen_in,
  wmask_in,
  wclk
);

  output reg [63:0] rdata_out;
  input      [6:0]  raddr_in;
  input             ren_in;
  input             rclk;
  input      [63:0] wdata_in;
  input      [6:0]  waddr_in;
  input             wen_in;
  input      [63:0] wmask_in;
  input             wclk;

  reg [63:0] mem [0:128-1];

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read data hold while the read enable is low.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
