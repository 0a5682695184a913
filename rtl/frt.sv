// Savaiite-FRT flit FEC, CRC and replay adapter for one UCIe link of two x16 modules.
module frt #(
  parameter int FEC_DEPTH = 6
) (
  // PHY receive
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic [255:0] rx_data0,
  input  logic [255:0] rx_data1,
  input  logic         rx_valid0,
  input  logic         rx_valid1,

  // PHY transmit
  output logic [255:0] tx_data0,
  output logic [255:0] tx_data1,
  output logic         tx_valid0,
  output logic         tx_valid1,

  input  logic         core_clk,
  input  logic         core_rst_n,

  // protocol layer
  input  logic [511:0] pl_data,
  input  logic         pl_valid,
  output logic         pl_ready,

  // host
  input  logic         host_clk,
  input  logic         host_rst_n,
  output logic [511:0] host_data,
  output logic [63:0]  host_ecc,
  output logic         host_valid,
  input  logic         host_ready,

  // APB3
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESET SYNCHRONISERS
  logic core_rst;
  logic rx0_rst;
  logic rx1_rst;
  logic host_rst;
  logic apb_rst;
  logic apb_core_in_reset;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_out   (core_rst)
  );

  reset_sync u_rx0_reset_sync (
    .clk       (rx_clk0),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_out   (rx0_rst)
  );

  reset_sync u_rx1_reset_sync (
    .clk       (rx_clk1),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_out   (rx1_rst)
  );

  reset_sync u_host_reset_sync (
    .clk       (host_clk),
    .rst_n_in  (host_rst_n),
    .test_mode (test_mode),
    .rst_out   (host_rst)
  );

  reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .test_mode (test_mode),
    .rst_out   (apb_rst)
  );

  // The core reset also clears this one at once, which is the APB domain's
  // core-in-reset flag. It releases two apb_clk edges after the pin, so the
  // core domain is already out of reset when APB accesses resume.
  reset_sync u_apb_core_reset_sync (
    .clk       (apb_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_out   (apb_core_in_reset)
  );

  // SLOT PHASE
  logic [1:0] slot_phase;

  slot_counter u_slot_counter (
    .clk        (core_clk),
    .rst        (core_rst),
    .slot_phase (slot_phase)
  );

  // RECEIVE CAPTURE
  logic [255:0] beat_data0;
  logic [255:0] beat_data1;
  logic         beat_valid0;
  logic         beat_valid1;
  logic [1:0]   beat_index0;
  logic [1:0]   beat_index1;
  logic         framed0;
  logic         framed1;

  rx_capture u_rx_capture0 (
    .rx_clk     (rx_clk0),
    .rst        (rx0_rst),
    .rx_data    (rx_data0),
    .rx_valid   (rx_valid0),
    .beat_data  (beat_data0),
    .beat_valid (beat_valid0),
    .beat_index (beat_index0),
    .framed     (framed0)
  );

  rx_capture u_rx_capture1 (
    .rx_clk     (rx_clk1),
    .rst        (rx1_rst),
    .rx_data    (rx_data1),
    .rx_valid   (rx_valid1),
    .beat_data  (beat_data1),
    .beat_valid (beat_valid1),
    .beat_index (beat_index1),
    .framed     (framed1)
  );

  // ELASTIC BUFFERS
  logic         flit_read;
  logic         flit_drop0;
  logic         flit_drop1;
  logic         flit_ready0;
  logic         flit_ready1;
  logic [255:0] read_data0;
  logic [255:0] read_data1;
  logic         rx_framed0;
  logic         rx_framed1;

  elastic_buffer u_elastic_buffer0 (
    .rx_clk     (rx_clk0),
    .rx_rst     (rx0_rst),
    .beat_data  (beat_data0),
    .beat_valid (beat_valid0),
    .beat_index (beat_index0),
    .framed     (framed0),
    .core_clk   (core_clk),
    .core_rst   (core_rst),
    .flit_read  (flit_read),
    .flit_drop  (flit_drop0),
    .flit_ready (flit_ready0),
    .read_data  (read_data0),
    .rx_framed  (rx_framed0)
  );

  elastic_buffer u_elastic_buffer1 (
    .rx_clk     (rx_clk1),
    .rx_rst     (rx1_rst),
    .beat_data  (beat_data1),
    .beat_valid (beat_valid1),
    .beat_index (beat_index1),
    .framed     (framed1),
    .core_clk   (core_clk),
    .core_rst   (core_rst),
    .flit_read  (flit_read),
    .flit_drop  (flit_drop1),
    .flit_ready (flit_ready1),
    .read_data  (read_data1),
    .rx_framed  (rx_framed1)
  );

  // RECEIVE ALIGNMENT
  logic [511:0] rx_beat;
  logic         rx_flit;
  logic         rx_aligned;

  rx_align u_rx_align (
    .clk         (core_clk),
    .rst         (core_rst),
    .slot_phase  (slot_phase),
    .flit_ready0 (flit_ready0),
    .flit_ready1 (flit_ready1),
    .framed0     (rx_framed0),
    .framed1     (rx_framed1),
    .read_data0  (read_data0),
    .read_data1  (read_data1),
    .flit_read   (flit_read),
    .flit_drop0  (flit_drop0),
    .flit_drop1  (flit_drop1),
    .rx_beat     (rx_beat),
    .rx_flit     (rx_flit),
    .rx_aligned  (rx_aligned)
  );

  // FEC AND CRC
  logic         cfg_correct_enable;
  logic [11:0]  cfg_replay_timeout;
  logic [511:0] fec_beat;
  logic         fec_flit;
  logic         fec_corrected;
  logic         fec_uncorrectable;
  logic         crc_ok;

  fec_decoder #(
    .FEC_DEPTH (FEC_DEPTH)
  ) u_fec_decoder (
    .clk                (core_clk),
    .slot_phase         (slot_phase),
    .rx_beat            (rx_beat),
    .rx_flit            (rx_flit),
    .cfg_correct_enable (cfg_correct_enable),
    .fec_beat           (fec_beat),
    .fec_flit           (fec_flit),
    .fec_corrected      (fec_corrected),
    .fec_uncorrectable  (fec_uncorrectable)
  );

  crc_check u_crc_check (
    .clk        (core_clk),
    .slot_phase (slot_phase),
    .fec_beat   (fec_beat),
    .fec_flit   (fec_flit),
    .crc_ok     (crc_ok)
  );

  // TRANSMIT PACKER
  logic          link_up;
  logic          tx_head_valid;
  logic [5:0]    tx_head_len;
  logic [3:0]    tx_head_offset;
  logic          tx_head_present;
  logic [1887:0] tx_head_payload;
  logic          tx_take;

  tx_packer u_tx_packer (
    .clk             (core_clk),
    .rst             (core_rst),
    .link_up         (link_up),
    .pl_data         (pl_data),
    .pl_valid        (pl_valid),
    .pl_ready        (pl_ready),
    .tx_head_valid   (tx_head_valid),
    .tx_head_len     (tx_head_len),
    .tx_head_offset  (tx_head_offset),
    .tx_head_present (tx_head_present),
    .tx_head_payload (tx_head_payload),
    .tx_take         (tx_take)
  );

  // REPLAY CONTROL
  // The flit builder and the replay buffer sit inside replay_ctrl.
  logic         dq_full;
  logic         dq_host_in_reset;
  logic         dq_write;
  logic         dq_mark;
  logic         dq_commit;
  logic [511:0] tx_beat;
  logic         tx_flit;
  logic [12:0]  tx_acknak;
  logic [7:0]   events;
  logic [1:0]   status_link_state;
  logic         status_nak_pending;
  logic [9:0]   status_expected;
  logic [9:0]   status_next;
  logic [6:0]   status_unacked;

  replay_ctrl u_replay_ctrl (
    .clk                (core_clk),
    .rst                (core_rst),
    .slot_phase         (slot_phase),
    .rx_flit            (rx_flit),
    .rx_aligned         (rx_aligned),
    .fec_beat           (fec_beat),
    .fec_flit           (fec_flit),
    .fec_corrected      (fec_corrected),
    .fec_uncorrectable  (fec_uncorrectable),
    .crc_ok             (crc_ok),
    .dq_full            (dq_full),
    .dq_host_in_reset   (dq_host_in_reset),
    .dq_write           (dq_write),
    .dq_mark            (dq_mark),
    .dq_commit          (dq_commit),
    .tx_head_valid      (tx_head_valid),
    .tx_head_len        (tx_head_len),
    .tx_head_offset     (tx_head_offset),
    .tx_head_present    (tx_head_present),
    .tx_head_payload    (tx_head_payload),
    .tx_take            (tx_take),
    .link_up            (link_up),
    .tx_beat            (tx_beat),
    .tx_flit            (tx_flit),
    .tx_acknak          (tx_acknak),
    .cfg_replay_timeout (cfg_replay_timeout),
    .events             (events),
    .status_link_state  (status_link_state),
    .status_nak_pending (status_nak_pending),
    .status_expected    (status_expected),
    .status_next        (status_next),
    .status_unacked     (status_unacked)
  );

  // TRANSMIT MERGE
  tx_merge u_tx_merge (
    .clk        (core_clk),
    .rst        (core_rst),
    .slot_phase (slot_phase),
    .in_beat    (tx_beat),
    .in_flit    (tx_flit),
    .tx_acknak  (tx_acknak),
    .tx_data0   (tx_data0),
    .tx_data1   (tx_data1),
    .tx_valid0  (tx_valid0),
    .tx_valid1  (tx_valid1)
  );

  // DELIVERY QUEUE AND HOST PACKER
  logic         host_stall;
  logic [511:0] host_beat;
  logic         host_beat_valid;
  logic [1:0]   host_beat_index;

  delivery_queue u_delivery_queue (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .core_rst_n       (core_rst_n),
    .test_mode        (test_mode),
    .slot_phase       (slot_phase),
    .dq_beat          (fec_beat),
    .dq_write         (dq_write),
    .dq_mark          (dq_mark),
    .dq_commit        (dq_commit),
    .dq_full          (dq_full),
    .dq_host_in_reset (dq_host_in_reset),
    .host_clk         (host_clk),
    .host_rst         (host_rst),
    .host_stall       (host_stall),
    .host_beat        (host_beat),
    .host_beat_valid  (host_beat_valid),
    .host_beat_index  (host_beat_index)
  );

  host_packer u_host_packer (
    .clk         (host_clk),
    .rst         (host_rst),
    .test_enable (scan_en),
    .beat_data   (host_beat),
    .beat_valid  (host_beat_valid),
    .beat_index  (host_beat_index),
    .stall       (host_stall),
    .host_data   (host_data),
    .host_ecc    (host_ecc),
    .host_valid  (host_valid),
    .host_ready  (host_ready)
  );

  // REGISTERS
  logic        snapshot_request;
  logic [3:0]  snapshot_index;
  logic        snapshot_ack;
  logic [31:0] snapshot;
  logic        config_request;
  logic        config_correct_enable;
  logic [11:0] config_replay_timeout;
  logic        config_ack;

  apb_regs u_apb_regs (
    .clk                   (apb_clk),
    .rst                   (apb_rst),
    .core_in_reset         (apb_core_in_reset),
    .apb_paddr             (apb_paddr),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .snapshot_request      (snapshot_request),
    .snapshot_index        (snapshot_index),
    .snapshot_ack          (snapshot_ack),
    .snapshot              (snapshot),
    .config_request        (config_request),
    .config_correct_enable (config_correct_enable),
    .config_replay_timeout (config_replay_timeout),
    .config_ack            (config_ack)
  );

  core_regs u_core_regs (
    .clk                   (core_clk),
    .rst                   (core_rst),
    .slot_phase            (slot_phase),
    .events                (events),
    .status_link_state     (status_link_state),
    .status_nak_pending    (status_nak_pending),
    .status_expected       (status_expected),
    .status_next           (status_next),
    .status_unacked        (status_unacked),
    .snapshot_request      (snapshot_request),
    .snapshot_index        (snapshot_index),
    .snapshot_ack          (snapshot_ack),
    .snapshot              (snapshot),
    .config_request        (config_request),
    .config_correct_enable (config_correct_enable),
    .config_replay_timeout (config_replay_timeout),
    .config_ack            (config_ack),
    .cfg_correct_enable    (cfg_correct_enable),
    .cfg_replay_timeout    (cfg_replay_timeout)
  );

  // SCAN
  // The chains are stitched after synthesis, so scan_in has no load here.
  assign scan_out = 16'd0;

endmodule
