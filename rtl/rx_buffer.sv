// Receive buffer of 32 flits between lclk and fclk, with Gray flit pointers and the reset halt handshake.
module rx_buffer (
  input  logic         lclk,
  input  logic         fclk,
  input  logic         lrst,
  input  logic         frst,
  input  logic         lrst_in_fclk,
  input  logic         frst_in_lclk,

  // WRITE SIDE (LCLK)
  input  logic         write_allocate,
  input  logic         write_valid,
  input  logic [1:0]   write_index,
  input  logic [511:0] write_data,
  output logic         buffer_space,

  // READ SIDE (FCLK)
  input  logic         read_start,
  output logic         flit_ready,
  output logic         read_valid,
  output logic         read_sof,
  output logic [511:0] read_data
);

  function automatic logic [5:0] gray_to_binary(input logic [5:0] gray);
    logic [5:0] binary;
    for (int i = 0; i < 6; i++)
      binary[i] = ^(gray >> i);
    return binary;
  endfunction

  function automatic logic [5:0] binary_to_gray(input logic [5:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // Both sides follow one halt rule. A side halts on either reset (the read side only between
  // flits), clears its pointer once it sees the other side halted, and resumes after both resets
  // are released and it has seen the other side halted with its pointer at zero.
  // Each side counts in binary and sends a Gray copy, loaded with the same value, across.

  // WRITE SIDE
  logic       write_halt_cause;
  logic       write_halted;
  logic       write_zero_seen;
  logic       write_stopped;
  logic [5:0] write_count;        // flits written
  logic [5:0] write_count_next;
  logic [5:0] write_pointer;      // Gray copy of write_count
  logic       write_pending;      // accepted flit still being written
  logic       write_enable;
  logic       write_last;
  logic       read_halted_sync;
  logic [5:0] read_pointer_sync;
  logic [5:0] occupancy;

  logic       read_halted;
  logic [5:0] read_pointer;       // Gray copy of the flit part of read_position

  synchronizer #(.WIDTH(7)) u_read_to_write (
    .clk(lclk),
    .d  ({read_halted, read_pointer}),
    .q  ({read_halted_sync, read_pointer_sync})
  );

  assign write_halt_cause = lrst | frst_in_lclk;
  assign write_stopped    = write_halt_cause | write_halted;
  assign write_enable     = write_valid & ~write_stopped;
  assign write_last       = write_enable & (write_index == 2'd3);

  always_ff @(posedge lclk) begin
    write_halted    <= write_halt_cause | (write_halted & ~write_zero_seen);
    write_zero_seen <= write_halted & (write_zero_seen | (read_halted_sync & (read_pointer_sync == 6'd0)));
    write_pending   <= ~write_stopped & ((write_pending & ~write_last) | write_allocate);
  end

  always_comb begin
    if (write_halted & read_halted_sync)
      write_count_next = 6'd0;
    else
      write_count_next = write_count + 6'(write_last);
  end

  always_ff @(posedge lclk) begin
    write_count   <= write_count_next;
    write_pointer <= binary_to_gray(write_count_next);
  end

  // A halted buffer counts as full
  assign occupancy    = write_count + 6'(write_pending) - gray_to_binary(read_pointer_sync);
  assign buffer_space = ~write_stopped & (occupancy < 6'd32);

  // READ SIDE
  // The read position counts beats, so a flit is in progress while its two low bits are nonzero
  logic       read_halt_cause;
  logic       read_zero_seen;
  logic [7:0] read_position;
  logic [7:0] read_position_next;
  logic       read_active;
  logic       read_enable;
  logic       write_halted_sync;
  logic [5:0] write_pointer_sync;

  synchronizer #(.WIDTH(7)) u_write_to_read (
    .clk(fclk),
    .d  ({write_halted, write_pointer}),
    .q  ({write_halted_sync, write_pointer_sync})
  );

  assign read_halt_cause = frst | lrst_in_fclk;
  assign read_active     = read_position[1:0] != 2'd0;
  assign read_enable     = read_start | read_active;
  assign flit_ready      = ~read_halt_cause & ~read_halted & ~read_active & (read_pointer != write_pointer_sync);

  always_ff @(posedge fclk) begin
    if (frst) begin
      read_valid <= 1'b0;
      read_sof   <= 1'b0;
    end else begin
      read_valid <= read_enable;
      read_sof   <= read_start;
    end
  end

  always_ff @(posedge fclk) begin
    read_halted    <= (read_halt_cause & ~read_active) | (read_halted & ~read_zero_seen);
    read_zero_seen <= read_halted & (read_zero_seen | (write_halted_sync & (write_pointer_sync == 6'd0)));
  end

  // An fclk reset drops a flit in progress at once and goes back to the start of that flit, which
  // the Gray pointer still shows
  always_comb begin
    if (read_halted & write_halted_sync)
      read_position_next = 8'd0;
    else if (frst)
      read_position_next = {read_position[7:2], 2'd0};
    else
      read_position_next = read_position + 8'(read_enable);
  end

  always_ff @(posedge fclk) begin
    read_position <= read_position_next;
    read_pointer  <= binary_to_gray(read_position_next[7:2]);
  end

  // MEMORY
  // Flit slot in the high address bits, beat in the low two
  logic [6:0] write_address;
  logic [6:0] read_address;

  assign write_address = {write_count[4:0], write_index};
  assign read_address  = read_position[6:0];

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    sram_2c_128x64 u_lane (
      .write_clk    (lclk),
      .write_enable (write_enable),
      .write_address(write_address),
      .write_data   (write_data[64*lane +: 64]),
      .read_clk     (fclk),
      .read_enable  (read_enable),
      .read_address (read_address),
      .read_data    (read_data[64*lane +: 64])
    );
  end

endmodule
