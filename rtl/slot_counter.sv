// Free-running four-cycle slot phase shared by every core-domain unit.
module slot_counter (
  input  logic       clk,
  input  logic       rst,
  output logic [1:0] slot_phase
);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_phase <= 2'd0;
    end else begin
      slot_phase <= slot_phase + 2'd1;
    end
  end

endmodule
