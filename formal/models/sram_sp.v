// Kit SRAMs with free contents

// The array is left out. A read (A_MEN and A_REN, no A_WEN) returns
// read_value, a wire that nothing drives, so the proof script turns it into
// an input that both designs share. That is sound only while both designs
// make the same writes and reads in the same order, so every access is
// recorded and the records are compared as outputs. Writes, write-through
// (A_WEN with A_REN) and the held output follow the kit's behavioural
// model. The BIST port is tied off in the RTL and is not modelled.
module formal_sram_sp #(
    parameter int ADDRESS_BITS = 8,
    parameter int DATA_BITS    = 32
) (
    input                     A_CLK,
    input                     A_MEN,
    input                     A_WEN,
    input                     A_REN,
    input  [ADDRESS_BITS-1:0] A_ADDR,
    input  [DATA_BITS-1:0]    A_DIN,
    input  [DATA_BITS-1:0]    A_BM,
    output [DATA_BITS-1:0]    A_DOUT
);
    wire [DATA_BITS-1:0] read_value;

    reg [DATA_BITS-1:0] dout;

    wire write = A_MEN && A_WEN;
    wire read  = A_MEN && A_REN && !A_WEN;

    // Update the output as the kit model does
    always @(posedge A_CLK)
        if (write && A_REN)
            dout <= (read_value & ~A_BM) | (A_DIN & A_BM);
        else if (read)
            dout <= read_value;

    assign A_DOUT = dout;

    // Record each access
    (* keep *) reg                    access_toggle;
    (* keep *) reg [1:0]              access_kind;
    (* keep *) reg [ADDRESS_BITS-1:0] access_address;
    (* keep *) reg [DATA_BITS-1:0]    access_data;
    (* keep *) reg [DATA_BITS-1:0]    access_mask;

    always @(posedge A_CLK)
        if (write || read) begin
            access_toggle  <= !access_toggle;
            access_kind    <= {write, read};
            access_address <= A_ADDR;
            access_data    <= write ? (A_DIN & A_BM) : '0;
            access_mask    <= write ? A_BM : '0;
        end
endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [7:0]  A_ADDR,
    input  [31:0] A_DIN,
    input         A_DLY,
    output [31:0] A_DOUT,
    input  [31:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [7:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM
);
    formal_sram_sp #(.ADDRESS_BITS(8), .DATA_BITS(32)) u_model (
        .A_CLK  (A_CLK),
        .A_MEN  (A_MEN),
        .A_WEN  (A_WEN),
        .A_REN  (A_REN),
        .A_ADDR (A_ADDR),
        .A_DIN  (A_DIN),
        .A_BM   (A_BM),
        .A_DOUT (A_DOUT)
    );
endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [8:0]  A_ADDR,
    input  [63:0] A_DIN,
    input         A_DLY,
    output [63:0] A_DOUT,
    input  [63:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [8:0]  A_BIST_ADDR,
    input  [63:0] A_BIST_DIN,
    input  [63:0] A_BIST_BM
);
    formal_sram_sp #(.ADDRESS_BITS(9), .DATA_BITS(64)) u_model (
        .A_CLK  (A_CLK),
        .A_MEN  (A_MEN),
        .A_WEN  (A_WEN),
        .A_REN  (A_REN),
        .A_ADDR (A_ADDR),
        .A_DIN  (A_DIN),
        .A_BM   (A_BM),
        .A_DOUT (A_DOUT)
    );
endmodule

// Memories of the units that the proofs leave out, as boxes with no function
(* blackbox *)
module RM_IHPSG13_1P_64x64_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [5:0]  A_ADDR,
    input  [63:0] A_DIN,
    input         A_DLY,
    output [63:0] A_DOUT,
    input  [63:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [5:0]  A_BIST_ADDR,
    input  [63:0] A_BIST_DIN,
    input  [63:0] A_BIST_BM
);
endmodule

(* blackbox *)
module RM_IHPSG13_2P_512x32_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [8:0]  A_ADDR,
    input  [31:0] A_DIN,
    input         A_DLY,
    output [31:0] A_DOUT,
    input  [31:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [8:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM,
    input         B_CLK,
    input         B_MEN,
    input         B_WEN,
    input         B_REN,
    input  [8:0]  B_ADDR,
    input  [31:0] B_DIN,
    input         B_DLY,
    output [31:0] B_DOUT,
    input  [31:0] B_BM,
    input         B_BIST_CLK,
    input         B_BIST_EN,
    input         B_BIST_MEN,
    input         B_BIST_WEN,
    input         B_BIST_REN,
    input  [8:0]  B_BIST_ADDR,
    input  [31:0] B_BIST_DIN,
    input  [31:0] B_BIST_BM
);
endmodule
