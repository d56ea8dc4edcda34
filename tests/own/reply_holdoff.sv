// The reply hold-off of jd_command (reply_delay) never gates a command: whenever the command
// receiver offers a command, the hold-off has already ended. The datapath is cut away, so its
// outputs are free, and every other input is free at every step of the global clock.
module reply_holdoff (
    input logic        clk_jd,
    input logic        rst_jd_n,
    input logic        clk_ctl,
    input logic        rst_ctl_n,
    input logic [23:0] bb_rdata,
    input logic        sym_ready,
    input logic        reg_req,
    input logic        reg_we,
    input logic [7:0]  reg_addr,
    input logic [31:0] reg_wdata
);

    camrose_jd dut (
        .clk_jd   (clk_jd),
        .rst_jd_n (rst_jd_n),
        .clk_ctl  (clk_ctl),
        .rst_ctl_n(rst_ctl_n),
        .bb_addr  (),
        .bb_rd    (),
        .bb_rdata (bb_rdata),
        .sym_valid(),
        .sym_ready(sym_ready),
        .sym_data (),
        .sym_code (),
        .sym_last (),
        .reg_req  (reg_req),
        .reg_we   (reg_we),
        .reg_addr (reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack  (),
        .reg_rdata(),
        .reg_irq  (),
        .scan_en  (1'b0),
        .test_mode(1'b0),
        .scan_in  (8'd0),
        .scan_out ()
    );

    // joined to dut.command_valid and dut.u_command.reply_delay[1] by the script
    wire command_valid;
    wire reply_enable;

    // clk_ctl edges while rst_jd_n is low
    reg       started = 1'b0;
    reg       clk_ctl_last = 1'b0;
    reg       rst_jd_n_last = 1'b0;
    reg [2:0] reset_edges = 3'd0;

    always @($global_clock) begin
        started <= 1'b1;
        clk_ctl_last <= clk_ctl;
        rst_jd_n_last <= rst_jd_n;
        if (rst_jd_n)
            reset_edges <= 3'd0;
        else if (clk_ctl && !clk_ctl_last && reset_edges != 3'd7)
            reset_edges <= reset_edges + 3'd1;
    end

    // rst_jd_n at power-up, and at least MIN_RESET_EDGES clk_ctl edges long (Camrose-JD
    // specification, resets: three periods of the far clock and one more clk_ctl period)
`ifndef MIN_RESET_EDGES
`define MIN_RESET_EDGES 4
`endif
    always @* begin
        if (!started)
            assume (!rst_jd_n);
        if (started && rst_jd_n && !rst_jd_n_last)
            assume (reset_edges >= `MIN_RESET_EDGES);
        assert (!command_valid || reply_enable);
        cover (started && command_valid && reset_edges == 3'd0);
    end

endmodule
