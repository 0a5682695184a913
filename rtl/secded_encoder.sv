// Hsiao (72,64) check byte for one 64-bit group.
module secded_encoder (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // Columns are the weight-3 bytes in ascending order, then the eight smallest of weight 5.
  function automatic logic [7:0][63:0] build_rows();
    logic [7:0][63:0] rows;
    logic [7:0]       value;
    int               column;
    int               weight;
    rows = '0;
    column = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int v = 0; v < 256; v++) begin
        value = v[7:0];
        weight = 0;
        for (int r = 0; r < 8; r++) begin
          weight += int'(value[r]);
        end
        if (weight == 3 + 2 * pass && column < 64) begin
          for (int r = 0; r < 8; r++) begin
            rows[r][column] = value[r];
          end
          column++;
        end
      end
    end
    return rows;
  endfunction

  localparam logic [7:0][63:0] ROWS = build_rows();

  for (genvar r = 0; r < 8; r++) begin : g_check
    assign check[r] = ^(data & ROWS[r]);
  end

endmodule
