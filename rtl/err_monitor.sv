// Error-rate monitor with per-window counts, the local mode vote and the error log.
module err_monitor (
  input  logic        clk,
  input  logic        rst,

  // VERDICT
  input  logic        verdict_valid,
  input  logic        verdict_good,
  input  logic        verdict_corrected,

  // LOCATE STAGE
  input  logic        locate_valid,
  input  logic        locate_fec,
  input  logic [2:0]  corrected,
  input  logic [2:0]  uncorrectable,
  input  logic [23:0] syndrome_s0,
  input  logic [23:0] syndrome_s1,
  input  logic [23:0] error_index,
  input  logic [9:0]  decoded_sequence,

  // CONFIGURATION
  input  logic [1:0]  cfg_override,
  input  logic [15:0] cfg_window,
  input  logic [15:0] cfg_fec_threshold,
  input  logic [15:0] cfg_bypass_threshold,

  // VOTE AND COUNTERS
  output logic        local_vote,
  output logic        count_corrected,
  output logic        count_failed,

  // LOG READ PORT
  input  logic        log_read_request,
  input  logic [8:0]  log_read_index,
  output logic        log_read_grant,
  output logic        log_read_valid,
  output logic [33:0] log_read_data,
  output logic [31:0] log_count,
  input  logic        log_count_clear
);

  // FLIT EVENTS
  logic flit_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      flit_seen       <= 1'b0;
      count_corrected <= 1'b0;
      count_failed    <= 1'b0;
    end else begin
      flit_seen       <= verdict_valid;
      count_corrected <= verdict_valid & verdict_good & verdict_corrected;
      count_failed    <= verdict_valid & ~verdict_good;
    end
  end

  // WINDOW AND VOTE
  // A flit is counted in the cycle after its verdict and judged in the cycle after that. A window
  // of 0 flits ends at every flit, as a window of 1 would.
  logic [15:0] window_flits;
  logic [15:0] window_errors;
  logic        window_check;
  logic        vote;

  always_ff @(posedge clk) begin
    if (rst)
      window_check <= 1'b0;
    else
      window_check <= flit_seen;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_flits  <= '0;
      window_errors <= '0;
      vote          <= 1'b0;
    end else if (flit_seen) begin
      window_flits <= window_flits + 16'd1;
      if (count_corrected | count_failed)
        window_errors <= window_errors + 16'd1;
    end else if (window_check) begin
      if (window_flits >= cfg_window) begin
        window_flits  <= '0;
        window_errors <= '0;
        vote          <= window_errors <= cfg_bypass_threshold;
      end else if (window_errors > cfg_fec_threshold) begin
        vote <= 1'b0;
      end
    end
  end

  // Override 1 forces FEC, 2 forces bypass, 0 and 3 leave the monitor's vote
  assign local_vote = (cfg_override[1] ^ cfg_override[0]) ? cfg_override[1] : vote;

  // LOG WRITES
  // Entries of one flit go out on the cycles after its locate stage, codeword 0 first, while the
  // locate registers still hold that flit.
  logic [2:0]  log_pending;
  logic [2:0]  log_select;
  logic        log_write;
  logic [33:0] log_entry;

  assign log_select[0] = log_pending[0];
  assign log_select[1] = log_pending[1] & ~log_pending[0];
  assign log_select[2] = log_pending[2] & ~(|log_pending[1:0]);
  assign log_write     = |log_pending;

  always_ff @(posedge clk) begin
    if (rst)
      log_pending <= 3'b000;
    else if (locate_valid & locate_fec)
      log_pending <= corrected | uncorrectable;
    else
      log_pending <= log_pending & ~log_select;
  end

  always_comb begin
    log_entry = '0;
    for (int c = 0; c < 3; c++)
      if (log_select[c])
        log_entry = {decoded_sequence, error_index[8*c +: 8], syndrome_s1[8*c +: 8], syndrome_s0[8*c +: 8]};
  end

  // Entries written in the two cycles of a clear go to their old places and are not counted
  always_ff @(posedge clk) begin
    if (rst || log_count_clear)
      log_count <= '0;
    else if (log_write & ~(&log_count))
      log_count <= log_count + 32'd1;
  end

  // LOG MEMORY
  // A read is granted only in a cycle without a write
  logic        read_bank;
  logic [33:0] read_data [2];

  assign log_read_grant = log_read_request & ~log_write;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    sram_sp_256x34 u_log (
      .clk       (clk),
      .enable    (log_write ? (log_count[8] == 1'(bank)) : (log_read_grant & (log_read_index[8] == 1'(bank)))),
      .write     (log_write),
      .address   (log_write ? log_count[7:0] : log_read_index[7:0]),
      .write_data(log_entry),
      .read_data (read_data[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (rst)
      log_read_valid <= 1'b0;
    else
      log_read_valid <= log_read_grant;
  end

  always_ff @(posedge clk) begin
    if (log_read_grant)
      read_bank <= log_read_index[8];
  end

  assign log_read_data = log_read_valid ? read_data[read_bank] : 34'd0;

endmodule
