// One 64-byte step of the CRC-64/WE register as an XOR network.
module crc64_step
  import frt_codec_pkg::*;
(
  input  logic [63:0]  state,
  input  logic [511:0] data,
  output logic [63:0]  next
);

  localparam logic [63:0][575:0] MATRIX = crc_step_matrix();

  always_comb begin
    for (int o = 0; o < 64; o++)
      next[o] = ^(MATRIX[o] & {data, state});
  end

endmodule
