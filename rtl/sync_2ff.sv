module sync_2ff (
    input  logic clk,
    input  logic d,
    output logic q
);

    // no reset, so that after a reset of either domain the output again
    // follows the far side within two cycles
    logic stage1;
    logic stage2;

    always_ff @(posedge clk) begin
        stage1 <= d;
        stage2 <= stage1;
    end

    assign q = stage2;

endmodule
