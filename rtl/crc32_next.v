// CRC-32 step over one or two 32-bit words, most significant bit first
//
// Each output bit is one XOR reduction over the data and the old register,
// with its taps worked out by a constant function, because the serial form
// maps to about 19 gate levels for 64 bits. With half set only data[63:32]
// is taken.
`default_nettype none

module crc32_next (
  input  wire [31:0] crc_in,
  input  wire [63:0] data,
  input  wire        half,
  output wire [31:0] crc_out
);

  localparam [31:0] POLYNOMIAL = 32'h04C11DB7;

  // Taps of output bit out_index over {data[63:0], crc_in[31:0]} after the top
  // data_bits of data have been shifted in
  function [95:0] crc_taps;
    input integer out_index;
    input integer data_bits;
    reg [3071:0] taps;
    reg [95:0]   feedback;
    integer      step;
    integer      bit_index;
    begin
      for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
        taps[96*bit_index +: 96] = 96'd1 << bit_index;
      end
      for (step = 63; step >= 64 - data_bits; step = step - 1) begin
        feedback = taps[96*31 +: 96] ^ (96'd1 << (32 + step));
        for (bit_index = 31; bit_index > 0; bit_index = bit_index - 1) begin
          taps[96*bit_index +: 96] = taps[96*(bit_index-1) +: 96] ^ (POLYNOMIAL[bit_index] ? feedback : 96'd0);
        end
        taps[95:0] = feedback;
      end
      crc_taps = taps[96*out_index +: 96];
    end
  endfunction

  wire [95:0] step_input;
  wire [31:0] crc_high;
  wire [31:0] crc_full;
  assign step_input = {data, crc_in};

  genvar out_bit;
  generate
    for (out_bit = 0; out_bit < 32; out_bit = out_bit + 1) begin : step
      localparam [95:0] TAPS_HIGH = crc_taps(out_bit, 32);
      localparam [95:0] TAPS_FULL = crc_taps(out_bit, 64);
      assign crc_high[out_bit] = ^(step_input & TAPS_HIGH);
      assign crc_full[out_bit] = ^(step_input & TAPS_FULL);
    end
  endgenerate

  assign crc_out = half ? crc_high : crc_full;

endmodule

`default_nettype wire
