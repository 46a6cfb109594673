// Counters preset near their top, counted past saturation and cleared by configuration writes.
`timescale 1ns/1ps

module counter_clear_tb;

`ifdef SPEED_GRADE_36G
  localparam real LCLK_PERIOD = 0.889;
  localparam real FCLK_PERIOD = 0.800;
`else
  localparam real LCLK_PERIOD = 1.0;
  localparam real FCLK_PERIOD = 0.909;
`endif
  localparam int  RESET_CYCLES = 32;        // minimum length of either reset, in lclk cycles
  localparam int  RESPONSE_LIMIT = 20;      // lclk cycles from a taken beat to its response at most

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ  = 2'd2;
  localparam logic [1:0] OP_LOG   = 2'd3;

  localparam logic [7:0] ADDRESS_CORRECTED_FLITS = 8'h11;
  localparam logic [7:0] ADDRESS_FAILED_FLITS    = 8'h12;
  localparam logic [7:0] ADDRESS_NAK_EVENTS      = 8'h13;
  localparam logic [7:0] ADDRESS_REPLAYS         = 8'h14;
  localparam logic [7:0] ADDRESS_INIT_DISCARDS   = 8'h15;
  localparam logic [7:0] ADDRESS_LOG_COUNT       = 8'h16;
  localparam logic [7:0] ADDRESS_ACCEPTED_FLITS  = 8'h17;

  // CLOCKS
  logic lclk = 1'b0;
  logic fclk = 1'b0;

  always #(LCLK_PERIOD / 2) lclk = ~lclk;
  always #(FCLK_PERIOD / 2) fclk = ~fclk;

  // INPUTS
  logic         lrst_n = 1'b1;
  logic         frst_n = 1'b1;
  logic         pl_tx_valid = 1'b0;
  logic         pl_tx_cfg = 1'b0;
  logic [511:0] pl_tx_data = '0;

  // OUTPUTS
  wire         phy_tx_valid;
  wire         phy_tx_sof;
  wire [511:0] phy_tx_data;
  wire         pl_tx_ready;
  wire         pl_cfg_ready;
  wire         pl_cfg_rsp_valid;
  wire [63:0]  pl_cfg_rsp_data;
  wire         fab_rx_valid;
  wire         fab_rx_sof;
  wire [511:0] fab_rx_data;
  wire [575:0] ha_out_data;
  wire [15:0]  scan_out;

`ifdef SPEED_GRADE_36G
  chalcocite_fec_36g dut (
`else
  chalcocite_fec dut (
`endif
    .lclk            (lclk),
    .fclk            (fclk),
    .scan_clk        (1'b0),
    .lrst_n          (lrst_n),
    .frst_n          (frst_n),
    .phy_rx_valid    (1'b0),
    .phy_rx_sof      (1'b0),
    .phy_rx_data     ('0),
    .phy_tx_valid    (phy_tx_valid),
    .phy_tx_sof      (phy_tx_sof),
    .phy_tx_data     (phy_tx_data),
    .pl_tx_valid     (pl_tx_valid),
    .pl_tx_sof       (1'b0),
    .pl_tx_cfg       (pl_tx_cfg),
    .pl_tx_data      (pl_tx_data),
    .pl_tx_ready     (pl_tx_ready),
    .pl_cfg_ready    (pl_cfg_ready),
    .pl_cfg_rsp_valid(pl_cfg_rsp_valid),
    .pl_cfg_rsp_data (pl_cfg_rsp_data),
    .fab_rx_valid    (fab_rx_valid),
    .fab_rx_sof      (fab_rx_sof),
    .fab_rx_data     (fab_rx_data),
    .fab_rx_credit   (1'b0),
    .ha_in_data      ('0),
    .ha_out_data     (ha_out_data),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // CHECKS
  int faults = 0;
  int checks = 0;

  function automatic void expect_value(string what, logic [63:0] value, logic [63:0] expected);
    checks++;
    if (value !== expected) begin
      faults++;
      $display("counter_clear: FAIL %s is %h, expected %h", what, value, expected);
    end
  endfunction

  // CONFIGURATION ACCESS
  // A beat is offered until it is taken and the response is awaited. Beats change at falling edges.
  function automatic void offer(logic [1:0] operation, logic [7:0] address, logic [8:0] index, logic [31:0] data);
    pl_tx_valid = 1'b1;
    pl_tx_cfg = 1'b1;
    pl_tx_data = '0;
    pl_tx_data[1:0] = operation;
    pl_tx_data[15:8] = address;
    pl_tx_data[24:16] = index;
    pl_tx_data[63:32] = data;
  endfunction

  task automatic access(logic [1:0] operation, logic [7:0] address, logic [8:0] index, logic [31:0] data,
                        output logic [63:0] response);
    int waited = 0;
    @(negedge lclk);
    offer(operation, address, index, data);
    do @(posedge lclk); while (pl_cfg_ready !== 1'b1);
    @(negedge lclk);
    pl_tx_valid = 1'b0;
    pl_tx_cfg = 1'b0;
    while (pl_cfg_rsp_valid !== 1'b1 && waited < RESPONSE_LIMIT) begin
      @(negedge lclk);
      waited++;
    end
    if (pl_cfg_rsp_valid !== 1'b1) begin
      faults++;
      $display("counter_clear: FAIL no response to operation %0d at address 0x%02h", operation, address);
    end
    response = pl_cfg_rsp_data;
  endtask

  task automatic expect_register(string what, logic [7:0] address, logic [31:0] expected);
    logic [63:0] response;
    access(OP_READ, address, 9'd0, 32'd0, response);
    expect_value(what, response, {32'd0, expected});
  endtask

  // A write to the counter's own address answers with the value before and leaves 0
  task automatic clear_counter(string what, logic [7:0] address, logic [31:0] previous);
    logic [63:0] response;
    access(OP_WRITE, address, 9'd0, 32'hA5C3_0F96, response);
    expect_value({what, " answer to the clear"}, response, {32'd0, previous});
    expect_register({what, " after the clear"}, address, 32'd0);
  endtask

  // EVENTS
  // Counter events are forced at the inputs of the configuration registers for whole cycles. Forced
  // values come from static variables, since a force follows its expression.
  logic [7:0]  discard_amount;
  logic [31:0] preset_value;
  logic [7:0]  log_pattern;
  logic [2:0]  log_codewords;

  task automatic start_events(logic [7:0] address, logic [7:0] amount);
    discard_amount = amount;
    case (address)
      ADDRESS_CORRECTED_FLITS: force dut.u_cfg_regs.count_corrected = 1'b1;
      ADDRESS_FAILED_FLITS:    force dut.u_cfg_regs.count_failed = 1'b1;
      ADDRESS_NAK_EVENTS:      force dut.u_cfg_regs.count_nak = 1'b1;
      ADDRESS_REPLAYS:         force dut.u_cfg_regs.count_replay = 1'b1;
      ADDRESS_ACCEPTED_FLITS:  force dut.u_cfg_regs.count_accepted = 1'b1;
      ADDRESS_INIT_DISCARDS: begin
        force dut.u_cfg_regs.link_discard = 1'b1;
        force dut.u_cfg_regs.count_discarded = discard_amount;
      end
      default: ;
    endcase
  endtask

  task automatic stop_events();
    release dut.u_cfg_regs.count_corrected;
    release dut.u_cfg_regs.count_failed;
    release dut.u_cfg_regs.count_nak;
    release dut.u_cfg_regs.count_replay;
    release dut.u_cfg_regs.count_accepted;
    release dut.u_cfg_regs.link_discard;
    release dut.u_cfg_regs.count_discarded;
  endtask

  task automatic count_events(logic [7:0] address, int events, logic [7:0] amount);
    @(negedge lclk);
    start_events(address, amount);
    repeat (events) @(posedge lclk);
    @(negedge lclk);
    stop_events();
  endtask

  // PRESETS
  // A counter is forced over one rising edge and released, and keeps the value until it next counts
  task automatic preset(logic [7:0] address, logic [31:0] value);
    @(negedge lclk);
    preset_value = value;
    case (address)
      ADDRESS_CORRECTED_FLITS: force dut.u_cfg_regs.corrected_flits = preset_value;
      ADDRESS_FAILED_FLITS:    force dut.u_cfg_regs.failed_flits = preset_value;
      ADDRESS_NAK_EVENTS:      force dut.u_cfg_regs.nak_events = preset_value;
      ADDRESS_REPLAYS:         force dut.u_cfg_regs.replays = preset_value;
      ADDRESS_INIT_DISCARDS:   force dut.u_cfg_regs.init_discards = preset_value;
      ADDRESS_LOG_COUNT:       force dut.u_err_monitor.log_count = preset_value;
      ADDRESS_ACCEPTED_FLITS:  force dut.u_cfg_regs.accepted_flits = preset_value;
      default: ;
    endcase
    @(negedge lclk);
    release dut.u_cfg_regs.corrected_flits;
    release dut.u_cfg_regs.failed_flits;
    release dut.u_cfg_regs.nak_events;
    release dut.u_cfg_regs.replays;
    release dut.u_cfg_regs.init_discards;
    release dut.u_err_monitor.log_count;
    release dut.u_cfg_regs.accepted_flits;
  endtask

  // LOG WRITES
  // Pending entries are set in the monitor, one per codeword, with the entry fields forced. The
  // pending flags are released at once, so they keep the value until the next rising edge only.
  task automatic write_log(logic [2:0] codewords, logic [7:0] pattern);
    @(negedge lclk);
    start_log(codewords, pattern);
    repeat (4) @(posedge lclk);
    @(negedge lclk);
    stop_log();
  endtask

  task automatic start_log(logic [2:0] codewords, logic [7:0] pattern);
    log_pattern = pattern;
    log_codewords = codewords;
    force dut.u_err_monitor.syndrome_s0 = {3{log_pattern}};
    force dut.u_err_monitor.syndrome_s1 = {3{~log_pattern}};
    force dut.u_err_monitor.error_index = {3{log_pattern ^ 8'h5A}};
    force dut.u_err_monitor.decoded_sequence = {2'b10, log_pattern};
    force dut.u_err_monitor.log_pending = log_codewords;
    release dut.u_err_monitor.log_pending;
  endtask

  task automatic stop_log();
    release dut.u_err_monitor.syndrome_s0;
    release dut.u_err_monitor.syndrome_s1;
    release dut.u_err_monitor.error_index;
    release dut.u_err_monitor.decoded_sequence;
  endtask

  function automatic logic [63:0] log_entry(logic [7:0] pattern);
    return {30'd0, 2'b10, pattern, pattern ^ 8'h5A, ~pattern, pattern};
  endfunction

  // CLEARS DURING COUNTS
  // The write's beat is offered at a falling edge with pl_cfg_ready high, so edge n, the next rising
  // edge, takes it. Edges n + 1 to n + 6 are watched for the response.
  task automatic timed_clear(logic [7:0] address, output logic [63:0] response);
    @(negedge lclk);
    if (pl_cfg_ready !== 1'b1) begin
      faults++;
      $display("counter_clear: FAIL pl_cfg_ready low before the clear of 0x%02h", address);
    end
    offer(OP_WRITE, address, 9'd0, 32'h5A3C_96E1);
    @(negedge lclk);
    pl_tx_valid = 1'b0;
    pl_tx_cfg = 1'b0;
    response = 'x;
    repeat (6) begin
      @(negedge lclk);
      if (pl_cfg_rsp_valid === 1'b1)
        response = pl_cfg_rsp_data;
    end
  endtask

  // The counter, preset near its top, counts on every edge from n - 1 to n + 4. It is saturated in
  // the answer, loses the counts of n + 1 and n + 2 and keeps those of n + 3 and n + 4.
  task automatic clear_while_counting(string what, logic [7:0] address, logic [31:0] start, logic [7:0] amount);
    logic [63:0] response;
    preset(address, start);
    @(negedge lclk);
    start_events(address, amount);
    fork
      timed_clear(address, response);
      begin
        repeat (6) @(posedge lclk);
        @(negedge lclk);
        stop_events();
      end
    join
    expect_value({what, " answer to a clear while counting"}, response, 64'hFFFF_FFFF);
    expect_register({what, " after a clear while counting"}, address, 32'(2 * amount));
  endtask

  // Three log entries at edges n to n + 2 from LOG_COUNT 508. The first is in the answer, the other
  // two go to entries 509 and 510 and are not counted, and the next entry goes to entry 0.
  task automatic clear_while_logging();
    logic [63:0] response;
    preset(ADDRESS_LOG_COUNT, 32'hFFFF_FDFC);
    fork
      timed_clear(ADDRESS_LOG_COUNT, response);
      begin
        @(negedge lclk);
        start_log(3'b111, 8'h5E);
        repeat (4) @(posedge lclk);
        @(negedge lclk);
        stop_log();
      end
    join
    expect_value("LOG_COUNT answer to a clear while logging", response, 64'hFFFF_FDFD);
    expect_register("LOG_COUNT after a clear while logging", ADDRESS_LOG_COUNT, 32'd0);
    write_log(3'b100, 8'h81);
    expect_register("LOG_COUNT after the entry that follows", ADDRESS_LOG_COUNT, 32'd1);
    foreach (LOGGED_PLACES[index]) begin
      access(OP_LOG, 8'd0, LOGGED_PLACES[index], 32'd0, response);
      expect_value($sformatf("log entry %0d after a clear while logging", LOGGED_PLACES[index]), response,
                   log_entry(LOGGED_PATTERNS[index]));
    end
  endtask

  // Three log entries at edges n to n + 2 with the count at all ones. All three go to entry 511, the
  // count reads 0, and entry 0 keeps its entry until the next one.
  task automatic clear_while_logging_at_top();
    logic [63:0] response;
    preset(ADDRESS_LOG_COUNT, 32'hFFFF_FFFF);
    fork
      timed_clear(ADDRESS_LOG_COUNT, response);
      begin
        @(negedge lclk);
        start_log(3'b111, 8'hD2);
        repeat (4) @(posedge lclk);
        @(negedge lclk);
        stop_log();
      end
    join
    expect_value("LOG_COUNT answer to a clear while logging at the top", response, 64'hFFFF_FFFF);
    expect_register("LOG_COUNT after a clear while logging at the top", ADDRESS_LOG_COUNT, 32'd0);
    foreach (TOP_PLACES[index]) begin
      access(OP_LOG, 8'd0, TOP_PLACES[index], 32'd0, response);
      expect_value($sformatf("log entry %0d after a clear while logging at the top", TOP_PLACES[index]), response,
                   log_entry(TOP_PATTERNS[index]));
    end
    write_log(3'b001, 8'h17);
    expect_register("LOG_COUNT after the entry that follows the clear at the top", ADDRESS_LOG_COUNT, 32'd1);
    access(OP_LOG, 8'd0, 9'd0, 32'd0, response);
    expect_value("log entry 0 after the entry that follows the clear at the top", response, log_entry(8'h17));
  endtask

  // SEQUENCE
  localparam logic [7:0] COUNTERS [6] = '{ADDRESS_CORRECTED_FLITS, ADDRESS_FAILED_FLITS, ADDRESS_NAK_EVENTS,
                                          ADDRESS_REPLAYS, ADDRESS_ACCEPTED_FLITS, ADDRESS_INIT_DISCARDS};
  localparam string      NAMES [6] = '{"CORRECTED_FLITS", "FAILED_FLITS", "NAK_EVENTS", "REPLAYS",
                                       "ACCEPTED_FLITS", "INIT_DISCARDS"};
  localparam logic [8:0] LOGGED_PLACES [5] = '{9'd0, 9'd508, 9'd509, 9'd510, 9'd511};
  localparam logic [7:0] LOGGED_PATTERNS [5] = '{8'h81, 8'h5E, 8'h5E, 8'h5E, 8'h3C};
  localparam logic [8:0] TOP_PLACES [5] = '{9'd0, 9'd508, 9'd509, 9'd510, 9'd511};
  localparam logic [7:0] TOP_PATTERNS [5] = '{8'h81, 8'h5E, 8'h5E, 8'h5E, 8'hD2};

  initial begin
    logic [63:0] response;

    #(4.3);
    lrst_n = 1'b0;
    frst_n = 1'b0;
    #(RESET_CYCLES * LCLK_PERIOD);
    lrst_n = 1'b1;
    frst_n = 1'b1;
    repeat (10) @(posedge lclk);

    // EVENT COUNTERS
    // Each starts two counts below all ones, takes one count, then three more of which two are lost
    // to saturation. INIT_DISCARDS adds 200 a time from 300 below the top.
    foreach (COUNTERS[index]) begin
      bit discards;
      discards = COUNTERS[index] == ADDRESS_INIT_DISCARDS;
      expect_register({NAMES[index], " after reset"}, COUNTERS[index], 32'd0);
      preset(COUNTERS[index], discards ? 32'hFFFF_FED3 : 32'hFFFF_FFFD);
      count_events(COUNTERS[index], 1, 8'd200);
      expect_register({NAMES[index], " below the top"}, COUNTERS[index], discards ? 32'hFFFF_FF9B : 32'hFFFF_FFFE);
      count_events(COUNTERS[index], 3, 8'd200);
      expect_register({NAMES[index], " past saturation"}, COUNTERS[index], 32'hFFFF_FFFF);
      clear_counter(NAMES[index], COUNTERS[index], 32'hFFFF_FFFF);
      count_events(COUNTERS[index], 2, 8'd7);
      expect_register({NAMES[index], " counting again"}, COUNTERS[index], discards ? 32'd14 : 32'd2);
      clear_while_counting(NAMES[index], COUNTERS[index], discards ? 32'hFFFF_FFF5 : 32'hFFFF_FFFE,
                           discards ? 8'd7 : 8'd1);
    end

    // LOG COUNT
    // Three entries from two below the top go to entries 509 to 511, and the count holds at all ones.
    // After the clear the next entry goes to entry 0.
    expect_register("LOG_COUNT after reset", ADDRESS_LOG_COUNT, 32'd0);
    preset(ADDRESS_LOG_COUNT, 32'hFFFF_FFFD);
    write_log(3'b111, 8'h3C);
    expect_register("LOG_COUNT past saturation", ADDRESS_LOG_COUNT, 32'hFFFF_FFFF);
    clear_counter("LOG_COUNT", ADDRESS_LOG_COUNT, 32'hFFFF_FFFF);
    write_log(3'b010, 8'hC7);
    expect_register("LOG_COUNT after one entry", ADDRESS_LOG_COUNT, 32'd1);
    access(OP_LOG, 8'd0, 9'd0, 32'd0, response);
    expect_value("log entry 0 after the clear", response, log_entry(8'hC7));
    access(OP_LOG, 8'd0, 9'd509, 32'd0, response);
    expect_value("log entry 509 before the clear", response, log_entry(8'h3C));
    access(OP_LOG, 8'd0, 9'd511, 32'd0, response);
    expect_value("log entry 511 before the clear", response, log_entry(8'h3C));
    clear_while_logging();
    clear_while_logging_at_top();

    // REPORT
    if (faults != 0)
      $error("counter_clear: FAIL %0d of %0d checks", faults, checks);
    else
      $display("counter_clear: PASS %0d checks on seven counters counted past saturation and cleared", checks);
    $finish;
  end

endmodule
