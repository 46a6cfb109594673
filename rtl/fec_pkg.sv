// Flit format, code constants and field helpers shared by the units.
package fec_pkg;

  // FLIT GEOMETRY
  localparam int BEAT_BITS     = 512;
  localparam int BEATS         = 4;
  localparam int FLIT_BYTES    = 256;
  localparam int HEADER_BYTES  = 6;
  localparam int CRC_FIRST     = 242;
  localparam int CHECK_FIRST   = 250;
  localparam int SEQ_BITS      = 10;
  localparam int NAK_BITS      = 4;

  // PRODUCT
  // The speed grade keeps the same round trip at 1.125 GHz, so it takes 192 flits
`ifdef SPEED_GRADE_36G
  localparam int REPLAY_FLITS  = 192;
`else
  localparam int REPLAY_FLITS  = 128;
`endif
  localparam int REPLAY_TIMEOUT_RESET = 6 * REPLAY_FLITS;   // 1.5 times the time to send a full ring

  // HEADER FIELDS
  localparam int HDR_TYPE_LSB     = 0;
  localparam int HDR_VOTE         = 2;
  localparam int HDR_ANNOUNCE     = 3;
  localparam int HDR_NAK_LSB      = 4;
  localparam int HDR_SEQ_LSB      = 8;
  localparam int HDR_ACK_LSB      = 18;
  localparam int HDR_ECHO_LSB     = 28;
  localparam int HDR_BYPASS_LSB   = 32;

  localparam logic [1:0] TYPE_NOP       = 2'd0;
  localparam logic [1:0] TYPE_PAYLOAD   = 2'd1;
  localparam logic [1:0] TYPE_INIT      = 2'd2;
  localparam logic [1:0] TYPE_INIT_SEEN = 2'd3;

  localparam logic [1:0] LINK_INIT_WAIT = 2'd0;
  localparam logic [1:0] LINK_INIT_SEEN = 2'd1;
  localparam logic [1:0] LINK_RUN       = 2'd2;

  // CRC-64/ECMA-182, NON-REFLECTED
  localparam logic [63:0] CRC_POLY = 64'h42F0_E1EB_A9EA_3693;
  localparam logic [63:0] CRC_INIT = 64'hFFFF_FFFF_FFFF_FFFF;

  // GF(2^8), FIELD POLYNOMIAL 0x11D, ALPHA = 0x02
  localparam logic [8:0] GF_POLY = 9'h11D;

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'd0;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product = product ^ shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? GF_POLY[7:0] : 8'd0);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_alpha_pow(input int power);
    logic [7:0] value;
    value = 8'd1;
    for (int i = 0; i < power; i++)
      value = {value[6:0], 1'b0} ^ (value[7] ? GF_POLY[7:0] : 8'd0);
    return value;
  endfunction

  // Codeword of a byte index, and its power of x within that codeword
  function automatic int rs_codeword(input int byte_index);
    return byte_index % 3;
  endfunction

  function automatic int rs_power(input int byte_index);
    int last;
    last = (byte_index % 3 == 0) ? 255 : ((byte_index % 3 == 1) ? 253 : 254);
    return (last - byte_index) / 3;
  endfunction

  // RECEIVE PATH

  // x^exponent modulo the CRC polynomial
  function automatic logic [63:0] crc_power(input int exponent);
    logic [63:0] value;
    value = 64'd1;
    for (int i = 0; i < exponent; i++)
      value = {value[62:0], 1'b0} ^ (value[63] ? CRC_POLY : 64'd0);
    return value;
  endfunction

  // Residue weight of an error byte: CRC(corrected) = CRC(raw) ^ value * x^(8*(249 - index)).
  // The same weight covers bytes 242 to 249, because the CRC field sits just past the message.
  function automatic logic [63:0] crc_byte_weight(input int byte_index);
    if (byte_index >= CHECK_FIRST)
      return 64'd0;
    return crc_power(8 * (CHECK_FIRST - 1 - byte_index));
  endfunction

endpackage
