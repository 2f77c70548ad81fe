// Scan shift on the placed netlist: every chain shifted at once
`timescale 1ns / 1ps
`default_nettype none

module scan_shift_tb;

    localparam CHAINS = 24;
    localparam PERIOD = 40;

    reg clk_scan = 1'b0;
    reg test_mode = 1'b1;
    reg scan_en = 1'b1;
    reg reset_n = 1'b0;
    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    npv_gateway dut (
`include "ports.vh"
    );

    always #(PERIOD / 2) clk_scan = !clk_scan;

    integer window;
    integer pattern_bits;
    integer expected [0:CHAINS-1];
    integer measured [0:CHAINS-1];
    integer errors [0:CHAINS-1];
    integer first_error [0:CHAINS-1];
    reg [31:0] lfsr [0:CHAINS-1];
    reg sent [0:CHAINS*4096-1];
    reg [8*16:1] key;
    integer chain;
    integer cycle;
    integer longest;
    integer length;
    integer failures;
    integer offset;
    reg expect_bit;

    initial begin
        if (!$value$plusargs("window=%d", window)) window = 1300;
        if (!$value$plusargs("pattern=%d", pattern_bits)) pattern_bits = 1024;
        failures = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $sformat(key, "length%0d=%%d", chain);
            if ($value$plusargs(key, length))
                expected[chain] = length;
            else
                expected[chain] = -1;
            measured[chain] = 0;
            errors[chain] = 0;
            first_error[chain] = -1;
            lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
        end

        // Zero flush, resets held asserted at the ports
        @(negedge clk_scan);
        for (cycle = 0; cycle < window; cycle = cycle + 1)
            @(negedge clk_scan);
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            if (scan_out[chain] !== 1'b0) begin
                $display("chain %0d: scan_out is %b after a %0d cycle zero flush", chain, scan_out[chain], window);
                errors[chain] = errors[chain] + 1;
            end

        // Length: cycles for a single 1 to reach scan_out
        scan_in = {CHAINS{1'b1}};
        for (cycle = 1; cycle <= window; cycle = cycle + 1) begin
            @(negedge clk_scan);
            scan_in = {CHAINS{1'b0}};
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (scan_out[chain] === 1'b1 && measured[chain] == 0)
                    measured[chain] = cycle;
                else if (scan_out[chain] !== 1'b0 && errors[chain] == 0) begin
                    $display("chain %0d: scan_out is %b at cycle %0d of the length shift", chain, scan_out[chain], cycle);
                    errors[chain] = errors[chain] + 1;
                end
            end
        end

        // Pattern: a per-chain LFSR sequence shifted through and compared
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            if (measured[chain] > longest) longest = measured[chain];
        for (cycle = 0; cycle < pattern_bits + longest; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle < pattern_bits) begin
                    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
                    sent[chain * 4096 + cycle] = lfsr[chain][0];
                    scan_in[chain] = lfsr[chain][0];
                end else
                    scan_in[chain] = 1'b0;
            end
            @(negedge clk_scan);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                offset = cycle + 1 - measured[chain];
                if (measured[chain] > 0 && offset >= 0 && offset < pattern_bits) begin
                    expect_bit = sent[chain * 4096 + offset];
                    if (scan_out[chain] !== expect_bit) begin
                        if (first_error[chain] < 0) first_error[chain] = offset;
                        errors[chain] = errors[chain] + 1;
                    end
                end
            end
        end

        // Results
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (measured[chain] == 0) begin
                $display("FAIL chain %0d: no 1 at scan_out within %0d cycles, expected length %0d", chain, window, expected[chain]);
                failures = failures + 1;
            end else if (measured[chain] != expected[chain]) begin
                $display("FAIL chain %0d: length %0d, expected %0d", chain, measured[chain], expected[chain]);
                failures = failures + 1;
            end else if (errors[chain] != 0) begin
                $display("FAIL chain %0d: length %0d, %0d bits wrong, first pattern bit wrong %0d", chain, measured[chain], errors[chain], first_error[chain]);
                failures = failures + 1;
            end else
                $display("PASS chain %0d: length %0d, expected %0d, %0d pattern bits intact", chain, measured[chain], expected[chain], pattern_bits);
        end
        if (failures != 0) begin
            $display("scan_shift: %0d of %0d chains failed", failures, CHAINS);
            $fatal(1);
        end
        $display("scan_shift: all %0d chains shift", CHAINS);
        $finish;
    end

endmodule
