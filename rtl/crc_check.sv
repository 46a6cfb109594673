// CRC-64 residue per flit, its correction for the located byte errors, and the flit verdict.
module crc_check
  import fec_pkg::*;
(
  input  logic         clk,

  // BEATS
  input  logic [1:0]   beat_index,
  input  logic [511:0] beat_data,
  input  logic [111:0] previous_tail,
  input  logic         flit_complete,
  input  logic         rx_bypass,

  // LOCATE STAGE
  input  logic [255:0] locate_match,
  input  logic         locate_valid,
  input  logic         locate_fec,
  input  logic [23:0]  syndrome_s0,
  input  logic [2:0]   corrected,
  input  logic [2:0]   uncorrectable,

  // VERDICT
  output logic         verdict_valid,
  output logic         verdict_good,
  output logic         verdict_bypass,
  output logic         verdict_corrected
);

  // The flit is taken as 14 zero bytes followed by bytes 0 to 241, so that the message ends on a beat
  // boundary. Leading zeros do not change a zero-initial CRC, so every beat takes the same step,
  // state * x^512 + virtual beat * x^64. The all-ones start is added once, as a constant, at beat 3.

  // Virtual lane q holds lane q + 50 of the beat before (q < 14), else lane q - 14 of this beat.
  // Its bit r has the power 8*(63 - q) + r in the beat.
  function automatic logic [63:0][511:0] data_rows();
    logic [63:0][511:0] rows;
    logic [63:0] column;
    for (int lane = 0; lane < 64; lane++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        column = crc_power(8 * (63 - lane) + bit_index + 64);
        for (int out = 0; out < 64; out++)
          rows[out][8*lane + bit_index] = column[out];
      end
    end
    return rows;
  endfunction

  function automatic logic [63:0][63:0] state_rows();
    logic [63:0][63:0] rows;
    logic [63:0] column;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      column = crc_power(bit_index + 512);
      for (int out = 0; out < 64; out++)
        rows[out][bit_index] = column[out];
    end
    return rows;
  endfunction

  // Start value carried over the 242 message bytes
  function automatic logic [63:0] start_residue();
    logic [63:0] value;
    value = '0;
    for (int bit_index = 0; bit_index < 64; bit_index++)
      if (CRC_INIT[bit_index])
        value = value ^ crc_power(bit_index + 8 * CRC_FIRST);
    return value;
  endfunction

  // Weight bits that give bit j of x^i * weight
  function automatic logic [7:0][63:0][63:0] shift_rows();
    logic [7:0][63:0][63:0] rows;
    logic [63:0] column;
    for (int shift = 0; shift < 8; shift++) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        column = crc_power(bit_index + shift);
        for (int out = 0; out < 64; out++)
          rows[shift][out][bit_index] = column[out];
      end
    end
    return rows;
  endfunction

  // Byte indexes whose weight has a given residue bit set, per codeword
  function automatic logic [2:0][63:0][255:0] weight_rows();
    logic [2:0][63:0][255:0] rows;
    logic [63:0] weight;
    for (int index = 0; index < FLIT_BYTES; index++) begin
      weight = crc_byte_weight(index);
      for (int c = 0; c < 3; c++)
        for (int out = 0; out < 64; out++)
          rows[c][out][index] = (index % 3 == c) & weight[out];
    end
    return rows;
  endfunction

  localparam logic [63:0][511:0]       DATA_ROWS     = data_rows();
  localparam logic [63:0][63:0]        STATE_ROWS    = state_rows();
  localparam logic [63:0]              START_RESIDUE = start_residue();
  localparam logic [7:0][63:0][63:0]   SHIFT_ROWS    = shift_rows();
  localparam logic [2:0][63:0][255:0]  WEIGHT_ROWS   = weight_rows();

  // RAW CRC PER BEAT
  logic [511:0] virtual_beat;
  logic [63:0]  state;
  logic [63:0]  state_in;
  logic [63:0]  state_step;
  logic [63:0]  crc_field;

  assign virtual_beat = {beat_data[399:0], (beat_index == 2'd0) ? 112'd0 : previous_tail};
  assign state_in     = (beat_index == 2'd0) ? 64'd0 : state;

  always_comb begin
    for (int out = 0; out < 64; out++)
      state_step[out] = (^(virtual_beat & DATA_ROWS[out])) ^ (^(state_in & STATE_ROWS[out]));
  end

  // Bytes 242 to 249 are lanes 50 to 57 of beat 3, most significant first
  always_comb begin
    for (int lane = 0; lane < 8; lane++)
      crc_field[63 - 8*lane -: 8] = beat_data[8*(50 + lane) +: 8];
  end

  // At beat 3 the state becomes the raw residue, the CRC of bytes 0 to 241 added to bytes 242 to 249
  always_ff @(posedge clk) begin
    if (beat_index == 2'd3)
      state <= state_step ^ START_RESIDUE ^ crc_field;
    else
      state <= state_step;
  end

  // CORRECTION WEIGHTS
  logic [63:0]       residue;
  logic [2:0][63:0]  weight;

  always_ff @(posedge clk) begin
    residue <= state;
    for (int c = 0; c < 3; c++)
      for (int out = 0; out < 64; out++)
        weight[c][out] <= |(locate_match & WEIGHT_ROWS[c][out]);
  end

  // CORRECTION TERM
  // Each codeword adds its error value times its weight, reduced modulo the CRC polynomial
  logic [63:0][23:0] correction_terms;
  logic [63:0]       correction;

  always_comb begin
    for (int out = 0; out < 64; out++) begin
      for (int c = 0; c < 3; c++)
        for (int shift = 0; shift < 8; shift++)
          correction_terms[out][8*c + shift] = syndrome_s0[8*c + shift] & (^(weight[c] & SHIFT_ROWS[shift][out]));
      correction[out] = ^correction_terms[out];
    end
  end

  // VERDICT
  logic bypass_flit;
  logic fec_flit;
  logic raw_good;
  logic fec_good;

  assign bypass_flit = flit_complete & rx_bypass;
  assign fec_flit    = locate_valid & locate_fec;
  assign raw_good    = ~(|state);
  assign fec_good    = ~(|uncorrectable) & ~(|(residue ^ correction));

  assign verdict_valid     = bypass_flit | fec_flit;
  assign verdict_good      = (bypass_flit & raw_good) | (fec_flit & fec_good);
  assign verdict_bypass    = bypass_flit;
  assign verdict_corrected = fec_flit & (|corrected);

endmodule
