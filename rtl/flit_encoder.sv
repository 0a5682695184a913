// Fills in the CRC and FEC check bytes of a flit passing through a fixed pipeline.
module flit_encoder
  import frt_codec_pkg::*;
#(
  parameter int ENCODER_LATENCY = 2  // 2 or more
) (
  input  logic         clk,
  input  logic [511:0] in_beat,
  input  logic [1:0]   in_index,
  input  logic         in_valid,
  output logic [511:0] out_beat,
  output logic [1:0]   out_index,
  output logic         out_valid
);

  localparam logic [63:0] START = crc_start();
  localparam gf_matrix_t HIGH_SCALE = gf_matrix(gf_inverse(8'h03));

  // STAGE 1, CRC AND DATA SYNDROMES
  logic            last;
  logic            restart;
  logic            first_q;  // beat 0 expected
  logic [511:0]    beat_q;
  logic [1:0]      index_q;
  logic            valid_q;
  logic [63:0]     crc_q;
  logic [63:0]     crc_next;
  logic [2:0][7:0] s0_q;
  logic [2:0][7:0] s1_q;
  logic [2:0][7:0] s0_next;
  logic [2:0][7:0] s1_next;

  assign last = in_index == 2'd3;
  assign restart = last || !in_valid;

  // The next valid beat after beat 3 or a gap is beat 0, so first_q comes from a register and
  // the carry bytes are cleared on their way into beat_q, which supplies them for the next beat.
  crc64_step u_crc (
    .state (first_q ? START : crc_q),
    .data  ({in_beat[8 * STEP_BYTES - 1:0], beat_q[511:8 * STEP_BYTES]}),
    .next  (crc_next)
  );

  // Bytes 242 to 255 of the input are ignored.
  fec_syndrome_step u_syndrome (
    .beat   ({last ? 112'd0 : in_beat[511:8 * STEP_BYTES], in_beat[8 * STEP_BYTES - 1:0]}),
    .first  (first_q),
    .s0_in  (s0_q),
    .s1_in  (s1_q),
    .s0_out (s0_next),
    .s1_out (s1_next)
  );

  // Bytes 50 to 63 of beat 3 are replaced in stage 2, so clearing them costs nothing.
  always_ff @(posedge clk) begin
    beat_q[8 * STEP_BYTES - 1:0] <= in_beat[8 * STEP_BYTES - 1:0];
    beat_q[511:8 * STEP_BYTES] <= restart ? 112'd0 : in_beat[511:8 * STEP_BYTES];
    index_q <= in_index;
    valid_q <= in_valid;
    first_q <= restart;
    crc_q <= crc_next;
    s0_q <= s0_next;
    s1_q <= s1_next;
  end

  // STAGE 2, CHECK BYTES
  logic [7:0][7:0] crc_byte;  // byte 242+u
  logic [2:0][7:0] s0;
  logic [2:0][7:0] s1;
  logic [2:0][7:0] check_high;
  logic [2:0][7:0] check_low;
  logic [111:0]    check_field;

  always_comb begin
    for (int u = 0; u < 8; u++)
      crc_byte[u] = ~crc_q[63 - 8 * u -: 8];
  end

  for (genvar i = 0; i < 3; i++) begin : g_check
    localparam gf_matrix_t FINAL = gf_matrix(gf_power(syndrome_final_exponent(i)));

    logic [7:0][7:0] crc_term;
    logic [7:0][7:0] crc_weighted;

    for (genvar u = 0; u < 8; u++) begin : g_crc_byte
      localparam gf_matrix_t WEIGHT = gf_matrix(gf_power(byte_position(CRC_BYTES + u)));

      assign crc_term[u] = (CRC_BYTES + u) % 3 == i ? crc_byte[u] : 8'h00;
      assign crc_weighted[u] = gf_apply(WEIGHT, crc_term[u]);
    end

    always_comb begin
      s0[i] = s0_q[i];
      s1[i] = gf_apply(FINAL, s1_q[i]);
      for (int u = 0; u < 8; u++) begin
        s0[i] ^= crc_term[u];
        s1[i] ^= crc_weighted[u];
      end
    end

    assign check_high[i] = gf_apply(HIGH_SCALE, s0[i] ^ s1[i]);
    assign check_low[i] = s0[i] ^ check_high[i];
  end

  always_comb begin
    check_field[63:0] = crc_byte;
    for (int b = 250; b < 256; b++)
      check_field[8 * (b - CRC_BYTES) +: 8] = byte_position(b) == 1 ? check_high[b % 3] : check_low[b % 3];
  end

  // OUTPUT
  logic [ENCODER_LATENCY:2][511:0] out_beat_q;
  logic [ENCODER_LATENCY:2][1:0]   out_index_q;
  logic [ENCODER_LATENCY:2]        out_valid_q;

  always_ff @(posedge clk) begin
    out_beat_q[2] <= index_q == 2'd3 ? {check_field, beat_q[8 * STEP_BYTES - 1:0]} : beat_q;
    out_index_q[2] <= index_q;
    out_valid_q[2] <= valid_q;
    for (int n = 3; n <= ENCODER_LATENCY; n++) begin
      out_beat_q[n] <= out_beat_q[n - 1];
      out_index_q[n] <= out_index_q[n - 1];
      out_valid_q[n] <= out_valid_q[n - 1];
    end
  end

  assign out_beat = out_beat_q[ENCODER_LATENCY];
  assign out_index = out_index_q[ENCODER_LATENCY];
  assign out_valid = out_valid_q[ENCODER_LATENCY];

endmodule
