package frt_codec;

  typedef bit [7:0] flit_t[256];

  localparam bit [63:0] CRC_POLY = 64'h42F0E1EBA9EA3693;
  localparam int PAYLOAD_BYTES = 236;
  localparam int MAX_DWORDS = 59;

  // ACK/NAK types
  localparam bit [1:0] AK_NONE = 2'd0;
  localparam bit [1:0] AK_ACK = 2'd1;
  localparam bit [1:0] AK_NAK = 2'd2;

  // DECODE RESULTS
  localparam int FEC_CLEAN = 0;
  localparam int FEC_CORRECTED = 1;
  localparam int FEC_UNCORRECTABLE = 2;

  // TABLES
  bit [7:0] gf_exp[0:511];
  int gf_log[0:255];
  bit [63:0] crc_table[0:255];
  bit [7:0] secded_col[0:63];
  bit [7:0] secded_byte[0:7][0:255];     // check bits of one data byte of a group
  bit [7:0] field_delta[0:12][0:15];
  bit tables_ready = 0;

  // Each bench fills the tables once at time 0. The codec functions do not check, because a check on every flit
  // costs a tenth of the run time in Verilator, which inlines the filling.
  function automatic void build_tables();
    if (!tables_ready) fill_tables();
  endfunction

  function automatic void fill_tables();
    bit [8:0] x;
    int d;
    flit_t zero, one;
    x = 9'd1;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i] = x[7:0];
      gf_exp[i + 255] = x[7:0];
      gf_log[x[7:0]] = i;
      x = x << 1;
      if (x[8]) x = x ^ 9'h11D;
    end
    gf_exp[510] = gf_exp[0];
    gf_exp[511] = gf_exp[1];
    gf_log[0] = -1;

    for (int b = 0; b < 256; b++) begin
      bit [63:0] c;
      c = {b[7:0], 56'h0};
      for (int k = 0; k < 8; k++) c = c[63] ? ((c << 1) ^ CRC_POLY) : (c << 1);
      crc_table[b] = c;
    end

    d = 0;
    for (int v = 0; v < 256; v++)
      if ($countones(v[7:0]) == 3) begin
        secded_col[d] = v[7:0];
        d++;
      end
    for (int v = 0; v < 256 && d < 64; v++)
      if ($countones(v[7:0]) == 5) begin
        secded_col[d] = v[7:0];
        d++;
      end
    for (int k = 0; k < 8; k++)
      for (int v = 0; v < 256; v++) begin
        secded_byte[k][v] = 0;
        for (int b = 0; b < 8; b++)
          if (v[b]) secded_byte[k][v] ^= secded_col[8 * k + b];
      end
    tables_ready = 1;

    // Field bit k changes bytes 3 and 4 and, through CRC and FEC, bytes 242 to 255.
    zero = '{default: 0};
    zero = seal(zero);
    for (int k = 0; k < 13; k++) begin
      one = '{default: 0};
      one[(24 + k) / 8] = 8'(1 << ((24 + k) % 8));
      one = seal(one);
      field_delta[k][0] = one[3] ^ zero[3];
      field_delta[k][1] = one[4] ^ zero[4];
      for (int b = 0; b < 14; b++) field_delta[k][2 + b] = one[242 + b] ^ zero[242 + b];
    end
  endfunction

  // CRC-64/WE
  function automatic bit [63:0] crc_bytes(bit [7:0] data[], int count);
    bit [63:0] c;
    c = '1;
    for (int b = 0; b < count; b++) c = (c << 8) ^ crc_table[c[63:56] ^ data[b]];
    return ~c;
  endfunction

  function automatic bit [63:0] flit_crc(const ref flit_t f);
    bit [63:0] c;
    c = '1;
    for (int b = 0; b < 242; b++) c = (c << 8) ^ crc_table[c[63:56] ^ f[b]];
    return ~c;
  endfunction

  function automatic void put_crc(ref flit_t f);
    bit [63:0] c;
    c = flit_crc(f);
    for (int k = 0; k < 8; k++) f[242 + k] = c[63 - 8 * k -: 8];
  endfunction

  function automatic bit crc_good(const ref flit_t f);
    bit [63:0] c;
    c = flit_crc(f);
    for (int k = 0; k < 8; k++)
      if (f[242 + k] != c[63 - 8 * k -: 8]) return 0;
    return 1;
  endfunction

  // REED-SOLOMON INTERLEAVES
  function automatic int fec_last(int i);
    return (i == 0) ? 255 : (i == 1) ? 253 : 254;
  endfunction

  function automatic int fec_length(int i);
    return (i == 0) ? 86 : 85;
  endfunction

  function automatic void syndromes(const ref flit_t f, input int i, output bit [7:0] s0, output bit [7:0] s1);
    bit [7:0] x;
    s0 = 0;
    s1 = 0;
    for (int p = 0, b = fec_last(i); b >= 0; p++, b -= 3) begin
      x = f[b];
      s0 ^= x;
      if (x != 0) s1 ^= gf_exp[gf_log[x] + p];
    end
  endfunction

  function automatic void put_fec(ref flit_t f);
    bit [7:0] s0, s1, c1;
    int last;
    for (int i = 0; i < 3; i++) begin
      last = fec_last(i);
      f[last - 3] = 0;
      f[last] = 0;
      syndromes(f, i, s0, s1);
      // c1 (alpha + 1) = s0 + s1, with alpha + 1 = 0x03
      c1 = (s0 ^ s1) == 0 ? 8'h00 : gf_exp[gf_log[s0 ^ s1] + 255 - gf_log[8'h03]];
      f[last - 3] = c1;
      f[last] = s0 ^ c1;
    end
  endfunction

  function automatic flit_t seal(flit_t f);
    put_crc(f);
    put_fec(f);
    return f;
  endfunction

  function automatic bit fec_clean(const ref flit_t f);
    bit [7:0] s0, s1;
    for (int i = 0; i < 3; i++) begin
      syndromes(f, i, s0, s1);
      if (s0 != 0 || s1 != 0) return 0;
    end
    return 1;
  endfunction

  function automatic int fec_decode(ref flit_t f, input bit correct_enable);
    bit [7:0] s0, s1;
    int p, result;
    result = FEC_CLEAN;
    for (int i = 0; i < 3; i++) begin
      syndromes(f, i, s0, s1);
      if (s0 == 0 && s1 == 0) continue;
      if (!correct_enable || s0 == 0 || s1 == 0) return FEC_UNCORRECTABLE;
      p = (gf_log[s1] - gf_log[s0] + 255) % 255;
      if (p >= fec_length(i)) return FEC_UNCORRECTABLE;
      f[fec_last(i) - 3 * p] ^= s0;
      result = FEC_CORRECTED;
    end
    return result;
  endfunction

  // HEADER
  function automatic bit [47:0] header(const ref flit_t f);
    return {f[5], f[4], f[3], f[2], f[1], f[0]};
  endfunction

  function automatic void put_header(ref flit_t f, input bit [47:0] h);
    for (int b = 0; b < 6; b++) f[b] = h[8 * b +: 8];
  endfunction

  function automatic bit [1:0] flit_type(const ref flit_t f);
    return f[0][1:0];
  endfunction

  function automatic int flit_length(const ref flit_t f);
    return int'(f[0][7:2]);
  endfunction

  function automatic int flit_offset(const ref flit_t f);
    return int'(f[1][3:0]);
  endfunction

  function automatic bit flit_present(const ref flit_t f);
    return f[1][4];
  endfunction

  function automatic int flit_seq(const ref flit_t f);
    return int'({f[2], f[1][7:6]});
  endfunction

  function automatic bit [12:0] flit_field(const ref flit_t f);
    return {f[4][4:0], f[3]};
  endfunction

  function automatic bit [12:0] make_field(bit [1:0] kind, int seq, bit gen);
    return {gen, seq[9:0], kind};
  endfunction

  function automatic bit [1:0] field_kind(bit [12:0] field);
    return field[1:0];
  endfunction

  function automatic int field_seq(bit [12:0] field);
    return int'(field[11:2]);
  endfunction

  function automatic bit field_gen(bit [12:0] field);
    return field[12];
  endfunction

  // Insert a field into a sealed flit by the linear contribution of each field bit alone.
  function automatic void put_field(ref flit_t f, input bit [12:0] field);
    bit [12:0] change;
    change = flit_field(f) ^ field;
    for (int k = 0; k < 13; k++)
      if (change[k]) begin
        f[3] ^= field_delta[k][0];
        f[4] ^= field_delta[k][1];
        for (int b = 0; b < 14; b++) f[242 + b] ^= field_delta[k][2 + b];
      end
  endfunction

  function automatic flit_t build_flit(bit [1:0] kind, int dwords, int offset, bit present, int seq,
                                       bit [12:0] field, const ref bit [7:0] payload[PAYLOAD_BYTES]);
    flit_t f;
    bit [47:0] h;
    f = '{default: 0};
    h = '0;
    h[1:0] = kind;
    h[7:2] = dwords[5:0];
    h[11:8] = offset[3:0];
    h[12] = present;
    h[23:14] = seq[9:0];
    h[36:24] = field;
    put_header(f, h);
    for (int b = 0; b < 4 * dwords; b++) f[6 + b] = payload[b];
    put_crc(f);
    put_fec(f);
    return f;
  endfunction

  // LANES
  function automatic void flit_to_lanes(const ref flit_t f, input int k, output bit [255:0] data0,
                                        output bit [255:0] data1);
    int b;
    b = 64 * k;
    for (int l = 15; l >= 0; l--) begin
      data0 = {data0[239:0], f[b + l + 32], f[b + l]};
      data1 = {data1[239:0], f[b + l + 48], f[b + l + 16]};
    end
  endfunction

  function automatic void lanes_to_flit(ref flit_t f, input int k, input bit [255:0] data0, input bit [255:0] data1);
    int b;
    b = 64 * k;
    for (int l = 0; l < 16; l++) begin
      f[b + l] = data0[7:0];
      f[b + l + 32] = data0[15:8];
      f[b + l + 16] = data1[7:0];
      f[b + l + 48] = data1[15:8];
      data0 = data0 >> 16;
      data1 = data1 >> 16;
    end
  endfunction

  // SEC-DED
  function automatic bit [7:0] secded(bit [63:0] data);
    bit [7:0] check;
    check = 0;
    for (int k = 0; k < 8; k++) check ^= secded_byte[k][data[8 * k +: 8]];
    return check;
  endfunction

  function automatic bit [63:0] host_ecc(bit [511:0] data);
    bit [63:0] ecc;
    for (int g = 0; g < 8; g++) begin
      ecc = {secded(data[63:0]), ecc[63:8]};
      data = data >> 64;
    end
    return ecc;
  endfunction

  // STREAM WORDS
  // Bytes 0 to 3 hold the word index and byte 4 the stream tag, so a spliced or shifted word never matches.
  function automatic void stream_bytes(int tag, int index, ref bit [7:0] w[64]);
    bit [31:0] x;
    {w[3], w[2], w[1], w[0]} = index;
    w[4] = tag[7:0];
    x = index * 32'h9E3779B1 ^ (tag + 1) * 32'h85EBCA6B;
    if (x == 0) x = 32'h1;
    for (int b = 5; b < 64; b++) begin
      x ^= x << 13;
      x ^= x >> 17;
      x ^= x << 5;
      w[b] = x[7:0] ^ x[15:8];
    end
  endfunction

  function automatic bit [511:0] stream_word(int tag, int index);
    bit [7:0] w[64];
    bit [511:0] v;
    stream_bytes(tag, index, w);
    for (int b = 63; b >= 0; b--) v = {v[503:0], w[b]};
    return v;
  endfunction

endpackage
