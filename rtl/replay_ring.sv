// Replay ring: single-port macros in banks of four 128-bit lanes, with the written beat held for T0.
module replay_ring #(
  parameter int REPLAY_FLITS = fec_pkg::REPLAY_FLITS,
  localparam int INDEX_BITS = $clog2(REPLAY_FLITS),
  localparam int BANKS = REPLAY_FLITS / 64,
  localparam int BANK_BITS = BANKS > 1 ? $clog2(BANKS) : 1
) (
  input  logic                  clk,
  input  logic                  scan_en,

  // ACCESS, ONE CYCLE BEFORE T0
  input  logic                  enable,
  input  logic                  write,
  input  logic [INDEX_BITS-1:0] index,
  input  logic [1:0]            beat,
  input  logic [511:0]          write_data,

  // BEAT AT T0
  output logic [511:0]          ring_data
);

  logic [7:0]           address;
  logic [BANK_BITS-1:0] bank;
  logic [511:0]         read_data [BANKS];
  logic [511:0]         write_hold;
  logic                 hold_clk;

  assign address = {index[5:0], beat};
  assign bank    = BANK_BITS'(index >> 6);

  // MACROS
  for (genvar bank_number = 0; bank_number < BANKS; bank_number++) begin : g_bank
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      sram_sp_256x128 u_sram (
        .clk       (clk),
        .enable    (enable && bank == BANK_BITS'(bank_number)),
        .write     (write),
        .address   (address),
        .write_data(write_data[128*lane +: 128]),
        .read_data (read_data[bank_number][128*lane +: 128])
      );
    end
  end

  // WRITTEN BEAT
  // A new flit's beat goes to the macro and to this register on the same edge, so T0 sees it in the
  // cycle where a replayed beat would come out of the macro.
  clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (write),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    write_hold <= write_data;
  end

  // BANK SELECT
  // The selects are decoded a cycle early into flops, one set for each 128-bit lane beside its
  // macros, so that the SRAM-to-T0 path holds one AND-OR level and no select crosses the ring. With
  // no access one cycle ago every select is low and the beat is zero.
  for (genvar lane = 0; lane < 4; lane++) begin : g_select
    logic [BANKS-1:0] read_select;     // bank read one cycle ago
    logic             hold_select;     // beat written one cycle ago

    always_ff @(posedge clk) begin
      hold_select <= write;
      for (int bank_number = 0; bank_number < BANKS; bank_number++)
        read_select[bank_number] <= enable && !write && bank == BANK_BITS'(bank_number);
    end

    always_comb begin
      ring_data[128*lane +: 128] = write_hold[128*lane +: 128] & {128{hold_select}};
      for (int bank_number = 0; bank_number < BANKS; bank_number++)
        ring_data[128*lane +: 128] = ring_data[128*lane +: 128] | (read_data[bank_number][128*lane +: 128] & {128{read_select[bank_number]}});
    end
  end

endmodule
