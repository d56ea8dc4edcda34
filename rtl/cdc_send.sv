module cdc_send #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             send,
    input  logic [WIDTH-1:0] data,
    output logic             ready,
    output logic             req,
    output logic [WIDTH-1:0] held,
    input  logic             ack,
    output logic             ack_seen
);

    logic [1:0] load_delay;
    logic       load_enable;
    logic       held_clk;

    sync_2ff u_sync_ack (
        .clk(clk),
        .d  (ack),
        .q  (ack_seen)
    );

    // the held word may change only a few cycles after reset, so that a
    // reset of this side alone never tears a word that the far side is taking
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_delay <= 2'b00;
        end else begin
            load_delay <= {load_delay[0], 1'b1};
        end
    end

    assign load_enable = load_delay[1];

    // four-phase request
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req <= 1'b0;
        end else begin
            req <= send | (req & ~ack_seen);
        end
    end

    assign ready = load_enable & ~req & ~ack_seen;

    // held word, loaded only with send, which comes only while ready
    clock_gate u_held_gate (
        .clk      (clk),
        .enable   (send),
        .scan_en  (scan_en),
        .gated_clk(held_clk)
    );

    always_ff @(posedge held_clk) begin
        held <= data;
    end

endmodule
