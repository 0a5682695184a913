// Reed-Solomon decoder for the three interleaves, correcting each beat as it leaves staging.
module fec_decoder
  import frt_codec_pkg::*;
#(
  parameter int FEC_DEPTH = 6  // 6 or more, below 6 the correction is late for beat 0
) (
  input  logic         clk,
  input  logic [1:0]   slot_phase,
  input  logic [511:0] rx_beat,
  input  logic         rx_flit,
  input  logic         cfg_correct_enable,
  output logic [511:0] fec_beat,
  output logic         fec_flit,
  output logic         fec_corrected,
  output logic         fec_uncorrectable
);

  localparam int DECODE_DELAY = FEC_DEPTH - 6;
  localparam logic [1:0] PATTERN_PHASE = 2'(FEC_DEPTH - 4);
  localparam logic [1:0] LEAVE_OFFSET = 2'(FEC_DEPTH + 1);

  // SYNDROMES
  logic            first_q;  // beat 0 in rx_beat
  logic [2:0][7:0] s0_q;
  logic [2:0][7:0] s1_q;  // scaled, see fec_syndrome_step
  logic [2:0][7:0] s0_next;
  logic [2:0][7:0] s1_next;

  fec_syndrome_step u_syndrome (
    .beat   (rx_beat),
    .first  (first_q),
    .s0_in  (s0_q),
    .s1_in  (s1_q),
    .s0_out (s0_next),
    .s1_out (s1_next)
  );

  always_ff @(posedge clk) begin
    first_q <= slot_phase == 2'd0;
    s0_q <= s0_next;
    s1_q <= s1_next;
  end

  // INVERSE LOOKUP
  // The error sits at position p where S1 / S0 = alpha^p, so the quotient is compared with
  // alpha^p of every byte and no logarithm or subtraction mod 255 is needed.
  logic [DECODE_DELAY:0][2:0][7:0] inverse_q;  // alpha^e / S0, e undoing the S1 scale
  logic [DECODE_DELAY:0][2:0][7:0] weighted_q;
  logic [DECODE_DELAY:0][2:0][7:0] value_q;
  logic [DECODE_DELAY:0][2:0]      both_nonzero_q;
  logic [DECODE_DELAY:0][2:0]      any_nonzero_q;

  for (genvar i = 0; i < 3; i++) begin : g_inverse
    localparam logic [255:0][7:0] INVERSE = gf_inverse_table(syndrome_final_exponent(i));

    always_ff @(posedge clk) begin
      inverse_q[0][i] <= table_lookup(INVERSE, s0_q[i]);
      weighted_q[0][i] <= s1_q[i];
      value_q[0][i] <= s0_q[i];
      both_nonzero_q[0][i] <= |s0_q[i] && |s1_q[i];
      any_nonzero_q[0][i] <= |s0_q[i] || |s1_q[i];
    end
  end

  for (genvar n = 1; n <= DECODE_DELAY; n++) begin : g_decode_delay
    always_ff @(posedge clk) begin
      inverse_q[n] <= inverse_q[n - 1];
      weighted_q[n] <= weighted_q[n - 1];
      value_q[n] <= value_q[n - 1];
      both_nonzero_q[n] <= both_nonzero_q[n - 1];
      any_nonzero_q[n] <= any_nonzero_q[n - 1];
    end
  end

  // CORRECTION PATTERN
  logic [2:0][7:0] quotient;
  logic [255:0]    flag_next;

  for (genvar i = 0; i < 3; i++) begin : g_quotient
    assign quotient[i] = gf_multiply(weighted_q[DECODE_DELAY][i], inverse_q[DECODE_DELAY][i]);
  end

  for (genvar b = 0; b < 256; b++) begin : g_flag
    localparam logic [7:0] ROOT = gf_power(byte_position(b));

    assign flag_next[b] = cfg_correct_enable && both_nonzero_q[DECODE_DELAY][b % 3] && quotient[b % 3] == ROOT;
  end

  logic [255:0]    flag_q;  // byte b is corrected
  logic [2:0][7:0] error_q;
  logic [2:0]      error_present_q;

  always_ff @(posedge clk) begin
    if (slot_phase == PATTERN_PHASE) begin
      flag_q <= flag_next;
      error_q <= value_q[DECODE_DELAY];
      error_present_q <= any_nonzero_q[DECODE_DELAY];
    end
  end

  // STATUS
  // A position beyond the interleave matches no byte, so an interleave without a flag is
  // uncorrectable whenever a syndrome is non-zero.
  logic [2:0] correctable;
  logic       corrected;
  logic       uncorrectable;

  always_comb begin
    correctable = '0;
    for (int b = 0; b < 256; b++)
      correctable[b % 3] |= flag_q[b];
  end

  assign uncorrectable = |(error_present_q & ~correctable);
  assign corrected = |correctable && !uncorrectable;

  // STAGING
  logic [FEC_DEPTH:1][511:0] stage_q;
  logic [FEC_DEPTH:1]        flit_q;

  always_ff @(posedge clk) begin
    stage_q[1] <= rx_beat;
    flit_q[1] <= rx_flit;
    for (int n = 2; n <= FEC_DEPTH; n++) begin
      stage_q[n] <= stage_q[n - 1];
      flit_q[n] <= flit_q[n - 1];
    end
  end

  // CORRECTION
  logic [3:0]   leave_q;  // one-hot beat in the last staging stage
  logic [511:0] correction;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      leave_q[k] <= slot_phase == 2'(k - 1) + LEAVE_OFFSET;
  end

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      correction[8 * j +: 8] = 8'h00;
      for (int k = 0; k < 4; k++)
        correction[8 * j +: 8] |= leave_q[k] && flag_q[64 * k + j] ? error_q[(j + k) % 3] : 8'h00;
    end
  end

  always_ff @(posedge clk) begin
    fec_beat <= stage_q[FEC_DEPTH] ^ correction;
    fec_flit <= flit_q[FEC_DEPTH];
    if (leave_q[0]) begin
      fec_corrected <= flit_q[FEC_DEPTH] && corrected;
      fec_uncorrectable <= flit_q[FEC_DEPTH] && uncorrectable;
    end
  end

endmodule
