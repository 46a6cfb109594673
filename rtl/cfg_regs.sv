// Configuration registers, status, saturating counters and error log read-back.
module cfg_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_enable,

  // COMMANDS FROM THE INGRESS
  input  logic        cfg_valid,
  input  logic [1:0]  cfg_operation,
  input  logic [7:0]  cfg_address,
  input  logic [8:0]  cfg_log_index,
  input  logic [15:0] cfg_write_value,   // the registers keep bits 15:0 of the write data
  output logic        cfg_done,

  // RESPONSES
  output logic        pl_cfg_rsp_valid,
  output logic [63:0] pl_cfg_rsp_data,

  // STATUS
  input  logic [1:0]  link_state,
  input  logic        rx_bypass,
  input  logic        local_vote,
  input  logic        far_vote,
  input  logic        rx_armed,
  input  logic        announcing,
  input  logic        ring_full,
  input  logic [7:0]  unacked_count,

  // COUNTER EVENTS
  input  logic        count_corrected,
  input  logic        count_failed,
  input  logic        count_nak,
  input  logic        count_replay,
  input  logic        count_accepted,
  input  logic        link_discard,
  input  logic [7:0]  count_discarded,

  // ERROR LOG
  output logic        log_read_request,
  output logic [8:0]  log_read_index,
  input  logic        log_read_grant,
  input  logic        log_read_valid,
  input  logic [33:0] log_read_data,
  input  logic [31:0] log_count,
  output logic        log_count_clear,

  // SETTINGS
  output logic [1:0]  cfg_override,
  output logic [15:0] cfg_window,
  output logic [15:0] cfg_fec_threshold,
  output logic [15:0] cfg_bypass_threshold,
  output logic [15:0] cfg_replay_timeout_next  // the limit from the next edge on
);

  // REGISTER MAP
  localparam logic [7:0] ADDRESS_MODE_CTRL        = 8'h00;
  localparam logic [7:0] ADDRESS_WINDOW           = 8'h01;
  localparam logic [7:0] ADDRESS_FEC_THRESHOLD    = 8'h02;
  localparam logic [7:0] ADDRESS_BYPASS_THRESHOLD = 8'h03;
  localparam logic [7:0] ADDRESS_REPLAY_TIMEOUT   = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS           = 8'h10;
  localparam logic [7:0] ADDRESS_CORRECTED_FLITS  = 8'h11;
  localparam logic [7:0] ADDRESS_FAILED_FLITS     = 8'h12;
  localparam logic [7:0] ADDRESS_NAK_EVENTS       = 8'h13;
  localparam logic [7:0] ADDRESS_REPLAYS          = 8'h14;
  localparam logic [7:0] ADDRESS_INIT_DISCARDS    = 8'h15;
  localparam logic [7:0] ADDRESS_LOG_COUNT        = 8'h16;
  localparam logic [7:0] ADDRESS_ACCEPTED_FLITS   = 8'h17;

  localparam logic [1:0] OPERATION_WRITE    = 2'd1;
  localparam logic [1:0] OPERATION_READ     = 2'd2;
  localparam logic [1:0] OPERATION_LOG_READ = 2'd3;

  // COMMAND DECODE
  logic register_write;
  logic register_access;
  logic log_access;

  assign register_write  = cfg_valid && cfg_operation == OPERATION_WRITE;
  assign register_access = cfg_valid && (cfg_operation == OPERATION_WRITE || cfg_operation == OPERATION_READ);
  assign log_access      = cfg_valid && cfg_operation == OPERATION_LOG_READ;

  assign cfg_done = (cfg_valid && cfg_operation != OPERATION_LOG_READ) || log_read_valid;

  // SETTINGS
  logic [1:0]  override_next;
  logic [15:0] window_next;
  logic [15:0] fec_threshold_next;
  logic [15:0] bypass_threshold_next;
  logic [15:0] replay_timeout_next;
  logic [15:0] cfg_replay_timeout;

  assign cfg_replay_timeout_next = replay_timeout_next;

  always_comb begin
    override_next         = cfg_override;
    window_next           = cfg_window;
    fec_threshold_next    = cfg_fec_threshold;
    bypass_threshold_next = cfg_bypass_threshold;
    replay_timeout_next   = cfg_replay_timeout;
    if (register_write) begin
      case (cfg_address)
        ADDRESS_MODE_CTRL:        override_next         = cfg_write_value[1:0];
        ADDRESS_WINDOW:           window_next           = cfg_write_value;
        ADDRESS_FEC_THRESHOLD:    fec_threshold_next    = cfg_write_value;
        ADDRESS_BYPASS_THRESHOLD: bypass_threshold_next = cfg_write_value;
        ADDRESS_REPLAY_TIMEOUT:   replay_timeout_next   = cfg_write_value;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_override         <= 2'd0;
      cfg_window           <= 16'd1024;
      cfg_fec_threshold    <= 16'd2;
      cfg_bypass_threshold <= 16'd0;
      cfg_replay_timeout   <= 16'(fec_pkg::REPLAY_TIMEOUT_RESET);
    end else begin
      cfg_override         <= override_next;
      cfg_window           <= window_next;
      cfg_fec_threshold    <= fec_threshold_next;
      cfg_bypass_threshold <= bypass_threshold_next;
      cfg_replay_timeout   <= replay_timeout_next;
    end
  end

  // COUNTERS
  logic [31:0] corrected_flits;
  logic [31:0] failed_flits;
  logic [31:0] nak_events;
  logic [31:0] replays;
  logic [31:0] init_discards;
  logic [31:0] accepted_flits;
  logic [32:0] discard_sum;

  function automatic logic [31:0] saturating_increment(input logic [31:0] count);
    return &count ? count : count + 1'b1;
  endfunction

  assign discard_sum = {1'b0, init_discards} + 33'(count_discarded);

  // CLEAR ON WRITE
  // A write to a counter's own address is registered and clears the counter one edge later by its
  // reset term, which wins over an event. The command decode is too slow to reach the reset cones in
  // the write's own cycle. clear_pending has no reset, because no write is taken during rst and rst
  // holds the counters until the register has emptied.
  logic [6:0] clear_pending;            // corrected, failed, nak, replays, discards, log count, accepted

  always_ff @(posedge clk) begin
    clear_pending[0] <= register_write && cfg_address == ADDRESS_CORRECTED_FLITS;
    clear_pending[1] <= register_write && cfg_address == ADDRESS_FAILED_FLITS;
    clear_pending[2] <= register_write && cfg_address == ADDRESS_NAK_EVENTS;
    clear_pending[3] <= register_write && cfg_address == ADDRESS_REPLAYS;
    clear_pending[4] <= register_write && cfg_address == ADDRESS_INIT_DISCARDS;
    clear_pending[5] <= register_write && cfg_address == ADDRESS_LOG_COUNT;
    clear_pending[6] <= register_write && cfg_address == ADDRESS_ACCEPTED_FLITS;
  end

  assign log_count_clear = clear_pending[5];

  always_ff @(posedge clk) begin
    if (rst || clear_pending[0])
      corrected_flits <= '0;
    else if (count_corrected)
      corrected_flits <= saturating_increment(corrected_flits);

    if (rst || clear_pending[1])
      failed_flits <= '0;
    else if (count_failed)
      failed_flits <= saturating_increment(failed_flits);

    if (rst || clear_pending[2])
      nak_events <= '0;
    else if (count_nak)
      nak_events <= saturating_increment(nak_events);

    if (rst || clear_pending[3])
      replays <= '0;
    else if (count_replay)
      replays <= saturating_increment(replays);

    if (rst || clear_pending[6])
      accepted_flits <= '0;
    else if (count_accepted)
      accepted_flits <= saturating_increment(accepted_flits);

    if (rst || clear_pending[4])
      init_discards <= '0;
    else if (link_discard)
      init_discards <= discard_sum[32] ? '1 : discard_sum[31:0];
  end

  // READ VALUE
  // A setting answers with its value after the operation, so it is read from its next state. A
  // counter answers with its value before a clear.
  logic [31:0] status;
  logic [31:0] register_value;

  assign status = {16'd0, unacked_count, ring_full, announcing, rx_armed, far_vote, local_vote,
                   rx_bypass, link_state};

  always_comb begin
    case (cfg_address)
      ADDRESS_MODE_CTRL:        register_value = {30'd0, override_next};
      ADDRESS_WINDOW:           register_value = {16'd0, window_next};
      ADDRESS_FEC_THRESHOLD:    register_value = {16'd0, fec_threshold_next};
      ADDRESS_BYPASS_THRESHOLD: register_value = {16'd0, bypass_threshold_next};
      ADDRESS_REPLAY_TIMEOUT:   register_value = {16'd0, replay_timeout_next};
      ADDRESS_STATUS:           register_value = status;
      ADDRESS_CORRECTED_FLITS:  register_value = corrected_flits;
      ADDRESS_FAILED_FLITS:     register_value = failed_flits;
      ADDRESS_NAK_EVENTS:       register_value = nak_events;
      ADDRESS_REPLAYS:          register_value = replays;
      ADDRESS_INIT_DISCARDS:    register_value = init_discards;
      ADDRESS_LOG_COUNT:        register_value = log_count;
      ADDRESS_ACCEPTED_FLITS:   register_value = accepted_flits;
      default:                  register_value = 32'd0;
    endcase
  end

  // LOG READ
  logic log_pending;

  always_ff @(posedge clk) begin
    if (rst)
      log_pending <= 1'b0;
    else
      log_pending <= log_access || (log_pending && !log_read_grant);
  end

  always_ff @(posedge clk) begin
    if (log_access)
      log_read_index <= cfg_log_index;
  end

  assign log_read_request = log_pending;

  // RESPONSE
  logic        response_valid;
  logic [33:0] response_data;

  always_ff @(posedge clk) begin
    response_valid <= register_access || log_read_valid;
  end

  always_ff @(posedge clk) begin
    if (rst)
      response_data <= '0;
    else if (register_access)
      response_data <= {2'd0, register_value};
    else if (log_read_valid)
      response_data <= log_read_data;
  end

  assign pl_cfg_rsp_valid = response_valid && port_enable;
  assign pl_cfg_rsp_data  = {30'd0, response_data};

endmodule
