// The kit's liberty gives its clock gates no function, so read_liberty leaves them out.
// Latch open while CLK is low, as in the kit's own model.

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
    output GCLK;
    input GATE, CLK, SCE;

    reg enable;

    always @*
        if (!CLK)
            enable = GATE | SCE;

    assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
    output GCLK;
    input GATE, CLK;

    reg enable;

    always @*
        if (!CLK)
            enable = GATE;

    assign GCLK = CLK & enable;
endmodule
