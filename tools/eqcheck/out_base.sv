// Output formatter of release 1.2 with the test enable port

module out_base (
    input  logic        clk,
    input  logic        free_clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        in_valid,
    input  logic        in_cfg,
    input  logic        in_last,
    input  logic [8:0]  in_pair,
    input  logic [1:0]  in_op,
    input  logic [8:0]  in_addr,
    input  logic [1:0]  in_word,
    input  logic [37:0] in_data,
    input  logic [1:0]  in_thin,
    input  logic [1:0]  in_poor,
    input  logic        rb_valid,
    input  logic [5:0]  rb_addr,
    input  logic        rec_pending,
    input  logic [11:0] rec_line,
    output logic        rec_take,
    input  logic        rec_valid,
    input  logic [63:0] rec_data,
    input  logic [15:0] threshold,
    input  logic [23:0] form_k,
    input  logic [15:0] line_cycles,
    input  logic [15:0] line_cycles_max,
    input  logic [15:0] line_count,
    input  logic        fifo_overflow,
    input  logic [15:0] untracked_runs,
    input  logic [15:0] no_label_runs,
    input  logic [6:0]  free_labels,
    output logic        out_clk,
    output logic        out_valid,
    output logic [15:0] out_data,
    output logic        alarm,
    output logic        busy
);

    out_fmt u_out (.*);

endmodule
