// CRC-64 check of the corrected flit, one beat per cycle.
module crc_check
  import frt_codec_pkg::*;
(
  input  logic         clk,
  input  logic [1:0]   slot_phase,
  input  logic [511:0] fec_beat,
  input  logic         fec_flit,
  output logic         crc_ok
);

  localparam logic [63:0] START = crc_start();

  logic         last;
  logic [63:0]  state_q;
  logic [111:0] carry_q;  // bytes 50 to 63 of the previous beat
  logic [63:0]  state_next;
  logic [63:0]  received;

  assign last = slot_phase == 2'd3;

  // BEAT STEP
  // Start value and zero carry are loaded after beat 3, which keeps the muxes out of the XOR network.
  crc64_step u_step (
    .state (state_q),
    .data  ({fec_beat[8 * STEP_BYTES - 1:0], carry_q}),
    .next  (state_next)
  );

  always_ff @(posedge clk) begin
    state_q <= last ? START : state_next;
    carry_q <= last ? 112'd0 : fec_beat[511:8 * STEP_BYTES];
  end

  // COMPARE
  // received CRC
  always_comb begin
    for (int u = 0; u < 8; u++)
      received[63 - 8 * u -: 8] = fec_beat[8 * (STEP_BYTES + u) +: 8];
  end

  // The final XOR is all ones, so a good flit leaves the register at the complement of its CRC.
  always_ff @(posedge clk) begin
    if (last)
      crc_ok <= fec_flit && (state_next ^ received) == '1;
  end

endmodule
