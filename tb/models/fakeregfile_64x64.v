// Simulation model of the fakeregfile_64x64 macro, bit-masked write and registered read.
module fakeregfile_64x64 (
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
  input      [5:0]  raddr_in;
  input             ren_in;
  input             rclk;
  input      [63:0] wdata_in;
  input      [5:0]  waddr_in;
  input             wen_in;
  input      [63:0] wmask_in;
  input             wclk;

  reg [63:0] mem [0:64-1];

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // The write inputs come from registers on the rising edge of wclk. With no delays they change only at those
  // edges, so a change between two of them means the port is clocked from the wrong edge or domain.
  realtime write_rise = -1.0;
  realtime write_change = -1.0;

  initial begin
    forever begin
      @(wen_in or waddr_in or wdata_in);
      write_change = $realtime;
    end
  end

  always @(posedge wclk) begin
    if (write_rise >= 0.0 && write_change > write_rise && write_change < $realtime) begin
      $error("write inputs of %m changed between two rising edges of wclk");
    end
    write_rise = $realtime;
  end

  // Read data hold while the read enable is low.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
