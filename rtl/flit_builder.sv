// Frames the TX packer head, a NOP or a link reset flit into a protected flit once per slot.
module flit_builder #(
  parameter int ENCODER_LATENCY = 2    // 3 halves the payload rate
) (
  input  logic          clk,
  input  logic          rst,
  input  logic [1:0]    slot_phase,

  input  logic          tx_head_valid,
  input  logic [5:0]    tx_head_len,
  input  logic [3:0]    tx_head_offset,
  input  logic          tx_head_present,
  input  logic [1887:0] tx_head_payload,
  output logic          tx_take,

  input  logic [9:0]    next_sequence,
  input  logic          window_open,
  input  logic [1:0]    link_type,      // 2 request, 3 answer, 0 while up
  input  logic          link_ident,
  input  logic          sent_new,       // phase 0 decision: the built payload flit goes out

  output logic [511:0]  store_beat,     // beat k at phase k, for the replay buffer
  output logic [511:0]  build_beat,     // beat k at phase (k+1) mod 4
  output logic          build_payload   // flit leaving next is a payload flit, valid at phase 0
);

  // Beat k leaves the encoder at phase k.
  localparam logic [1:0] FIRST_PHASE = 2'((4 - ENCODER_LATENCY % 4) % 4);

  logic [1:0]   in_index;
  logic         first_beat;
  logic         payload_now;
  logic         payload_held;
  logic         payload_select;
  logic [47:0]  header;
  logic [511:0] in_beat;

  // SLOT PHASE COPY
  // The builder keeps its own copy of the slot phase, because the shared
  // counter's fanout across the strip cost about 250 ps on the encoder's input.
  logic [1:0] local_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      local_phase <= 2'd0;
    end else begin
      local_phase <= local_phase + 2'd1;
    end
  end

  assign in_index = local_phase - FIRST_PHASE;
  assign first_beat = (in_index == 2'd0);

  // HEAD RELEASE
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_take <= 1'b0;
    end else begin
      tx_take <= sent_new;
    end
  end

  // PAYLOAD OR NOP
  // A head offered in the cycle of tx_take is the one just sent, so it is not used again.
  assign payload_now = tx_head_valid & ~tx_take & window_open & ~link_type[1];
  assign payload_select = first_beat ? payload_now : payload_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      payload_held <= 1'b0;
    end else if (first_beat) begin
      payload_held <= payload_now;
    end
  end

  // HEADER
  always_comb begin
    header = 48'd0;
    header[1:0] = 2'd1;
    header[7:2] = tx_head_len;
    header[11:8] = tx_head_offset;
    header[12] = tx_head_present;
    header[23:14] = next_sequence;
  end

  // BEAT SELECT
  always_comb begin
    case (in_index)
      2'd0: in_beat = {tx_head_payload[463:0], header};
      2'd1: in_beat = tx_head_payload[975:464];
      2'd2: in_beat = tx_head_payload[1487:976];
      default: in_beat = {112'd0, tx_head_payload[1887:1488]};
    endcase
    if (!payload_select) begin
      in_beat = 512'd0;
    end
    if (first_beat && link_type[1]) begin
      in_beat[1:0] = link_type;
      in_beat[13] = link_ident;
    end
  end

  // ENCODER
  logic [1:0] out_index;
  logic       out_valid;

  flit_encoder #(
    .ENCODER_LATENCY (ENCODER_LATENCY)
  ) encoder (
    .clk       (clk),
    .in_beat   (in_beat),
    .in_index  (in_index),
    .in_valid  (~rst),
    .out_beat  (store_beat),
    .out_index (out_index),
    .out_valid (out_valid)
  );

  assign build_payload = payload_held;

  // TX ALIGNMENT
  // The replay buffer stores beat k at phase k, the phase in which a replay
  // reads it, so the TX mux gets the same beat one cycle later.
  always_ff @(posedge clk) begin
    build_beat <= store_beat;
  end

  // ALIGNMENT CHECKS
  // The checks wait for two edges in reset. At power-up the reset pin is low
  // without a falling edge, so the synchroniser output is random at the first edge.
  logic [1:0] reset_edges;

  initial reset_edges = 2'd0;

  always_ff @(posedge clk) begin
    if (rst && reset_edges != 2'd2) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  // Below 2 the payload flag is late for the decision, above 3 the sequence number is stale.
  always_ff @(posedge clk) begin
    if (reset_edges == 2'd2 && !rst) begin
      assert (ENCODER_LATENCY == 2 || ENCODER_LATENCY == 3);
      assert (!out_valid || out_index == slot_phase);
    end
  end

endmodule
