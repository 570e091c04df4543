// Chip top with 32 labeler runs, for simulation

module bwp_chip (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pix_clk,
    input  logic        pix_lval,
    input  logic        pix_tag,
    input  logic [23:0] pix_data,
    output logic        out_clk,
    output logic        out_valid,
    output logic [15:0] out_data,
    output logic        alarm,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    // Connect the pins straight to the core, as the pads are wires in simulation
    bwp_core #(
        .MAX_RUNS (32)
    ) u_core (
        .clk       (clk),
        .rst_n     (rst_n),
        .pix_clk   (pix_clk),
        .pix_lval  (pix_lval),
        .pix_tag   (pix_tag),
        .pix_data  (pix_data),
        .out_clk   (out_clk),
        .out_valid (out_valid),
        .out_data  (out_data),
        .alarm     (alarm),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // Check the arbitration order at the pins
    port_order_check u_port_order (
        .rst_n     (rst_n),
        .clk       (clk),
        .pix_clk   (pix_clk),
        .pix_lval  (pix_lval),
        .pix_tag   (pix_tag),
        .pix_data  (pix_data),
        .out_clk   (out_clk),
        .out_valid (out_valid),
        .out_data  (out_data)
    );

endmodule
