// Kit cells for formal proofs

// Functions follow the cells' Liberty views.
module sg13g2_and2_1 (
    input  A,
    input  B,
    output X
);
    assign X = A & B;
endmodule

module sg13g2_mux2_1 (
    input  A0,
    input  A1,
    input  S,
    output X
);
    assign X = S ? A1 : A0;
endmodule

module sg13g2_mux2_2 (
    input  A0,
    input  A1,
    input  S,
    output X
);
    assign X = S ? A1 : A0;
endmodule

// Integrated clock gate, latch_posedge_precontrol
// The latch is open while CLK is low and takes GATE or SCE, as the
// statetable of the Liberty view gives, so a proof run with the clocks as
// signals sees the same pulses as the cell.
module sg13g2_slgcp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);
    reg enable_latched;

    always @*
        if (!CLK)
            enable_latched = GATE | SCE;

    assign GCLK = CLK & enable_latched;
endmodule
