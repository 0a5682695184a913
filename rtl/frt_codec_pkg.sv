// Code constants and the functions that derive the CRC and FEC matrices at elaboration.
package frt_codec_pkg;

  // CRC-64/WE
  localparam logic [63:0] CRC_POLY = 64'h42F0E1EBA9EA3693;
  localparam logic [63:0] CRC_INIT = '1;
  localparam int CRC_BYTES = 242;

  // A beat step takes bytes 50 to 63 of the previous beat ahead of bytes 0 to 49 of its own beat.
  // The 242 CRC bytes then fill four steps exactly and the check field never enters a step.
  localparam int CARRY_BYTES = 14;
  localparam int STEP_BYTES = 64 - CARRY_BYTES;

  // GF(2^8) with x^8+x^4+x^3+x^2+1
  localparam logic [7:0] GF_REDUCE = 8'h1D;

  typedef logic [7:0][7:0] gf_matrix_t;  // row o lists the input bits of output bit o

  // CRC ARITHMETIC
  function automatic logic [63:0] crc_times_x(logic [63:0] value);
    return {value[62:0], 1'b0} ^ (value[63] ? CRC_POLY : 64'd0);
  endfunction

  function automatic logic [63:0] crc_divide_x(logic [63:0] value);
    // Bit 0 of the polynomial is set, so bit 0 shows whether the feedback was taken.
    if (value[0])
      return {1'b1, value[63:1] ^ CRC_POLY[63:1]};
    return {1'b0, value[63:1]};
  endfunction

  // Register value that reaches CRC_INIT after the zero carry bytes of the first step
  function automatic logic [63:0] crc_start();
    logic [63:0] value;
    value = CRC_INIT;
    for (int n = 0; n < 8 * CARRY_BYTES; n++)
      value = crc_divide_x(value);
    return value;
  endfunction

  // Bit of a beat that the CRC takes as its t-th bit, bytes in order and MSB first
  function automatic int stream_bit(int t);
    return 8 * (t / 8) + 7 - t % 8;
  endfunction

  // One 64-byte step, inputs {beat[511:0], state[63:0]}
  function automatic logic [63:0][575:0] crc_step_matrix();
    logic [63:0][575:0] matrix;
    logic [63:0] power;
    for (int o = 0; o < 64; o++)
      matrix[o] = '0;
    power = 64'd1;

    // Column of an input is x^n mod P, n counting the bits that follow it plus 64 for a data bit
    for (int n = 0; n < 576; n++) begin
      for (int o = 0; o < 64; o++) begin
        if (n >= 512)
          matrix[o][n - 512] = power[o];
        if (n >= 64)
          matrix[o][64 + stream_bit(575 - n)] = power[o];
      end
      power = crc_times_x(power);
    end
    return matrix;
  endfunction

  // GF ARITHMETIC
  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product ^= shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? GF_REDUCE : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_raise(logic [7:0] base, int exponent);
    logic [7:0] value;
    logic [7:0] square;
    int e;
    value = 8'h01;
    square = base;
    e = ((exponent % 255) + 255) % 255;
    for (int i = 0; i < 8; i++) begin
      if (e[i])
        value = gf_mul(value, square);
      square = gf_mul(square, square);
    end
    return value;
  endfunction

  function automatic logic [7:0] gf_power(int exponent);
    return gf_raise(8'h02, exponent);
  endfunction

  function automatic logic [7:0] gf_inverse(logic [7:0] a);
    return gf_raise(a, 254);
  endfunction

  function automatic gf_matrix_t gf_matrix(logic [7:0] factor);
    gf_matrix_t matrix;
    logic [7:0] column;
    for (int k = 0; k < 8; k++) begin
      column = gf_mul(8'(1 << k), factor);
      for (int o = 0; o < 8; o++)
        matrix[o][k] = column[o];
    end
    return matrix;
  endfunction

  function automatic logic [7:0] gf_apply(gf_matrix_t matrix, logic [7:0] value);
    logic [7:0] result;
    for (int o = 0; o < 8; o++)
      result[o] = ^(matrix[o] & value);
    return result;
  endfunction

  // alpha^scale / x for x = 1 to 255, entry 0 unused
  function automatic logic [255:0][7:0] gf_inverse_table(int scale);
    logic [255:0][7:0] table_value;
    logic [7:0] value;
    logic [7:0] entry;
    table_value = '0;
    value = 8'h01;
    entry = gf_power(scale);
    for (int e = 0; e < 255; e++) begin
      table_value[value] = entry;
      value = gf_mul(value, 8'h02);
      entry = gf_mul(entry, gf_power(-1));
    end
    return table_value;
  endfunction

  // Written as a decoder and OR terms, so synthesis sees plain logic and no memory
  function automatic logic [7:0] table_lookup(logic [255:0][7:0] table_value, logic [7:0] x);
    logic [7:0] result;
    result = '0;
    for (int v = 0; v < 256; v++)
      result |= x == 8'(v) ? table_value[v] : 8'h00;
    return result;
  endfunction

  // Product of two variables as AND terms and XORs
  function automatic logic [7:0] gf_multiply(logic [7:0] a, logic [7:0] b);
    logic [14:0] wide;
    wide = '0;
    for (int i = 0; i < 8; i++)
      for (int k = 0; k < 8; k++)
        wide[i + k] ^= a[i] & b[k];
    for (int m = 14; m >= 8; m--)
      wide[m - 8 +: 9] ^= {9{wide[m]}} & {1'b1, GF_REDUCE};
    return wide[7:0];
  endfunction

  // FEC LAYOUT
  function automatic int interleave_last(int interleave);
    return interleave == 0 ? 255 : interleave == 1 ? 253 : 254;
  endfunction

  function automatic int interleave_length(int interleave);
    return interleave == 0 ? 86 : 85;
  endfunction

  function automatic int byte_position(int b);
    return (interleave_last(b % 3) - b) / 3;
  endfunction

  // SYNDROME STEP
  // Lane j of a beat lies in interleave (j + k) mod 3 in beat k, since 64 mod 3 is 1. Lanes of
  // one residue r = j mod 3 always share an interleave, and in every beat the position of lane
  // j is that of lane r less j / 3. A step therefore sums each residue class with the weight
  // alpha^-(j/3), shifts the partial sums one class down and scales them to the new beat.

  // Rows 8r+o give the plain sum of class r, rows 24+8r+o the weighted sum
  function automatic logic [47:0][511:0] syndrome_matrix();
    logic [47:0][511:0] matrix;
    gf_matrix_t weight;
    for (int o = 0; o < 48; o++)
      matrix[o] = '0;
    for (int j = 0; j < 64; j++) begin
      weight = gf_matrix(gf_power(-(j / 3)));
      for (int o = 0; o < 8; o++) begin
        matrix[8 * (j % 3) + o][8 * j + o] = 1'b1;
        for (int k = 0; k < 8; k++)
          matrix[24 + 8 * (j % 3) + o][8 * j + k] = weight[o][k];
      end
    end
    return matrix;
  endfunction

  // Scale of the partial sum moving into class r from the previous beat
  function automatic gf_matrix_t syndrome_rotate(int r);
    return gf_matrix(gf_power(byte_position((r + 1) % 3) - byte_position(64 + r)));
  endfunction

  // Factor from the weighted sum of interleave i after beat 3 to its S1
  function automatic int syndrome_final_exponent(int interleave);
    return byte_position(192 + interleave);
  endfunction

  // ACK/NAK CONTRIBUTION
  // Change of bytes 242 to 255 when header bit 24+n is set, byte 242+u at bits 8u+7 to 8u
  function automatic logic [12:0][111:0] acknak_matrix();
    logic [12:0][111:0] matrix;
    logic [12:0][63:0] crc;
    logic [63:0] power;
    logic [255:0][7:0] change;
    logic [2:0][7:0] s0;
    logic [2:0][7:0] s1;
    logic [7:0] high;
    int header_bit;

    // CRC of a single bit with zero start and no final XOR is x^(64+n) mod P, n counting the
    // bits after it, so one pass backwards from the last CRC byte serves all 13 bits.
    power = CRC_POLY;
    for (int t = 8 * CRC_BYTES - 1; t >= 24; t--) begin
      if (t < 40 && stream_bit(t) >= 24 && stream_bit(t) <= 36)
        crc[stream_bit(t) - 24] = power;
      power = crc_times_x(power);
    end

    for (int n = 0; n < 13; n++) begin
      header_bit = 24 + n;
      change = '0;
      change[header_bit / 8][header_bit % 8] = 1'b1;
      for (int u = 0; u < 8; u++)
        change[CRC_BYTES + u] = crc[n][63 - 8 * u -: 8];

      // check bytes of the change
      s0 = '0;
      s1 = '0;
      for (int b = 0; b < 250; b++) begin
        if (change[b] != 8'h00) begin
          s0[b % 3] ^= change[b];
          s1[b % 3] ^= gf_mul(change[b], gf_power(byte_position(b)));
        end
      end
      for (int b = 250; b < 256; b++) begin
        high = gf_mul(s0[b % 3] ^ s1[b % 3], gf_inverse(8'h03));
        change[b] = byte_position(b) == 1 ? high : s0[b % 3] ^ high;
      end

      for (int u = 0; u < 14; u++)
        matrix[n][8 * u +: 8] = change[CRC_BYTES + u];
    end
    return matrix;
  endfunction

endpackage
