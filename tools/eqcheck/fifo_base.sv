// FIFO of release 1.2 with the test enable port

module fifo_base (
    input  logic        wr_clk,
    input  logic        wr_rst_n,
    input  logic        wr_valid,
    input  logic [25:0] wr_data,
    input  logic        test_enable,
    output logic        overflow,
    input  logic        rd_clk,
    input  logic        rd_rst_n,
    output logic        rd_valid,
    output logic [25:0] rd_data,
    output logic        rd_nonempty,
    output logic        rd_head_pair
);

    async_fifo u_fifo (.*);

endmodule
