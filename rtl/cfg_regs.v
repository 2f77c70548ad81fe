// Request side of the cfg to core handshake, and the core status seen in cfg.
// An access from the slave is put on the request lines, which stay stable
// until the synchronized acknowledge shows that core_regs has answered. The
// answer is taken then, request falls, and the next request waits for
// acknowledge to fall.
`default_nettype none

module cfg_regs (
  input  wire        clk,
  input  wire        rst_n,

  // access from the slave
  input  wire        access_valid,
  input  wire        access_write,
  input  wire [15:2] access_address,
  input  wire [31:0] access_data,
  input  wire [3:0]  access_strobe,
  output reg         access_done,
  output reg  [31:0] access_response_data,
  output reg  [1:0]  access_response_code,

  // handshake to core
  output reg         request,
  output reg         request_write,
  output reg  [15:2] request_address,
  output reg  [31:0] request_data,
  output reg  [3:0]  request_strobe,
  input  wire        acknowledge,
  input  wire [31:0] response_data,
  input  wire [1:0]  response_code,

  // core status
  input  wire        core_running,
  input  wire        interrupt,
  output wire        core_in_reset,
  output wire        cfg_irq
);

  localparam [1:0] STATE_IDLE    = 2'd0;
  localparam [1:0] STATE_WAIT    = 2'd1;
  localparam [1:0] STATE_RELEASE = 2'd2;

  // Synchronizers from core
  wire acknowledge_seen;
  wire core_running_seen;
  wire interrupt_seen;

  bit_sync #(.WIDTH(3)) core_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({acknowledge, core_running, interrupt}),
    .q     ({acknowledge_seen, core_running_seen, interrupt_seen})
  );

  assign core_in_reset = ~core_running_seen;
  assign cfg_irq = interrupt_seen;

  // Settling time after reset
  // Right after a cfg reset the synchronizer shows acknowledge low even if
  // core_regs is still acknowledging the access that the reset cut off. We
  // wait 16 cycles, long enough for that acknowledge to fall, before the
  // first request.
  reg [3:0] settle_count;
  reg       settled;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 4'd0;
      settled <= 1'b0;
    end else if (!settled) begin
      settle_count <= settle_count + 4'd1;
      if (settle_count == 4'd15) begin
        settled <= 1'b1;
      end
    end
  end

  // Handshake
  reg [1:0] state;

  wire start;
  assign start = (state == STATE_IDLE) & access_valid & settled & ~acknowledge_seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      request <= 1'b0;
      access_done <= 1'b0;
      access_response_data <= 32'd0;
      access_response_code <= 2'd0;
    end else begin
      access_done <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (start) begin
            request <= 1'b1;
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (acknowledge_seen) begin
            access_response_data <= response_data;
            access_response_code <= response_code;
            access_done <= 1'b1;
            request <= 1'b0;
            state <= STATE_RELEASE;
          end
        end
        STATE_RELEASE: begin
          if (!acknowledge_seen) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // The command lines have no reset, so a cfg reset that drops request
  // leaves them steady while core_regs may still be sampling them.
  always @(posedge clk) begin
    if (start) begin
      request_write <= access_write;
      request_address <= access_address;
      request_data <= access_data;
      request_strobe <= access_strobe;
    end
  end

endmodule

`default_nettype wire
