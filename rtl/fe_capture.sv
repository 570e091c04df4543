// Pixel port capture

module fe_capture (
    input  logic        pix_clk,
    input  logic        pix_rst_n,
    input  logic        pad_lval,
    input  logic        pad_tag,
    input  logic [23:0] pad_data,
    output logic        cap_lval,
    output logic        cap_tag,
    output logic [23:0] cap_data
);

    // Register the port beside its pads
    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            cap_lval <= 1'b0;
            cap_tag  <= 1'b0;
            cap_data <= '0;
        end else begin
            cap_lval <= pad_lval;
            cap_tag  <= pad_tag;
            cap_data <= pad_data;
        end
    end

endmodule
