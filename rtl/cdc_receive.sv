module cdc_receive (
    input  logic clk,
    input  logic rst_n,
    input  logic req,
    input  logic take,
    output logic valid,
    output logic ack
);

    logic req_seen;

    sync_2ff u_sync_req (
        .clk(clk),
        .d  (req),
        .q  (req_seen)
    );

    // ack leaves reset high, so a request raised before this side was reset
    // is never taken a second time; it falls once the request is seen low
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack <= 1'b1;
        end else begin
            ack <= take | (ack & req_seen);
        end
    end

    assign valid = req_seen & ~ack;

endmodule
