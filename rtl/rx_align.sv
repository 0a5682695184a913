// Pairs the two elastic buffers into 512-bit receive beats on the slot grid.
module rx_align (
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   slot_phase,
  input  logic         flit_ready0,
  input  logic         flit_ready1,
  input  logic         framed0,
  input  logic         framed1,
  input  logic [255:0] read_data0,
  input  logic [255:0] read_data1,
  output logic         flit_read,
  output logic         flit_drop0,
  output logic         flit_drop1,
  output logic [511:0] rx_beat,
  output logic         rx_flit,
  output logic         rx_aligned
);

  // A flit seen alone at this many slot starts in a row is discarded at the last, and while that buffer stays
  // alone one flit is discarded at every slot start after it, so that a buffer whose partner's clock has
  // stopped drains as fast as it fills.
  localparam logic [1:0] LONE_LIMIT = 2'd3;

  // SLOT START
  logic       slot_start;
  logic       alone0;
  logic       alone1;
  logic [1:0] lone_count0;
  logic [1:0] lone_count1;
  logic       read_in_slot;
  logic       framed_seen;    // both domains were framed at an earlier slot start

  assign slot_start = slot_phase == 2'd2;
  assign alone0 = flit_ready0 && !flit_ready1;
  assign alone1 = flit_ready1 && !flit_ready0;
  assign flit_read = slot_start && flit_ready0 && flit_ready1;
  assign flit_drop0 = slot_start && alone0 && lone_count0 == LONE_LIMIT - 2'd1;
  assign flit_drop1 = slot_start && alone1 && lone_count1 == LONE_LIMIT - 2'd1;

  // A discard can take the partner of a flit that the other buffer publishes just after the slot start, which
  // leaves the modules paired one flit apart. The pairing is trusted again only once a slot start finds both
  // buffers empty, as in the empty slots of the answer state, and the link goes up on an answer flit only then.
  // A buffer is also empty while its receive domain is in reset, and a domain that leaves reset while the far end
  // sends can count beats from mid-flit or start a flit after its partner. Such a slot start counts only once both
  // domains have seen an empty beat, and at a slot start after the one that first sees it, since the flag crosses
  // a cycle ahead of a flit finished just before that beat.
  always_ff @(posedge clk) begin
    if (rst) begin
      lone_count0 <= 2'd0;
      lone_count1 <= 2'd0;
      read_in_slot <= 1'b0;
      rx_flit <= 1'b0;
      framed_seen <= 1'b0;
      rx_aligned <= 1'b0;
    end else begin
      if (!framed0 || !framed1) begin
        framed_seen <= 1'b0;
        rx_aligned <= 1'b0;
      end else if (slot_start) begin
        framed_seen <= 1'b1;
        if (flit_drop0 || flit_drop1) begin
          rx_aligned <= 1'b0;
        end else if (framed_seen && !flit_ready0 && !flit_ready1) begin
          rx_aligned <= 1'b1;
        end
      end
      if (slot_start) begin
        lone_count0 <= !alone0 ? 2'd0 : flit_drop0 ? lone_count0 : lone_count0 + 2'd1;
        lone_count1 <= !alone1 ? 2'd0 : flit_drop1 ? lone_count1 : lone_count1 + 2'd1;
        read_in_slot <= flit_read;
      end
      if (slot_phase == 2'd0) begin
        rx_flit <= read_in_slot;
      end
    end
  end

  // LANE MAPPING
  logic [511:0] beat;

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      beat[8 * l +: 8] = read_data0[16 * l +: 8];
      beat[8 * (l + 32) +: 8] = read_data0[16 * l + 8 +: 8];
      beat[8 * (l + 16) +: 8] = read_data1[16 * l +: 8];
      beat[8 * (l + 48) +: 8] = read_data1[16 * l + 8 +: 8];
    end
  end

  // EB READ REGISTER
  always_ff @(posedge clk) begin
    rx_beat <= beat;
  end

endmodule
