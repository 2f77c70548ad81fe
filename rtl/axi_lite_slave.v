// AXI4-Lite slave that serves one access at a time.
// Address, data and read address are each taken into a holding register as
// soon as it is free, and a waiting read is launched ahead of a complete write.
// The launched access stays on the access port until cfg_regs returns its
// response, which is then offered on the B or R channel.
`default_nettype none

module axi_lite_slave (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        core_in_reset,

  // AXI4-Lite
  input  wire        cfg_awvalid,
  output reg         cfg_awready,
  input  wire [15:0] cfg_awaddr,
  input  wire        cfg_wvalid,
  output reg         cfg_wready,
  input  wire [31:0] cfg_wdata,
  input  wire [3:0]  cfg_wstrb,
  output reg         cfg_bvalid,
  input  wire        cfg_bready,
  output reg  [1:0]  cfg_bresp,
  input  wire        cfg_arvalid,
  output reg         cfg_arready,
  input  wire [15:0] cfg_araddr,
  output reg         cfg_rvalid,
  input  wire        cfg_rready,
  output reg  [31:0] cfg_rdata,
  output reg  [1:0]  cfg_rresp,

  // access to cfg_regs
  output reg         access_valid,
  output reg         access_write,
  output reg  [15:2] access_address,
  output reg  [31:0] access_data,
  output reg  [3:0]  access_strobe,
  input  wire        access_done,
  input  wire [31:0] access_response_data,
  input  wire [1:0]  access_response_code
);

  // Holding registers
  reg        write_address_held;
  reg [15:2] write_address;
  reg        write_data_held;
  reg [31:0] write_data;
  reg [3:0]  write_strobe;
  reg        read_address_held;
  reg [15:2] read_address;

  wire write_address_taken;
  wire write_data_taken;
  wire read_address_taken;
  assign write_address_taken = cfg_awvalid & cfg_awready;
  assign write_data_taken = cfg_wvalid & cfg_wready;
  assign read_address_taken = cfg_arvalid & cfg_arready;

  // Launch
  wire idle;
  wire launch_read;
  wire launch_write;
  assign idle = ~access_valid & ~cfg_bvalid & ~cfg_rvalid;
  assign launch_read = idle & read_address_held;
  assign launch_write = idle & ~read_address_held & write_address_held & write_data_held;

  wire write_address_held_next;
  wire write_data_held_next;
  wire read_address_held_next;
  assign write_address_held_next = (write_address_held & ~launch_write) | write_address_taken;
  assign write_data_held_next = (write_data_held & ~launch_write) | write_data_taken;
  assign read_address_held_next = (read_address_held & ~launch_read) | read_address_taken;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
      cfg_awready <= 1'b0;
      cfg_wready <= 1'b0;
      cfg_arready <= 1'b0;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held <= write_data_held_next;
      read_address_held <= read_address_held_next;
      cfg_awready <= ~core_in_reset & ~write_address_held_next;
      cfg_wready <= ~core_in_reset & ~write_data_held_next;
      cfg_arready <= ~core_in_reset & ~read_address_held_next;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= 14'd0;
      write_data <= 32'd0;
      write_strobe <= 4'd0;
      read_address <= 14'd0;
    end else begin
      if (write_address_taken) begin
        write_address <= cfg_awaddr[15:2];
      end
      if (write_data_taken) begin
        write_data <= cfg_wdata;
        write_strobe <= cfg_wstrb;
      end
      if (read_address_taken) begin
        read_address <= cfg_araddr[15:2];
      end
    end
  end

  // Access in flight
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_address <= 14'd0;
      access_data <= 32'd0;
      access_strobe <= 4'd0;
    end else begin
      if (launch_read) begin
        access_valid <= 1'b1;
        access_write <= 1'b0;
        access_address <= read_address;
        access_data <= 32'd0;
        access_strobe <= 4'd0;
      end else if (launch_write) begin
        access_valid <= 1'b1;
        access_write <= 1'b1;
        access_address <= write_address;
        access_data <= write_data;
        access_strobe <= write_strobe;
      end else if (access_done) begin
        access_valid <= 1'b0;
      end
    end
  end

  // Responses
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_bvalid <= 1'b0;
      cfg_bresp <= 2'd0;
      cfg_rvalid <= 1'b0;
      cfg_rdata <= 32'd0;
      cfg_rresp <= 2'd0;
    end else begin
      if (access_done & access_write) begin
        cfg_bvalid <= 1'b1;
        cfg_bresp <= access_response_code;
      end else if (cfg_bready) begin
        cfg_bvalid <= 1'b0;
      end
      if (access_done & ~access_write) begin
        cfg_rvalid <= 1'b1;
        cfg_rdata <= access_response_data;
        cfg_rresp <= access_response_code;
      end else if (cfg_rready) begin
        cfg_rvalid <= 1'b0;
      end
    end
  end

endmodule

`default_nettype wire
