// Miter of upstream_buffer against its mutant, with the core reset from a reset_sync
`default_nettype none

module mutant_proof_buffer (
  input  wire        rst_core_n,
  input  wire        write_enable,
  input  wire [9:0]  write_address,
  input  wire [63:0] write_data,
  input  wire [1:0]  read_request,
  input  wire [9:0]  read_address0,
  input  wire [9:0]  read_address1,
  input  wire [63:0] pair_data0,
  input  wire [63:0] pair_data1,
  output wire        mismatch
);

  // Core clock, one edge every two steps of the solver, so that the reset
  // can rise or fall between any two edges
  reg clk;

  always @($global_clock) begin
    clk <= ~clk;
  end

  // Functional mode
  wire core_rst_n;

  reset_sync core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  // Both egresses share the core reset, which holds their read_page,
  // read_word and state at 0, so they request nothing at address 0.
  wire [1:0] request;
  wire [9:0] address0;
  wire [9:0] address1;
  assign request = core_rst_n ? read_request : 2'b00;
  assign address0 = core_rst_n ? read_address0 : 10'd0;
  assign address1 = core_rst_n ? read_address1 : 10'd0;

  // Original and mutant
  wire [1:0]  original_grant;
  wire [63:0] original_data;
  wire [9:0]  original_address;
  wire [1:0]  original_read_select;
  wire [1:0]  original_write_select;
  wire        original_last_grant;

  upstream_buffer_original original (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (1'b0),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_request  (request),
    .read_address0 (address0),
    .read_address1 (address1),
    .read_grant    (original_grant),
    .read_data     (original_data),
    .pair_data0    (pair_data0),
    .pair_data1    (pair_data1),
    .read_address  (original_address),
    .read_select0  (original_read_select[0]),
    .read_select1  (original_read_select[1]),
    .write_select0 (original_write_select[0]),
    .write_select1 (original_write_select[1]),
    .last_grant    (original_last_grant)
  );

  wire [1:0]  mutant_grant;
  wire [63:0] mutant_data;
  wire [9:0]  mutant_address;
  wire [1:0]  mutant_read_select;
  wire [1:0]  mutant_write_select;
  wire        mutant_last_grant;

  upstream_buffer_mutant mutant (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (1'b0),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_request  (request),
    .read_address0 (address0),
    .read_address1 (address1),
    .read_grant    (mutant_grant),
    .read_data     (mutant_data),
    .pair_data0    (pair_data0),
    .pair_data1    (pair_data1),
    .read_address  (mutant_address),
    .read_select0  (mutant_read_select[0]),
    .read_select1  (mutant_read_select[1]),
    .write_select0 (mutant_write_select[0]),
    .write_select1 (mutant_write_select[1]),
    .last_grant    (mutant_last_grant)
  );

  // Checked from the first power-on reset
  reg reset_seen;

  always @($global_clock) begin
    reset_seen <= reset_seen | ~rst_core_n;
  end

  // Macro pins and grants in every cycle, read data out of reset
  wire pins_differ;
  wire data_differs;
  assign pins_differ = (original_grant != mutant_grant)
                     | (original_address != mutant_address)
                     | (original_read_select != mutant_read_select)
                     | (original_write_select != mutant_write_select)
                     | (original_last_grant != mutant_last_grant);
  assign data_differs = core_rst_n & (original_data != mutant_data);
  assign mismatch = (reset_seen | ~rst_core_n) & (pins_differ | data_differs);

endmodule

`default_nettype wire
