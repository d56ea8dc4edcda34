`timescale 1ns/1ps

module scan_shift_tb;

    parameter real PERIOD = 50.0;
    parameter integer CHAINS = 8;
    parameter integer MAX_CYCLES = 8192;
    parameter integer EXTRA_CYCLES = 256;

    reg clk = 1'b0;
    reg [7:0] scan_in = 8'd0;
    wire [7:0] scan_out;

    camrose_jd dut (
        .clk_jd(clk),
        .rst_jd_n(1'b1),
        .clk_ctl(clk),
        .rst_ctl_n(1'b1),
        .bb_addr(),
        .bb_rd(),
        .bb_rdata(24'd0),
        .sym_valid(),
        .sym_ready(1'b0),
        .sym_data(),
        .sym_code(),
        .sym_last(),
        .reg_req(1'b0),
        .reg_we(1'b0),
        .reg_addr(8'd0),
        .reg_wdata(32'd0),
        .reg_ack(),
        .reg_rdata(),
        .reg_irq(),
        .scan_en(1'b1),
        .test_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    always #(PERIOD / 2.0) clk = ~clk;

    // chain lengths from the scan report, one plusarg each
    integer length [0:CHAINS-1];
    integer compared [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    integer chain;
    integer longest;
    integer cycles;
    integer cycle;
    integer failed;
    integer value;
    reg missing;

    // Each chain gets its own pseudo-random stream, so a chain that is cut, crossed with another
    // or off by any number of flops gives mismatches. The stream opens with 0011 to toggle every flop.
    reg [31:0] lfsr [0:CHAINS-1];
    reg sent [0:CHAINS*MAX_CYCLES-1];
    reg bit_in;

    initial begin
        missing = 1'b0;
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length[chain] = 0;
            compared[chain] = 0;
            mismatches[chain] = 0;
            lfsr[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
            value = 0;
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value <= 0) begin
                $display("no +length%0d", chain);
                missing = 1'b1;
            end
            length[chain] = value;
            if (length[chain] > longest)
                longest = length[chain];
        end
        cycles = longest + EXTRA_CYCLES;
        if (missing || cycles > MAX_CYCLES) begin
            $display("SCAN SHIFT FAIL: chain lengths missing or above %0d", MAX_CYCLES - EXTRA_CYCLES);
            $finish;
        end

        // Inputs change and outputs are sampled at the falling edge, half a period from the capture.
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= length[chain]) begin
                    compared[chain] = compared[chain] + 1;
                    if (scan_out[chain] !== sent[chain * MAX_CYCLES + cycle - length[chain]]) begin
                        if (mismatches[chain] < 3)
                            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                                     scan_out[chain], sent[chain * MAX_CYCLES + cycle - length[chain]]);
                        mismatches[chain] = mismatches[chain] + 1;
                    end
                end
                if (cycle < 16)
                    bit_in = cycle[1];
                else begin
                    bit_in = lfsr[chain][0];
                    lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'd0);
                end
                sent[chain * MAX_CYCLES + cycle] = bit_in;
                scan_in[chain] = bit_in;
            end
        end

        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("chain %0d length %0d: %0d bits compared, %0d mismatches", chain, length[chain],
                     compared[chain], mismatches[chain]);
            if (mismatches[chain] != 0 || compared[chain] == 0)
                failed = failed + 1;
        end
        if (failed == 0)
            $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
        else
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
        $finish;
    end

endmodule
