// Upstream buffer: 1,024 bus words in two 64-bit macro pairs, read port shared by the egresses
`default_nettype none

module upstream_buffer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,

  // write from up_ingress
  input  wire        write_enable,
  input  wire [9:0]  write_address,
  input  wire [63:0] write_data,

  // reads from the two up_egress
  input  wire [1:0]  read_request,
  input  wire [9:0]  read_address0,
  input  wire [9:0]  read_address1,
  output wire [1:0]  read_grant,
  output wire [63:0] read_data
);

  // Read grant, round robin when both ask
  reg last_grant;

  assign read_grant[0] = read_request[0] & (~read_request[1] | last_grant);
  assign read_grant[1] = read_request[1] & (~read_request[0] | ~last_grant);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= 1'b0;
    end else if (|read_request) begin
      last_grant <= read_grant[1];
    end
  end

  wire       read_enable;
  wire [9:0] read_address;
  assign read_enable = |read_request;
  assign read_address = read_grant[1] ? read_address1 : read_address0;

  // Pair of the read two cycles back
  reg [1:0] read_pair;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pair <= 2'd0;
    end else begin
      read_pair <= {read_pair[0], read_address[9]};
    end
  end

  // Macros
  wire [63:0] pair_data [0:1];

  genvar pair;
  generate
    for (pair = 0; pair < 2; pair = pair + 1) begin : macro_pair
      wire write_select;
      wire read_select;
      assign write_select = write_enable & (write_address[9] == pair);
      assign read_select = read_enable & (read_address[9] == pair);

      wire [31:0] unused_high;
      wire [31:0] unused_low;

      sram_512x32 high_half (
        .clk      (clk),
        .test_mode(test_mode),
        .enable0  (write_select),
        .write0   (1'b1),
        .mask0    (4'b1111),
        .address0 (write_address[8:0]),
        .wdata0   (write_data[63:32]),
        .rdata0   (unused_high),
        .enable1  (read_select),
        .address1 (read_address[8:0]),
        .rdata1   (pair_data[pair][63:32])
      );

      sram_512x32 low_half (
        .clk      (clk),
        .test_mode(test_mode),
        .enable0  (write_select),
        .write0   (1'b1),
        .mask0    (4'b1111),
        .address0 (write_address[8:0]),
        .wdata0   (write_data[31:0]),
        .rdata0   (unused_low),
        .enable1  (read_select),
        .address1 (read_address[8:0]),
        .rdata1   (pair_data[pair][31:0])
      );
    end
  endgenerate

  assign read_data = read_pair[1] ? pair_data[1] : pair_data[0];

endmodule

`default_nettype wire
