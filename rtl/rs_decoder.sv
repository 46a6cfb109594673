// Syndromes, single-error location and byte correction for the three interleaved Reed-Solomon codewords.
module rs_decoder
  import fec_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // BEATS
  input  logic [1:0]   beat_index,
  input  logic [511:0] beat_data,
  input  logic         flit_complete,
  input  logic [47:0]  header_raw,
  input  logic         rx_bypass,

  // LOCATE STAGE
  output logic [255:0] locate_match,     // combinational, one bit per byte index
  output logic         locate_valid,
  output logic         locate_fec,
  output logic [23:0]  syndrome_s0,      // codeword c in bits 8c+7:8c
  output logic [23:0]  syndrome_s1,
  output logic [23:0]  error_index,      // corrected byte index, 0xFF otherwise
  output logic [2:0]   corrected,
  output logic [2:0]   uncorrectable,
  output logic [47:0]  header_decoded,

  // WRITE STAGE
  input  logic [1:0]   write_index,
  output logic [511:0] correction_mask
);

  // Lane i of a beat is in class i mod 3, and class m carries codeword (m + beat) mod 3.
  // Within a beat the weights of a class run from alpha^0 at its last lane upwards.
  function automatic int class_last_lane(input int class_index);
    return (class_index == 0) ? 63 : ((class_index == 1) ? 61 : 62);
  endfunction

  function automatic logic [2:0][7:0][511:0] weighted_rows();
    logic [2:0][7:0][511:0] rows;
    logic [7:0] column;
    for (int lane = 0; lane < 64; lane++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        column = gf_mul(gf_alpha_pow((class_last_lane(lane % 3) - lane) / 3), 8'(1 << bit_index));
        for (int class_index = 0; class_index < 3; class_index++)
          for (int out = 0; out < 8; out++)
            rows[class_index][out][8*lane + bit_index] = (lane % 3 == class_index) & column[out];
      end
    end
    return rows;
  endfunction

  function automatic logic [2:0][7:0][511:0] parity_rows();
    logic [2:0][7:0][511:0] rows;
    for (int lane = 0; lane < 64; lane++)
      for (int bit_index = 0; bit_index < 8; bit_index++)
        for (int class_index = 0; class_index < 3; class_index++)
          for (int out = 0; out < 8; out++)
            rows[class_index][out][8*lane + bit_index] = (lane % 3 == class_index) & (out == bit_index);
    return rows;
  endfunction

  // Byte indexes of each codeword (row 8) and those with index bit b set (row b)
  function automatic logic [2:0][8:0][255:0] byte_masks();
    logic [2:0][8:0][255:0] masks;
    for (int index = 0; index < FLIT_BYTES; index++) begin
      for (int c = 0; c < 3; c++) begin
        masks[c][8][index] = index % 3 == c;
        for (int bit_index = 0; bit_index < 8; bit_index++)
          masks[c][bit_index][index] = (index % 3 == c) & index[bit_index];
      end
    end
    return masks;
  endfunction

  localparam logic [2:0][7:0][511:0] WEIGHTED_ROWS = weighted_rows();
  localparam logic [2:0][7:0][511:0] PARITY_ROWS   = parity_rows();
  localparam logic [2:0][8:0][255:0] BYTE_MASKS    = byte_masks();

  logic [2:0][7:0] class_s0;
  logic [2:0][7:0] class_s1;
  logic [2:0][7:0] s0;
  logic [2:0][7:0] s1;
  logic [2:0][7:0] s0_next;
  logic [2:0][7:0] s1_next;

  // CLASS SUMS OF THE BEAT
  always_comb begin
    for (int class_index = 0; class_index < 3; class_index++) begin
      for (int out = 0; out < 8; out++) begin
        class_s0[class_index][out] = ^(beat_data & PARITY_ROWS[class_index][out]);
        class_s1[class_index][out] = ^(beat_data & WEIGHTED_ROWS[class_index][out]);
      end
    end
  end

  // SYNDROME ACCUMULATION
  // Each beat multiplies S1 so far by alpha to the number of symbols that the codeword has in the
  // beat, 22 in class 0 and 21 in the others. Beat 0 starts afresh, so no load enable is needed.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      case (beat_index)
        2'd1: begin
          s0_next[c] = s0[c] ^ class_s0[(c + 2) % 3];
          s1_next[c] = gf_mul(gf_alpha_pow(((c + 2) % 3 == 0) ? 22 : 21), s1[c]) ^ class_s1[(c + 2) % 3];
        end
        2'd2: begin
          s0_next[c] = s0[c] ^ class_s0[(c + 1) % 3];
          s1_next[c] = gf_mul(gf_alpha_pow(((c + 1) % 3 == 0) ? 22 : 21), s1[c]) ^ class_s1[(c + 1) % 3];
        end
        2'd3: begin
          s0_next[c] = s0[c] ^ class_s0[c];
          s1_next[c] = gf_mul(gf_alpha_pow((c == 0) ? 22 : 21), s1[c]) ^ class_s1[c];
        end
        default: begin
          s0_next[c] = class_s0[c];
          s1_next[c] = class_s1[c];
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    s0 <= s0_next;
    s1 <= s1_next;
  end

  // ERROR LOCATE
  // A byte of power k is in error when S1 = alpha^k * S0 and S0 is nonzero. All powers are compared
  // at once, which needs no log tables and leaves time in the cycle for the CRC weights.
  logic [2:0]      s0_nonzero;
  logic [2:0]      nonzero;
  logic [2:0]      found;
  logic [2:0][7:0] found_index;
  logic [47:0]     header_fix;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      s0_nonzero[c] = |s0[c];
      nonzero[c]    = s0_nonzero[c] | (|s1[c]);
    end
  end

  for (genvar index = 0; index < FLIT_BYTES; index++) begin : g_match
    localparam logic [7:0] POWER_WEIGHT = gf_alpha_pow(rs_power(index));
    assign locate_match[index] = s0_nonzero[index % 3] & (s1[index % 3] == gf_mul(POWER_WEIGHT, s0[index % 3]));
  end

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      found[c] = |(locate_match & BYTE_MASKS[c][8]);
      for (int bit_index = 0; bit_index < 8; bit_index++)
        found_index[c][bit_index] = |(locate_match & BYTE_MASKS[c][bit_index]);
    end
  end

  for (genvar index = 0; index < HEADER_BYTES; index++) begin : g_header
    assign header_fix[8*index +: 8] = locate_match[index] ? s0[index % 3] : 8'd0;
  end

  // LOCATE REGISTERS
  always_ff @(posedge clk) begin
    if (rst)
      locate_valid <= 1'b0;
    else
      locate_valid <= flit_complete;
  end

  always_ff @(posedge clk) begin
    locate_fec <= ~rx_bypass;
    if (flit_complete) begin
      syndrome_s0    <= s0;
      syndrome_s1    <= s1;
      corrected      <= found;
      uncorrectable  <= nonzero & ~found;
      header_decoded <= header_raw ^ header_fix;
      for (int c = 0; c < 3; c++)
        error_index[8*c +: 8] <= found_index[c] | {8{~found[c]}};
    end
  end

  // WRITE STAGE
  // The write of beat 3 comes after the next flit's locate registers load, so the correction is
  // copied here and held through the four buffer writes.
  logic [2:0]      fix;
  logic [2:0][7:0] fix_index;
  logic [2:0][7:0] fix_value;

  always_ff @(posedge clk) begin
    if (rst)
      fix <= 3'b000;
    else if (locate_valid)
      fix <= corrected & {3{locate_fec}};
  end

  always_ff @(posedge clk) begin
    if (locate_valid) begin
      fix_index <= error_index;
      fix_value <= syndrome_s0;
    end
  end

  // BYTE CORRECTION MASK
  logic [2:0] fix_in_beat;

  always_comb begin
    for (int c = 0; c < 3; c++)
      fix_in_beat[c] = fix[c] & (fix_index[c][7:6] == write_index);
  end

  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      correction_mask[8*lane +: 8] = 8'd0;
      for (int c = 0; c < 3; c++)
        if (fix_in_beat[c] && fix_index[c][5:0] == 6'(lane))
          correction_mask[8*lane +: 8] = correction_mask[8*lane +: 8] | fix_value[c];
    end
  end

endmodule
