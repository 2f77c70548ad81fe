// Two- or three-flop synchronizer for levels, Gray counts and handshakes
`default_nettype none

module bit_sync #(
  parameter WIDTH  = 1,
  parameter STAGES = 2
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  reg  [WIDTH-1:0] meta;
  reg  [WIDTH-1:0] sync;
  wire [WIDTH-1:0] settled;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= {WIDTH{1'b0}};
      sync <= {WIDTH{1'b0}};
    end else begin
      meta <= d;
      sync <= settled;
    end
  end

  // Third stage, for a Gray count that must arrive after its peer's status
  generate
    if (STAGES > 2) begin : third
      reg [WIDTH-1:0] settle;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          settle <= {WIDTH{1'b0}};
        end else begin
          settle <= meta;
        end
      end

      assign settled = settle;
    end else begin : direct
      assign settled = meta;
    end
  endgenerate

  assign q = sync;

endmodule

`default_nettype wire
