// Core-domain error counters, status snapshot and configuration copy for apb_regs.
module core_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  slot_phase,

  input  logic [7:0]  events,
  input  logic [1:0]  status_link_state,
  input  logic        status_nak_pending,
  input  logic [9:0]  status_expected,
  input  logic [9:0]  status_next,
  input  logic [6:0]  status_unacked,

  input  logic        snapshot_request,
  input  logic [3:0]  snapshot_index,
  output logic        snapshot_ack,
  output logic [31:0] snapshot,

  input  logic        config_request,
  input  logic        config_correct_enable,
  input  logic [11:0] config_replay_timeout,
  output logic        config_ack,

  output logic        cfg_correct_enable,
  output logic [11:0] cfg_replay_timeout
);

  // COUNTERS
  logic [31:0] counter [8];

  genvar k;
  generate
    for (k = 0; k < 8; k++) begin : g_counter
      always_ff @(posedge clk) begin
        if (rst) begin
          counter[k] <= 32'd0;
        end else if (events[k]) begin
          counter[k] <= counter[k] + 32'd1;
        end
      end
    end
  endgenerate

  // SNAPSHOT
  logic        snapshot_request_sync;
  logic        snapshot_seen;
  logic        new_request;
  logic [31:0] selected;

  sync_2ff u_snapshot_request_sync (
    .clk (clk),
    .d   (snapshot_request),
    .q   (snapshot_request_sync)
  );

  always_comb begin
    selected = 32'd0;
    if (snapshot_index[3]) begin
      selected = counter[snapshot_index[2:0]];
    end else if (snapshot_index == 4'd3) begin
      selected[1:0] = status_link_state;
      selected[2] = status_nak_pending;
      selected[12:3] = status_expected;
      selected[22:13] = status_next;
      selected[29:23] = status_unacked;
    end
  end

  // A request that arrives during reset is acknowledged without a snapshot,
  // because apb_regs has already failed that access.
  assign new_request = (snapshot_request_sync != snapshot_seen);

  always_ff @(posedge clk) begin
    snapshot_seen <= snapshot_request_sync;
  end

  always_ff @(posedge clk) begin
    if (~rst & new_request) begin
      snapshot <= selected;
    end
  end

  assign snapshot_ack = snapshot_seen;

  // CONFIGURATION COPY
  logic config_request_sync;
  logic config_seen;

  sync_2ff u_config_request_sync (
    .clk (clk),
    .d   (config_request),
    .q   (config_request_sync)
  );

  // Applied only at the last cycle of a slot, so every unit sees a new value
  // from a slot boundary.
  always_ff @(posedge clk) begin
    if (rst) begin
      config_seen <= config_request_sync;
      cfg_correct_enable <= 1'b1;
      cfg_replay_timeout <= 12'd128;
    end else if ((config_request_sync != config_seen) & (slot_phase == 2'd3)) begin
      config_seen <= config_request_sync;
      cfg_correct_enable <= config_correct_enable;
      cfg_replay_timeout <= config_replay_timeout;
    end
  end

  assign config_ack = config_seen;

endmodule
