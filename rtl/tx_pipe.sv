// Transmit pipeline: header insert, CRC-64 over T0 and T1, Reed-Solomon check bytes and the PHY port registers.
module tx_pipe
  import fec_pkg::SEQ_BITS, fec_pkg::NAK_BITS, fec_pkg::CRC_POLY, fec_pkg::CRC_INIT;
  import fec_pkg::HDR_TYPE_LSB, fec_pkg::HDR_VOTE, fec_pkg::HDR_ANNOUNCE, fec_pkg::HDR_NAK_LSB;
  import fec_pkg::HDR_SEQ_LSB, fec_pkg::HDR_ACK_LSB, fec_pkg::HDR_ECHO_LSB, fec_pkg::HDR_BYPASS_LSB;
  import fec_pkg::TYPE_NOP, fec_pkg::TYPE_PAYLOAD;
  import fec_pkg::gf_mul, fec_pkg::gf_alpha_pow, fec_pkg::rs_power;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                port_enable,

  // SLOT FIELDS AT T0
  input  logic [1:0]          slot_beat,
  input  logic [1:0]          slot_type,
  input  logic [SEQ_BITS-1:0] slot_sequence,
  input  logic [NAK_BITS-1:0] echo,
  input  logic                announcing,
  input  logic [SEQ_BITS-1:0] bypass_sequence,
  input  logic [511:0]        ring_data,

  // RECEIVE SIDE FIELDS AT T0
  input  logic [SEQ_BITS-1:0] rx_ack_seq,
  input  logic [NAK_BITS-1:0] rx_nak_num,
  input  logic                local_vote,

  // PHY TRANSMIT
  output logic                phy_tx_valid,
  output logic                phy_tx_sof,
  output logic [511:0]        phy_tx_data
);

  // CRC CONSTANTS
  // The CRC runs over 112 leading zero bits and bytes 0 to 241, so that each beat feeds it exactly
  // 512 bits: T0 shifts the last 14 bytes of each beat into the next beat's CRC input. The start value
  // is the initial value advanced over 400 zero bits, which is the state after the leading zeros and
  // the 512-bit advance of the first beat.
  function automatic logic [63:0] crc_advance(input logic [63:0] state, input int steps);
    logic [63:0] value;
    value = state;
    for (int step = 0; step < steps; step++)
      value = {value[62:0], 1'b0} ^ (value[63] ? CRC_POLY : 64'd0);
    return value;
  endfunction

  function automatic logic [511:0][63:0] crc_data_columns();
    logic [511:0][63:0] columns;
    logic [63:0]        column;
    column = CRC_POLY;
    for (int position = 511; position >= 0; position--) begin
      columns[8 * (position / 8) + 7 - position % 8] = column;
      column = crc_advance(column, 1);
    end
    return columns;
  endfunction

  function automatic logic [63:0][63:0] crc_state_columns();
    logic [63:0][63:0] columns;
    for (int bit_number = 0; bit_number < 64; bit_number++)
      columns[bit_number] = crc_advance(64'd1 << bit_number, 512);
    return columns;
  endfunction

  localparam logic [511:0][63:0] CRC_DATA_COLUMNS  = crc_data_columns();
  localparam logic [63:0][63:0]  CRC_STATE_COLUMNS = crc_state_columns();
  localparam logic [63:0]        CRC_START         = crc_advance(CRC_INIT, 400);
  localparam int                 CRC_GROUPS        = 8;     // partial sums registered at T0
  localparam int                 GROUP_BITS        = 512 / CRC_GROUPS;

  // REED-SOLOMON CONSTANTS
  // Lanes of a beat fall into three classes by lane mod 3, and each class belongs to one codeword
  // per beat. T1 weighs a class's bytes by their place within the beat, and T2 scales the sum by the
  // beat's offset for that class.
  function automatic int class_top(input int residue);
    return (63 - residue) / 3;
  endfunction

  function automatic int beat_shift(input int beat, input int residue);
    return rs_power(64 * beat + residue) - class_top(residue);
  endfunction

  function automatic logic [7:0] gf_inverse(input logic [7:0] value);
    logic [7:0] inverse;
    inverse = 8'd0;
    for (int candidate = 1; candidate < 256; candidate++) begin
      if (gf_mul(value, 8'(candidate)) == 8'd1)
        inverse = 8'(candidate);
    end
    return inverse;
  endfunction

  localparam logic [7:0] INVERSE_ALPHA_PLUS_ONE = gf_inverse(8'h03);

  // T0: HEADER, BEAT AND CRC PARTIAL SUMS
  // The ring gives a zero beat in slots without a ring access (NOP, INIT and INIT_SEEN).
  logic [47:0]                  header;
  logic [511:0]                 beat_framed;
  logic [511:0]                 crc_input;
  logic [CRC_GROUPS-1:0][63:0]  crc_partial;

  always_comb begin
    header = '0;
    header[HDR_TYPE_LSB +: 2] = slot_type;
    if (slot_type == TYPE_NOP || slot_type == TYPE_PAYLOAD) begin
      header[HDR_VOTE]                   = local_vote;
      header[HDR_ANNOUNCE]               = announcing;
      header[HDR_NAK_LSB +: NAK_BITS]    = rx_nak_num;
      header[HDR_SEQ_LSB +: SEQ_BITS]    = slot_sequence;
      header[HDR_ACK_LSB +: SEQ_BITS]    = rx_ack_seq;
      header[HDR_ECHO_LSB +: NAK_BITS]   = echo;
      header[HDR_BYPASS_LSB +: SEQ_BITS] = announcing ? bypass_sequence : '0;
    end
  end

  always_comb begin
    beat_framed = ring_data;
    if (slot_beat == 2'd0)
      beat_framed[47:0] = header;
    if (slot_beat == 2'd3)
      beat_framed[511:400] = '0;
  end

  logic [511:0]                 t0_data;
  logic [1:0]                   t0_beat;
  logic [CRC_GROUPS-1:0][63:0]  t0_crc_partial;

  assign crc_input[511:112] = beat_framed[399:0];
  assign crc_input[111:0]   = slot_beat == 2'd0 ? '0 : t0_data[511:400];

  always_comb begin
    for (int group = 0; group < CRC_GROUPS; group++) begin
      crc_partial[group] = '0;
      for (int position = GROUP_BITS * group; position < GROUP_BITS * (group + 1); position++) begin
        if (crc_input[position])
          crc_partial[group] = crc_partial[group] ^ CRC_DATA_COLUMNS[position];
      end
    end
  end

  always_ff @(posedge clk) begin
    t0_data        <= beat_framed;
    t0_beat        <= slot_beat;
    t0_crc_partial <= crc_partial;
  end

  // T1: CRC FINISH AND INSERT
  logic [63:0]  crc_state;
  logic [63:0]  crc_carried;
  logic [63:0]  crc_value;
  logic [511:0] crc_framed;

  always_comb begin
    crc_carried = '0;
    for (int bit_number = 0; bit_number < 64; bit_number++) begin
      if (crc_state[bit_number])
        crc_carried = crc_carried ^ CRC_STATE_COLUMNS[bit_number];
    end
  end

  always_comb begin
    crc_value = t0_beat == 2'd0 ? CRC_START : crc_carried;
    for (int group = 0; group < CRC_GROUPS; group++)
      crc_value = crc_value ^ t0_crc_partial[group];
  end

  always_comb begin
    crc_framed = t0_data;
    if (t0_beat == 2'd3) begin
      for (int byte_number = 0; byte_number < 8; byte_number++)
        crc_framed[400 + 8 * byte_number +: 8] = crc_value[56 - 8 * byte_number +: 8];
    end
  end

  // T1: REED-SOLOMON CLASS SUMS
  // Computed from the T0 register, whose bytes 0 to 241 are final; the CRC bytes join in T2.
  logic [2:0][7:0] class_sum;
  logic [2:0][7:0] class_weighted;

  always_comb begin
    class_sum      = '0;
    class_weighted = '0;
    for (int lane = 0; lane < 64; lane++) begin
      class_sum[lane % 3]      = class_sum[lane % 3] ^ t0_data[8 * lane +: 8];
      class_weighted[lane % 3] = class_weighted[lane % 3]
                                 ^ gf_mul(t0_data[8 * lane +: 8],
                                          gf_alpha_pow(class_top(lane % 3) - lane / 3));
    end
  end

  logic [511:0]    t1_data;
  logic [1:0]      t1_beat;
  logic [2:0][7:0] t1_class_sum;
  logic [2:0][7:0] t1_class_weighted;

  always_ff @(posedge clk) begin
    t1_data           <= crc_framed;
    t1_beat           <= t0_beat;
    t1_class_sum      <= class_sum;
    t1_class_weighted <= class_weighted;
    crc_state         <= crc_value;
  end

  // T2: REED-SOLOMON ACCUMULATE
  // Per codeword, A is the sum of its bytes and B their sum weighted by alpha to the byte's power.
  logic [2:0][7:0] codeword_sum;
  logic [2:0][7:0] codeword_weighted;
  logic [2:0][7:0] sum_total;
  logic [2:0][7:0] weighted_total;

  always_comb begin
    for (int codeword = 0; codeword < 3; codeword++) begin
      sum_total[codeword]      = t1_beat == 2'd0 ? 8'd0 : codeword_sum[codeword];
      weighted_total[codeword] = t1_beat == 2'd0 ? 8'd0 : codeword_weighted[codeword];
      for (int beat = 0; beat < 4; beat++) begin
        if (t1_beat == 2'(beat)) begin
          sum_total[codeword]      = sum_total[codeword]
                                     ^ t1_class_sum[(codeword - beat + 6) % 3];
          weighted_total[codeword] = weighted_total[codeword]
                                     ^ gf_mul(t1_class_weighted[(codeword - beat + 6) % 3],
                                              gf_alpha_pow(beat_shift(beat, (codeword - beat + 6) % 3)));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    codeword_sum      <= sum_total;
    codeword_weighted <= weighted_total;
  end

  // T2: CHECK BYTES
  // In beat 3 lanes 50 to 57 hold the CRC and belong to codeword lane mod 3, and the check bytes
  // r1 (power 1) and r0 (power 0) solve r1 + r0 = A and alpha r1 + r0 = B.
  logic [2:0][7:0] final_sum;
  logic [2:0][7:0] final_weighted;
  logic [2:0][7:0] check_high;
  logic [2:0][7:0] check_low;
  logic [511:0]    check_framed;

  always_comb begin
    final_sum      = sum_total;
    final_weighted = weighted_total;
    for (int lane = 50; lane < 58; lane++) begin
      final_sum[lane % 3]      = final_sum[lane % 3] ^ t1_data[8 * lane +: 8];
      final_weighted[lane % 3] = final_weighted[lane % 3]
                                 ^ gf_mul(t1_data[8 * lane +: 8],
                                          gf_alpha_pow(class_top(lane % 3) - lane / 3));
    end
    for (int codeword = 0; codeword < 3; codeword++) begin
      check_high[codeword] = gf_mul(final_sum[codeword] ^ final_weighted[codeword], INVERSE_ALPHA_PLUS_ONE);
      check_low[codeword]  = final_sum[codeword] ^ check_high[codeword];
    end
  end

  always_comb begin
    check_framed = t1_data;
    if (t1_beat == 2'd3) begin
      for (int lane = 58; lane < 64; lane++)
        check_framed[8 * lane +: 8] = rs_power(192 + lane) == 1 ? check_high[lane % 3] : check_low[lane % 3];
    end
  end

  // PORT REGISTERS
  // The valid chain covers the four stages from the first ring access after reset to the port, so
  // the first valid beat is beat 0 of a flit.
  logic [3:0] stage_valid;

  always_ff @(posedge clk) begin
    if (rst)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[2:0], 1'b1};
  end

  always_ff @(posedge clk) begin
    phy_tx_data <= check_framed;
    phy_tx_sof  <= t1_beat == 2'd0;
  end

  assign phy_tx_valid = stage_valid[3] && port_enable;

endmodule
