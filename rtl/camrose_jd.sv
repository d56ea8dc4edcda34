module camrose_jd (
    input  logic        clk_jd,
    input  logic        rst_jd_n,
    input  logic        clk_ctl,
    input  logic        rst_ctl_n,

    output logic [9:0]  bb_addr,
    output logic        bb_rd,
    input  logic [23:0] bb_rdata,

    output logic        sym_valid,
    input  logic        sym_ready,
    output logic [31:0] sym_data,
    output logic [3:0]  sym_code,
    output logic        sym_last,

    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        reg_irq,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    logic        jd_rst_n;
    logic        ctl_rst_n;
    logic        jd_ready_ctl;
    logic        ctl_ready_jd;

    logic        command_send;
    logic [49:0] command_word;
    logic        command_ready;
    logic        command_req;
    logic [49:0] command_held;
    logic        command_ack;
    logic        command_ack_seen;
    logic        command_valid;
    logic        command_take;
    logic [1:0]  reply;

    logic        status_send;
    logic [41:0] status_word;
    logic        status_ready;
    logic        status_req;
    logic [41:0] status_held;
    logic        status_ack;
    logic        status_valid;
    logic        status_take;

    logic        start;
    logic [23:0] cfg_threshold;
    logic [9:0]  cfg_base1;
    logic [9:0]  cfg_base2;
    logic [4:0]  cfg_out_shift;
    logic        rsp_we;
    logic [8:0]  rsp_addr;
    logic [31:0] rsp_wdata;
    logic        done;
    logic        ending;
    logic [15:0] result_keep;
    logic [4:0]  result_survivors;
    logic        result_unsettled;

    // resets, each released in its own domain and seen by the other
    reset_sync u_rst_sync_jd (
        .clk      (clk_jd),
        .rst_in_n (rst_jd_n),
        .test_mode(test_mode),
        .rst_out_n(jd_rst_n)
    );

    reset_sync u_rst_sync_ctl (
        .clk      (clk_ctl),
        .rst_in_n (rst_ctl_n),
        .test_mode(test_mode),
        .rst_out_n(ctl_rst_n)
    );

    reset_sync u_rst_sync_jd_ctl (
        .clk      (clk_ctl),
        .rst_in_n (rst_jd_n),
        .test_mode(test_mode),
        .rst_out_n(jd_ready_ctl)
    );

    reset_sync u_rst_sync_ctl_jd (
        .clk      (clk_jd),
        .rst_in_n (rst_ctl_n),
        .test_mode(test_mode),
        .rst_out_n(ctl_ready_jd)
    );

    // register file
    reg_file u_regs (
        .clk             (clk_ctl),
        .rst_n           (ctl_rst_n),
        .scan_en         (scan_en),
        .jd_ready        (jd_ready_ctl),
        .reg_req         (reg_req),
        .reg_we          (reg_we),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .reg_irq         (reg_irq),
        .command_ready   (command_ready),
        .command_send    (command_send),
        .command_word    (command_word),
        .command_ack_seen(command_ack_seen),
        .reply           (reply),
        .status_valid    (status_valid),
        .status_word     (status_held),
        .status_take     (status_take)
    );

    // commands, clk_ctl to clk_jd
    cdc_send #(
        .WIDTH(50)
    ) u_command_send (
        .clk     (clk_ctl),
        .rst_n   (ctl_rst_n),
        .scan_en (scan_en),
        .send    (command_send),
        .data    (command_word),
        .ready   (command_ready),
        .req     (command_req),
        .held    (command_held),
        .ack     (command_ack),
        .ack_seen(command_ack_seen)
    );

    cdc_receive u_command_receive (
        .clk  (clk_jd),
        .rst_n(jd_rst_n),
        .req  (command_req),
        .take (command_take),
        .valid(command_valid),
        .ack  (command_ack)
    );

    // status, clk_jd to clk_ctl
    cdc_send #(
        .WIDTH(42)
    ) u_status_send (
        .clk     (clk_jd),
        .rst_n   (jd_rst_n),
        .scan_en (scan_en),
        .send    (status_send),
        .data    (status_word),
        .ready   (status_ready),
        .req     (status_req),
        .held    (status_held),
        .ack     (status_ack),
        .ack_seen()
    );

    cdc_receive u_status_receive (
        .clk  (clk_ctl),
        .rst_n(ctl_rst_n),
        .req  (status_req),
        .take (status_take),
        .valid(status_valid),
        .ack  (status_ack)
    );

    // slot control in clk_jd
    jd_command u_command (
        .clk             (clk_jd),
        .rst_n           (jd_rst_n),
        .scan_en         (scan_en),
        .ctl_ready       (ctl_ready_jd),
        .command_valid   (command_valid),
        .command_word    (command_held),
        .command_take    (command_take),
        .reply           (reply),
        .status_ready    (status_ready),
        .status_send     (status_send),
        .status_word     (status_word),
        .start           (start),
        .cfg_threshold   (cfg_threshold),
        .cfg_base1       (cfg_base1),
        .cfg_base2       (cfg_base2),
        .cfg_out_shift   (cfg_out_shift),
        .rsp_we          (rsp_we),
        .rsp_addr        (rsp_addr),
        .rsp_wdata       (rsp_wdata),
        .done            (done),
        .ending          (ending),
        .result_keep     (result_keep),
        .result_survivors(result_survivors),
        .result_unsettled(result_unsettled)
    );

    jd_core u_core (
        .clk             (clk_jd),
        .rst_n           (jd_rst_n),
        .scan_en         (scan_en),
        .start           (start),
        .cfg_threshold   (cfg_threshold),
        .cfg_base1       (cfg_base1),
        .cfg_base2       (cfg_base2),
        .cfg_out_shift   (cfg_out_shift),
        .busy            (),
        .done            (done),
        .ending          (ending),
        .result_keep     (result_keep),
        .result_survivors(result_survivors),
        .result_unsettled(result_unsettled),
        .rsp_we          (rsp_we),
        .rsp_addr        (rsp_addr),
        .rsp_wdata       (rsp_wdata),
        .bb_addr         (bb_addr),
        .bb_rd           (bb_rd),
        .bb_rdata        (bb_rdata),
        .sym_valid       (sym_valid),
        .sym_ready       (sym_ready),
        .sym_data        (sym_data),
        .sym_code        (sym_code),
        .sym_last        (sym_last)
    );

    // the flow stitches the scan chains
    assign scan_out = 8'd0;

endmodule
