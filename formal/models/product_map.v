// Multipliers as boxes for the product abstraction

(* techmap_celltype = "$mul" *)
module formal_product_map (A, B, Y);
    parameter A_SIGNED = 0;
    parameter B_SIGNED = 0;
    parameter A_WIDTH = 1;
    parameter B_WIDTH = 1;
    parameter Y_WIDTH = 1;

    input  [A_WIDTH-1:0] A;
    input  [B_WIDTH-1:0] B;
    output [Y_WIDTH-1:0] Y;

    formal_product #(
        .A_WIDTH (A_WIDTH),
        .B_WIDTH (B_WIDTH),
        .Y_WIDTH (Y_WIDTH)
    ) _TECHMAP_REPLACE_ (
        .A (A),
        .B (B),
        .Y (Y)
    );
endmodule
