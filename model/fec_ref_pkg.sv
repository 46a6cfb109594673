package fec_ref_pkg;

  // FLIT FORMAT
  localparam int FLIT_BYTES    = 256;
  localparam int PAYLOAD_BYTES = 236;
  localparam int PAYLOAD_FIRST = 6;
  localparam int CRC_FIRST     = 242;
  localparam int CHECK_FIRST   = 250;

  localparam logic [63:0] CRC_POLY = 64'h42F0E1EBA9EA3693;
  localparam logic [8:0]  GF_POLY  = 9'h11D;

  typedef logic [2047:0] flit_t;
  typedef logic [511:0] beat_t;
  typedef logic [PAYLOAD_BYTES*8-1:0] payload_t;
  typedef logic [33:0] log_entry_t;

  localparam logic [1:0] KIND_NOP       = 2'd0;
  localparam logic [1:0] KIND_PAYLOAD   = 2'd1;
  localparam logic [1:0] KIND_INIT      = 2'd2;
  localparam logic [1:0] KIND_INIT_SEEN = 2'd3;

  typedef struct packed {
    logic [5:0] zero;
    logic [9:0] bypass_seq;
    logic [3:0] echo;
    logic [9:0] ack;
    logic [9:0] seq;
    logic [3:0] nak;
    logic       announce;
    logic       vote;
    logic [1:0] kind;
  } header_t;

  // Outcome per codeword
  localparam logic [1:0] CW_CLEAN         = 2'd0;
  localparam logic [1:0] CW_CORRECTED     = 2'd1;
  localparam logic [1:0] CW_UNCORRECTABLE = 2'd2;

  typedef struct packed {
    flit_t           corrected;
    logic [2:0][7:0] s0;
    logic [2:0][7:0] s1;
    logic [2:0][1:0] outcome;
    logic [2:0][7:0] index;
    logic            fec_good;
    logic            raw_good;
    logic            any_corrected;
  } decode_t;

  // BYTE AND BEAT ACCESS
  function automatic logic [7:0] get_byte(flit_t flit, int index);
    return flit[8*index +: 8];
  endfunction

  function automatic flit_t set_byte(flit_t flit, int index, logic [7:0] value);
    flit[8*index +: 8] = value;
    return flit;
  endfunction

  function automatic beat_t get_beat(flit_t flit, int beat);
    return flit[512*beat +: 512];
  endfunction

  function automatic header_t get_header(flit_t flit);
    return header_t'(flit[47:0]);
  endfunction

  function automatic payload_t get_payload(flit_t flit);
    return flit[8*PAYLOAD_FIRST +: PAYLOAD_BYTES*8];
  endfunction

  // CRC-64
  function automatic logic [63:0] crc64_byte(logic [63:0] crc, logic [7:0] data);
    crc = crc ^ {data, 56'd0};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      crc = crc[63] ? ((crc << 1) ^ CRC_POLY) : (crc << 1);
    return crc;
  endfunction

  // Byte-wise tables, filled on first use
  logic [63:0] crc_table[256];
  logic [7:0]  gf_exp_table[512];
  int          gf_log_table[256];
  bit          tables_ready = 1'b0;

  function automatic void fill_tables();
    logic [7:0] power = 8'd1;
    for (int value = 0; value < 256; value++)
      crc_table[value] = crc64_byte('0, 8'(value));
    gf_log_table[0] = -1;
    for (int exponent = 0; exponent < 255; exponent++) begin
      gf_exp_table[exponent] = power;
      gf_exp_table[exponent + 255] = power;
      gf_log_table[power] = exponent;
      power = gf_mul_slow(power, 8'h02);
    end
    gf_exp_table[510] = gf_exp_table[0];
    gf_exp_table[511] = gf_exp_table[1];
    tables_ready = 1'b1;
  endfunction

  function automatic logic [63:0] crc64_flit(flit_t flit);
    logic [63:0] crc = '1;
    if (!tables_ready)
      fill_tables();
    for (int index = 0; index < CRC_FIRST; index++)
      crc = (crc << 8) ^ crc_table[crc[63:56] ^ flit[8*index +: 8]];
    return crc;
  endfunction

  function automatic logic [63:0] crc_field(flit_t flit);
    logic [63:0] value;
    for (int index = 0; index < 8; index++)
      value[63-8*index -: 8] = flit[8*(CRC_FIRST+index) +: 8];
    return value;
  endfunction

  function automatic flit_t set_crc_field(flit_t flit, logic [63:0] value);
    for (int index = 0; index < 8; index++)
      flit[8*(CRC_FIRST+index) +: 8] = value[63-8*index -: 8];
    return flit;
  endfunction

  function automatic logic crc_ok(flit_t flit);
    return crc64_flit(flit) == crc_field(flit);
  endfunction

  // GF(2^8)
  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    if (a == 0 || b == 0)
      return 8'd0;
    if (!tables_ready)
      fill_tables();
    return gf_exp_table[gf_log_table[a] + gf_log_table[b]];
  endfunction

  function automatic logic [7:0] gf_mul_slow(logic [7:0] a, logic [7:0] b);
    logic [8:0] acc = '0;
    logic [8:0] shifted = {1'b0, a};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index])
        acc = acc ^ shifted;
      shifted = shifted << 1;
      if (shifted[8])
        shifted = shifted ^ GF_POLY;
    end
    return acc[7:0];
  endfunction

  function automatic logic [7:0] gf_alpha_pow(int power);
    logic [7:0] value = 8'd1;
    for (int step = 0; step < power % 255; step++)
      value = gf_mul(value, 8'h02);
    return value;
  endfunction

  // Discrete logarithm to base alpha, of a nonzero argument
  function automatic int gf_log(logic [7:0] value);
    if (!tables_ready)
      fill_tables();
    return gf_log_table[value];
  endfunction

  // REED-SOLOMON CODEWORDS
  // Codeword c ends at byte last_index(c), the coefficient of x^0
  function automatic int last_index(int codeword);
    case (codeword)
      0:       return 255;
      1:       return 253;
      default: return 254;
    endcase
  endfunction

  function automatic int symbol_count(int codeword);
    return (codeword == 0) ? 86 : 85;
  endfunction

  function automatic int byte_of_power(int codeword, int power);
    return last_index(codeword) - 3*power;
  endfunction

  function automatic flit_t rs_encode(flit_t flit);
    for (int codeword = 0; codeword < 3; codeword++) begin
      logic [7:0] high = '0;
      logic [7:0] low = '0;
      for (int index = codeword; index < CHECK_FIRST; index += 3) begin
        logic [7:0] feedback = flit[8*index +: 8] ^ high;
        high = low ^ gf_mul(feedback, 8'h03);
        low  = gf_mul(feedback, 8'h02);
      end
      flit[8*byte_of_power(codeword, 1) +: 8] = high;
      flit[8*byte_of_power(codeword, 0) +: 8] = low;
    end
    return flit;
  endfunction

  function automatic logic [15:0] rs_syndromes(flit_t flit, int codeword);
    logic [7:0] s0 = '0;
    logic [7:0] s1 = '0;
    for (int index = codeword; index < FLIT_BYTES; index += 3) begin
      s0 = s0 ^ flit[8*index +: 8];
      s1 = gf_mul(s1, 8'h02) ^ flit[8*index +: 8];
    end
    return {s1, s0};
  endfunction

  function automatic decode_t decode(flit_t raw);
    decode_t result;
    result.corrected = raw;
    result.any_corrected = 1'b0;
    result.fec_good = 1'b1;
    for (int codeword = 0; codeword < 3; codeword++) begin
      logic [15:0] syndromes = rs_syndromes(raw, codeword);
      logic [7:0] s0 = syndromes[7:0];
      logic [7:0] s1 = syndromes[15:8];
      result.s0[codeword] = s0;
      result.s1[codeword] = s1;
      result.index[codeword] = 8'hFF;
      if (s0 == 0 && s1 == 0) begin
        result.outcome[codeword] = CW_CLEAN;
        result.index[codeword] = 8'h00;
      end else if (s0 != 0 && s1 != 0) begin
        int power = (gf_log(s1) - gf_log(s0) + 255) % 255;
        if (power < symbol_count(codeword)) begin
          int index = byte_of_power(codeword, power);
          result.outcome[codeword] = CW_CORRECTED;
          result.index[codeword] = 8'(index);
          result.corrected[8*index +: 8] = raw[8*index +: 8] ^ s0;
          result.any_corrected = 1'b1;
        end else begin
          result.outcome[codeword] = CW_UNCORRECTABLE;
          result.fec_good = 1'b0;
        end
      end else begin
        result.outcome[codeword] = CW_UNCORRECTABLE;
        result.fec_good = 1'b0;
      end
    end
    if (!crc_ok(result.corrected))
      result.fec_good = 1'b0;
    result.raw_good = crc_ok(raw);
    return result;
  endfunction

  function automatic log_entry_t log_entry(decode_t result, int codeword, logic [9:0] seq);
    return {seq, result.index[codeword], result.s1[codeword], result.s0[codeword]};
  endfunction

  // FLIT BUILDING
  function automatic flit_t make_flit(header_t header, payload_t payload);
    flit_t flit = '0;
    flit[47:0] = header;
    flit[8*PAYLOAD_FIRST +: PAYLOAD_BYTES*8] = payload;
    flit = set_crc_field(flit, crc64_flit(flit));
    return rs_encode(flit);
  endfunction

  // Format rules of a transmitted header, with the reason for the first one broken
  function automatic string header_fault(flit_t flit);
    header_t header = get_header(flit);
    if (header.zero != 0)
      return "header bits 47:42 not zero";
    if (header.kind == KIND_INIT || header.kind == KIND_INIT_SEEN) begin
      if (flit[47:2] != 0)
        return "INIT flit with a field other than type set";
      if (get_payload(flit) != 0)
        return "INIT flit with a payload";
    end
    if (header.kind == KIND_NOP) begin
      if (header.seq != 0)
        return "NOP flit with a sequence number";
      if (get_payload(flit) != 0)
        return "NOP flit with a payload";
    end
    return "";
  endfunction

  function automatic string kind_name(logic [1:0] kind);
    case (kind)
      KIND_NOP:     return "NOP";
      KIND_PAYLOAD: return "PAYLOAD";
      KIND_INIT:    return "INIT";
      default:      return "INIT_SEEN";
    endcase
  endfunction

endpackage
