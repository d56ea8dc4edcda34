module sram_256x32 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        select,
    input  logic        write,
    input  logic        read,
    input  logic [7:0]  addr,
    input  logic [31:0] wdata,
    output logic [31:0] rdata
);

    logic [31:0] dout;
    logic        read_pending;
    logic        capture_clk;

    RM_IHPSG13_1P_256x32_c2_bm_bist macro (
        .A_CLK      (clk),
        .A_MEN      (select),
        .A_WEN      (write),
        .A_REN      (read),
        .A_ADDR     (addr),
        .A_DIN      (wdata),
        .A_DLY      (1'b1),
        .A_DOUT     (dout),
        .A_BM       ({32{1'b1}}),
        .A_BIST_CLK (1'b0),
        .A_BIST_EN  (1'b0),
        .A_BIST_MEN (1'b0),
        .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0),
        .A_BIST_ADDR(8'd0),
        .A_BIST_DIN ({32{1'b0}}),
        .A_BIST_BM  ({32{1'b0}})
    );

    // capture flops on dout, loaded only in the cycle after a read
    always_ff @(posedge clk) begin
        read_pending <= select & read;
    end

    clock_gate u_capture_gate (
        .clk      (clk),
        .enable   (read_pending),
        .scan_en  (scan_en),
        .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        rdata <= dout;
    end

endmodule
