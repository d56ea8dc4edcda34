`timescale 1ns/1ps

module reset_x_tb;

    parameter real JD_PERIOD = 7.299;
    parameter real CTL_PERIOD = 15.384;
    parameter integer RESET_CYCLES = 4;
    parameter integer SETTLE_CYCLES = 8;
    parameter integer CHECK_CYCLES = 400;

    reg clk_jd = 1'b0;
    reg clk_ctl = 1'b0;
    reg rst_jd_n = 1'b0;
    reg rst_ctl_n = 1'b0;

    wire [9:0]  bb_addr;
    wire        bb_rd;
    wire        sym_valid;
    wire [31:0] sym_data;
    wire [3:0]  sym_code;
    wire        sym_last;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire        reg_irq;
    wire [7:0]  scan_out;

    camrose_jd dut (
        .clk_jd(clk_jd),
        .rst_jd_n(rst_jd_n),
        .clk_ctl(clk_ctl),
        .rst_ctl_n(rst_ctl_n),
        .bb_addr(bb_addr),
        .bb_rd(bb_rd),
        .bb_rdata(24'd0),
        .sym_valid(sym_valid),
        .sym_ready(1'b0),
        .sym_data(sym_data),
        .sym_code(sym_code),
        .sym_last(sym_last),
        .reg_req(1'b0),
        .reg_we(1'b0),
        .reg_addr(8'd0),
        .reg_wdata(32'd0),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .reg_irq(reg_irq),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(8'd0),
        .scan_out(scan_out)
    );

    always #(JD_PERIOD / 2.0) clk_jd = ~clk_jd;
    always #(CTL_PERIOD / 2.0) clk_ctl = ~clk_ctl;

    // Outputs are sampled at the falling edge of their own clock, where a zero-delay netlist has settled.
    localparam integer OUTPUTS = 9;
    integer unknown [0:OUTPUTS-1];
    reg [8*10-1:0] name [0:OUTPUTS-1];
    integer index;
    integer errors;
    reg reset_acted = 1'b0;

    initial begin
        name[0] = "bb_rd";
        name[1] = "sym_valid";
        name[2] = "sym_last";
        name[3] = "reg_ack";
        name[4] = "reg_irq";
        name[5] = "bb_addr";
        name[6] = "sym_code";
        name[7] = "reg_rdata";
        name[8] = "scan_out";
        for (index = 0; index < OUTPUTS; index = index + 1)
            unknown[index] = 0;
    end

    task check;
        input integer which;
        input known;
        begin
            if (!known) begin
                if (unknown[which] < 3)
                    $display("unknown %0s at %0.3f ns", name[which], $realtime);
                unknown[which] = unknown[which] + 1;
            end
        end
    endtask

    // control outputs from the first edge in reset, the others once the synchronizers have released
    always @(negedge clk_jd) begin
        check(0, ^bb_rd !== 1'bx);
        check(1, ^sym_valid !== 1'bx);
        check(2, ^sym_last !== 1'bx);
        if (reset_acted) begin
            check(5, ^bb_addr !== 1'bx);
            check(6, ^sym_code !== 1'bx);
        end
    end

    always @(negedge clk_ctl) begin
        check(3, ^reg_ack !== 1'bx);
        check(4, ^reg_irq !== 1'bx);
        if (reset_acted) begin
            check(7, ^reg_rdata !== 1'bx);
            check(8, ^scan_out !== 1'bx);
        end
    end

    integer cycle;
    integer sym_data_unknown = 0;

    initial begin
        #(RESET_CYCLES * CTL_PERIOD);
        rst_jd_n = 1'b1;
        rst_ctl_n = 1'b1;
        $display("resets released at %0.3f ns", $realtime);

        repeat (SETTLE_CYCLES) @(posedge clk_ctl);
        reset_acted = 1'b1;

        for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
            @(negedge clk_ctl);
            if (^sym_data === 1'bx) sym_data_unknown = sym_data_unknown + 1;
        end

        $display("checked %0d clk_ctl cycles after release, sym_data unknown in %0d (data, not checked)",
                 CHECK_CYCLES, sym_data_unknown);
        $display("outputs bb_rd=%b sym_valid=%b sym_last=%b reg_ack=%b reg_irq=%b bb_addr=%h sym_code=%h reg_rdata=%h scan_out=%b",
                 bb_rd, sym_valid, sym_last, reg_ack, reg_irq, bb_addr, sym_code, reg_rdata, scan_out);
        errors = 0;
        for (index = 0; index < OUTPUTS; index = index + 1) begin
            $display("%-10s %0d unknown samples", name[index], unknown[index]);
            errors = errors + unknown[index];
        end
        if (errors == 0)
            $display("RESET X PASS");
        else
            $display("RESET X FAIL: %0d unknown samples", errors);
        $finish;
    end

endmodule
