// Adds one beat to the partial syndromes of the three interleaves.
module fec_syndrome_step
  import frt_codec_pkg::*;
(
  input  logic [511:0]    beat,
  input  logic            first,
  input  logic [2:0][7:0] s0_in,
  input  logic [2:0][7:0] s1_in,
  output logic [2:0][7:0] s0_out,
  output logic [2:0][7:0] s1_out
);

  // Slot r holds the interleave of lane class r in the current beat. S1 is kept scaled so
  // that the lowest lane of the class has weight 1, which keeps the beat network the same
  // for all four beats.

  localparam logic [47:0][511:0] MATRIX = syndrome_matrix();

  logic [47:0] beat_sum;

  always_comb begin
    for (int o = 0; o < 48; o++)
      beat_sum[o] = ^(MATRIX[o] & beat);
  end

  // SHIFT AND ADD
  for (genvar r = 0; r < 3; r++) begin : g_class
    localparam gf_matrix_t ROTATE = syndrome_rotate(r);

    assign s0_out[r] = beat_sum[8 * r +: 8] ^ (first ? 8'h00 : s0_in[(r + 1) % 3]);
    assign s1_out[r] = beat_sum[24 + 8 * r +: 8] ^ (first ? 8'h00 : gf_apply(ROTATE, s1_in[(r + 1) % 3]));
  end

endmodule
