// CRC-32 step over one or two 32-bit words, most significant bit first
`default_nettype none

module crc32_next (
  input  wire [31:0] crc_in,
  input  wire [63:0] data,
  input  wire        half,
  output wire [31:0] crc_out
);

  localparam [31:0] POLYNOMIAL = 32'h04C11DB7;

  reg [31:0] crc_high;
  reg [31:0] crc_full;
  reg        feedback;
  integer    i;

  // data[63] enters first
  always @(*) begin
    crc_high = crc_in;
    for (i = 63; i >= 32; i = i - 1) begin
      feedback = crc_high[31] ^ data[i];
      crc_high = {crc_high[30:0], 1'b0} ^ (POLYNOMIAL & {32{feedback}});
    end
    crc_full = crc_high;
    for (i = 31; i >= 0; i = i - 1) begin
      feedback = crc_full[31] ^ data[i];
      crc_full = {crc_full[30:0], 1'b0} ^ (POLYNOMIAL & {32{feedback}});
    end
  end

  assign crc_out = half ? crc_high : crc_full;

endmodule

`default_nettype wire
