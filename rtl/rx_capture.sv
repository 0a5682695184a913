// Receive module capture on the falling edge with beat numbering on the rising edge.
module rx_capture (
  input  logic         rx_clk,
  input  logic         rst,
  input  logic [255:0] rx_data,
  input  logic         rx_valid,
  output logic [255:0] beat_data,
  output logic         beat_valid,
  output logic [1:0]   beat_index,
  output logic         framed       // an empty beat was seen since reset
);

  logic [255:0] capture_data;
  logic         capture_valid;

  // FALLING EDGE CAPTURE
  always_ff @(negedge rx_clk) begin
    capture_data <= rx_data;
    capture_valid <= rx_valid;
  end

  // RETIME
  always_ff @(posedge rx_clk) begin
    beat_data <= capture_data;
  end

  // BEAT COUNT
  always_ff @(posedge rx_clk) begin
    if (rst) begin
      framed <= 1'b0;
      beat_valid <= 1'b0;
      beat_index <= 2'd0;
    end else begin
      framed <= framed || !capture_valid;
      beat_valid <= capture_valid;
      if (capture_valid) begin
        beat_index <= beat_valid ? beat_index + 2'd1 : 2'd0;
      end
    end
  end

endmodule
