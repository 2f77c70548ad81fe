// Dual-clock FIFO with Gray pointers, storage written in the source domain
//
// Both pointers count through 2*DEPTH values. For a depth that is not a power of
// two they run over the middle 2*DEPTH codes of the next larger reflected Gray
// code (from 2^(n-1) - DEPTH), whose first and last codes differ in the top bit
// only, so every step including the wrap changes exactly one bit. The codes are
// sent XORed with the code of the start value, so a synchronizer still in reset
// (all zeros) reads as the start value. Each half has its own reset and neither
// moves until a synchronized status shows the other half out of reset too.
//
// A half that can be reset while the other runs has its code taken through three
// flops on the other side, one more than the status, so the jump of its code to
// the start value is never seen before the status has fallen.
`default_nettype none

/* verilator lint_off SYNCASYNCNET */
module async_fifo #(
  parameter DEPTH              = 48,
  parameter WIDTH              = 34,
  parameter WRITE_CODE_STAGES  = 2,
  parameter READ_CODE_STAGES   = 2,
  parameter POINTER_WIDTH      = (2 * DEPTH > 64) ? 7 : ((2 * DEPTH > 32) ? 6 : 5)
) (
  input  wire             test_mode,

  // write side
  input  wire             write_clk,
  input  wire             write_rst_n,
  input  wire             write_valid,
  input  wire [WIDTH-1:0] write_data,
  output wire             write_ready,
  output wire             write_active,

  // read side
  input  wire             read_clk,
  input  wire             read_rst_n,
  output wire             read_valid,
  output wire [WIDTH-1:0] read_data,
  input  wire             read_take,
  output wire             read_active,
  output wire [POINTER_WIDTH-1:0] read_level
);
  /* verilator lint_on SYNCASYNCNET */

  function integer bits_for;
    input integer value;
    integer count;
    begin
      count = 0;
      while ((1 << count) < value)
        count = count + 1;
      bits_for = count;
    end
  endfunction

  localparam INDEX_WIDTH   = bits_for(DEPTH);

  /* verilator lint_off WIDTHTRUNC */
  /* verilator lint_off WIDTHEXPAND */
  localparam [POINTER_WIDTH-1:0] START      = (1 << (POINTER_WIDTH - 1)) - DEPTH;
  localparam [POINTER_WIDTH-1:0] LAST       = (1 << (POINTER_WIDTH - 1)) + DEPTH - 1;
  localparam [POINTER_WIDTH-1:0] START_GRAY = START ^ (START >> 1);
  localparam [POINTER_WIDTH-1:0] TWICE      = 2 * DEPTH;
  localparam [POINTER_WIDTH:0]   SPAN       = DEPTH;
  localparam [INDEX_WIDTH-1:0]   LAST_INDEX = DEPTH - 1;
  /* verilator lint_on WIDTHEXPAND */
  /* verilator lint_on WIDTHTRUNC */

  // Write pointer
  reg  [POINTER_WIDTH-1:0] write_pointer;
  reg  [INDEX_WIDTH-1:0]   write_index;
  reg  [POINTER_WIDTH-1:0] write_code;
  wire [POINTER_WIDTH-1:0] write_pointer_next;
  wire                     write_fire;

  assign write_fire = write_valid & write_ready;
  assign write_pointer_next = (write_pointer == LAST) ? START : write_pointer + 1'b1;

  always @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= START;
      write_index <= {INDEX_WIDTH{1'b0}};
      write_code <= {POINTER_WIDTH{1'b0}};
    end else if (write_fire) begin
      write_pointer <= write_pointer_next;
      write_index <= (write_index == LAST_INDEX) ? {INDEX_WIDTH{1'b0}} : write_index + 1'b1;
      write_code <= write_pointer_next ^ (write_pointer_next >> 1) ^ START_GRAY;
    end
  end

  // Read pointer
  reg  [POINTER_WIDTH-1:0] read_pointer;
  reg  [INDEX_WIDTH-1:0]   read_index;
  reg  [POINTER_WIDTH-1:0] read_code;
  wire [POINTER_WIDTH-1:0] read_pointer_next;
  wire                     read_fire;

  assign read_fire = read_take & read_valid;
  assign read_pointer_next = (read_pointer == LAST) ? START : read_pointer + 1'b1;

  always @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= START;
      read_index <= {INDEX_WIDTH{1'b0}};
      read_code <= {POINTER_WIDTH{1'b0}};
    end else if (read_fire) begin
      read_pointer <= read_pointer_next;
      read_index <= (read_index == LAST_INDEX) ? {INDEX_WIDTH{1'b0}} : read_index + 1'b1;
      read_code <= read_pointer_next ^ (read_pointer_next >> 1) ^ START_GRAY;
    end
  end

  // Status of the other half
  wire write_peer_running;
  wire read_peer_running;


  bit_sync #(.WIDTH(1)) write_peer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_rst_n),
    .q     (write_peer_running)
  );

  bit_sync #(.WIDTH(1)) read_peer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_rst_n),
    .q     (read_peer_running)
  );

  assign write_active = write_peer_running;
  assign read_active = read_peer_running;

  // Pointer codes across
  wire [POINTER_WIDTH-1:0] read_code_seen;
  wire [POINTER_WIDTH-1:0] write_code_seen;

  bit_sync #(.WIDTH(POINTER_WIDTH), .STAGES(READ_CODE_STAGES)) read_code_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_code),
    .q     (read_code_seen)
  );

  bit_sync #(.WIDTH(POINTER_WIDTH), .STAGES(WRITE_CODE_STAGES)) write_code_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_code),
    .q     (write_code_seen)
  );

  // Gray to binary
  reg [POINTER_WIDTH-1:0] read_pointer_seen;
  reg [POINTER_WIDTH-1:0] write_pointer_seen;
  reg [POINTER_WIDTH-1:0] read_gray_seen;
  reg [POINTER_WIDTH-1:0] write_gray_seen;
  integer i;

  always @(*) begin
    read_gray_seen = read_code_seen ^ START_GRAY;
    write_gray_seen = write_code_seen ^ START_GRAY;
    read_pointer_seen[POINTER_WIDTH-1] = read_gray_seen[POINTER_WIDTH-1];
    write_pointer_seen[POINTER_WIDTH-1] = write_gray_seen[POINTER_WIDTH-1];
    for (i = POINTER_WIDTH - 2; i >= 0; i = i - 1) begin
      read_pointer_seen[i] = read_pointer_seen[i+1] ^ read_gray_seen[i];
      write_pointer_seen[i] = write_pointer_seen[i+1] ^ write_gray_seen[i];
    end
  end

  // Full flag, registered on the pointer after this cycle's write
  wire [POINTER_WIDTH-1:0] write_pointer_after;
  wire [POINTER_WIDTH:0]   write_ahead;
  wire [POINTER_WIDTH:0]   write_behind;
  wire                     full_after;
  reg                      full;

  assign write_pointer_after = write_fire ? write_pointer_next : write_pointer;
  assign write_ahead = {1'b0, write_pointer_after} - {1'b0, read_pointer_seen};
  assign write_behind = {1'b0, read_pointer_seen} - {1'b0, write_pointer_after};
  assign full_after = (write_ahead == SPAN) | (write_behind == SPAN);

  always @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      full <= 1'b1;
    end else begin
      full <= full_after | ~write_peer_running;
    end
  end

  assign write_ready = ~full;

  // Empty and level on the read side
  wire [POINTER_WIDTH:0] level_raw;

  assign read_valid = read_peer_running & (write_code_seen != read_code);
  assign level_raw = {1'b0, write_pointer_seen} - {1'b0, read_pointer};
  assign read_level = level_raw[POINTER_WIDTH] ? level_raw[POINTER_WIDTH-1:0] + TWICE : level_raw[POINTER_WIDTH-1:0];

  // Storage rows, each clocked through its own gate
  wire [DEPTH*WIDTH-1:0] storage;

  genvar row;
  generate
    for (row = 0; row < DEPTH; row = row + 1) begin : rows
      wire row_clk;
      wire row_enable;

      assign row_enable = write_fire & (write_index == row);

      clock_gate row_gate (
        .clk         (write_clk),
        .enable      (row_enable),
        .test_enable (test_mode),
        .gclk        (row_clk)
      );

      reg [WIDTH-1:0] word;

      always @(posedge row_clk) begin
        word <= write_data;
      end

      assign storage[row*WIDTH +: WIDTH] = word;
    end
  endgenerate

  assign read_data = storage[read_index*WIDTH +: WIDTH];

endmodule

`default_nettype wire
