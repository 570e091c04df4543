// Processor core

module bwp_core #(
    parameter int MAX_RUNS = 12
) (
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
    // The chains are stitched after placement, which connects these inputs
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]  scan_out
);

    // Clocks, resets and enables
    logic         free_clk;
    logic         pixel_clk;
    logic         cal_clk;
    logic         log_clk;
    logic         col_clk;
    logic         win_clk;
    logic         ccl_clk;
    logic         fmt_clk;
    logic         core_rst_n;
    logic         pix_rst_n;
    logic         test_enable;
    logic         enable_cal;
    logic         enable_log;
    logic         enable_col;
    logic         enable_win;
    logic         enable_ccl;
    logic         enable_out;

    // Pixel side
    logic         cap_lval;
    logic         cap_tag;
    logic [23:0]  cap_data;
    logic         core_ready;
    logic         wr_valid;
    logic [25:0]  wr_data;
    // The pixel domain runs ungated, so the packet stage's busy gates nothing
    /* verilator lint_off UNUSEDSIGNAL */
    logic         packet_busy;
    /* verilator lint_on UNUSEDSIGNAL */
    logic         fifo_overflow;
    logic         fifo_overflow_sync;

    // FIFO read side
    logic         rd_valid;
    logic [25:0]  rd_data;
    logic         fifo_nonempty;
    logic         rd_head_pair;

    // Decoder
    logic         clearing;
    logic [8:0]   clear_addr;
    logic         dec_valid;
    logic         dec_cfg;
    logic         dec_last;
    logic [8:0]   dec_pair;
    logic [1:0]   dec_op;
    logic [8:0]   dec_addr;
    logic [1:0]   dec_word;
    logic [23:0]  dec_data;
    logic [15:0]  line_cycles;
    logic [15:0]  line_cycles_max;
    logic [15:0]  line_count;
    logic         dec_busy;

    // Calibration
    logic         cal_valid;
    logic         cal_cfg;
    logic         cal_last;
    logic [8:0]   cal_pair;
    logic [1:0]   cal_op;
    logic [8:0]   cal_addr;
    logic [1:0]   cal_word;
    logic [31:0]  cal_data;
    logic         cal_busy;

    // Log table
    logic         log_valid;
    logic         log_cfg;
    logic         log_last;
    logic [8:0]   log_pair;
    logic [1:0]   log_op;
    logic [8:0]   log_addr;
    logic [1:0]   log_word;
    logic [31:0]  log_data;
    logic         log_busy;

    // Column update
    logic         col_valid;
    logic         col_cfg;
    logic         col_last;
    logic [8:0]   col_pair;
    logic [1:0]   col_op;
    logic [8:0]   col_addr;
    logic [1:0]   col_word;
    logic [107:0] col_data;
    logic         col_busy;

    // Window, labeler stream
    logic         wt_valid;
    logic         wt_cfg;
    logic         wt_last;
    logic [8:0]   wt_pair;
    logic [1:0]   wt_op;
    logic [8:0]   wt_addr;
    logic [1:0]   wt_word;
    logic [27:0]  wt_data;
    logic [1:0]   wt_thin;

    // Window, formatter stream
    logic         wz_valid;
    logic         wz_cfg;
    logic         wz_last;
    logic [8:0]   wz_pair;
    logic [1:0]   wz_op;
    logic [8:0]   wz_addr;
    logic [1:0]   wz_word;
    logic [37:0]  wz_data;
    logic [1:0]   wz_thin;
    logic [1:0]   wz_poor;
    logic [15:0]  threshold;
    logic [23:0]  form_k;
    logic         win_busy;

    // Labeler
    logic         rb_valid;
    logic [5:0]   rb_addr;
    logic         rec_pending;
    logic [11:0]  rec_line;
    logic         rec_take;
    logic         rec_valid;
    logic [63:0]  rec_data;
    logic [15:0]  untracked_runs;
    logic [15:0]  no_label_runs;
    logic [6:0]   free_labels;
    logic         ccl_busy;

    // Formatter
    logic         out_busy;

    // Open each gate one cycle ahead of its work
    assign enable_cal = fifo_nonempty || dec_busy || cal_busy || clearing;
    assign enable_log = cal_busy || log_busy || clearing;
    assign enable_col = log_busy || col_busy || clearing;
    assign enable_win = col_busy || win_busy;
    assign enable_ccl = win_busy || ccl_busy;
    assign enable_out = win_busy || ccl_busy || out_busy;

    clk_rst u_clk_rst (
        .clk        (clk),
        .pix_clk    (pix_clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .enable_cal (enable_cal),
        .enable_log (enable_log),
        .enable_col (enable_col),
        .enable_win (enable_win),
        .enable_ccl (enable_ccl),
        .enable_out (enable_out),
        .free_clk   (free_clk),
        .pixel_clk  (pixel_clk),
        .cal_clk    (cal_clk),
        .log_clk    (log_clk),
        .col_clk    (col_clk),
        .win_clk    (win_clk),
        .ccl_clk    (ccl_clk),
        .fmt_clk    (fmt_clk),
        .core_rst_n (core_rst_n),
        .pix_rst_n  (pix_rst_n),
        .test_enable (test_enable)
    );

    fe_capture u_fe_capture (
        .pix_clk   (pixel_clk),
        .pix_rst_n (pix_rst_n),
        .pad_lval  (pix_lval),
        .pad_tag   (pix_tag),
        .pad_data  (pix_data),
        .cap_lval  (cap_lval),
        .cap_tag   (cap_tag),
        .cap_data  (cap_data)
    );

    fe_packet u_fe_packet (
        .pix_clk    (pixel_clk),
        .pix_rst_n  (pix_rst_n),
        .cap_lval   (cap_lval),
        .cap_tag    (cap_tag),
        .cap_data   (cap_data),
        .core_ready (core_ready),
        .wr_valid   (wr_valid),
        .wr_data    (wr_data),
        .busy       (packet_busy)
    );

    async_fifo u_fifo (
        .wr_clk       (pixel_clk),
        .wr_rst_n     (pix_rst_n),
        .wr_valid     (wr_valid),
        .wr_data      (wr_data),
        .test_enable  (test_enable),
        .overflow     (fifo_overflow),
        .rd_clk       (free_clk),
        .rd_rst_n     (core_rst_n),
        .rd_valid     (rd_valid),
        .rd_data      (rd_data),
        .rd_nonempty  (fifo_nonempty),
        .rd_head_pair (rd_head_pair)
    );

    // Bring the FIFO overflow flag into the core domain
    sync_ff #(.WIDTH(1)) u_overflow_sync (
        .clk   (free_clk),
        .rst_n (core_rst_n),
        .d     (fifo_overflow),
        .q     (fifo_overflow_sync)
    );

    fe_decode u_fe_decode (
        .clk             (cal_clk),
        .rst_n           (core_rst_n),
        .rd_valid        (rd_valid),
        .rd_data         (rd_data),
        .rd_head_pair    (rd_head_pair),
        .clearing        (clearing),
        .clear_addr      (clear_addr),
        .core_ready      (core_ready),
        .dec_valid       (dec_valid),
        .dec_cfg         (dec_cfg),
        .dec_last        (dec_last),
        .dec_pair        (dec_pair),
        .dec_op          (dec_op),
        .dec_addr        (dec_addr),
        .dec_word        (dec_word),
        .dec_data        (dec_data),
        .line_cycles     (line_cycles),
        .line_cycles_max (line_cycles_max),
        .line_count      (line_count),
        .busy            (dec_busy)
    );

    cal_unit u_cal (
        .clk        (cal_clk),
        .rst_n      (core_rst_n),
        .clearing   (clearing),
        .clear_addr (clear_addr),
        .in_valid   (dec_valid),
        .in_cfg     (dec_cfg),
        .in_last    (dec_last),
        .in_pair    (dec_pair),
        .in_op      (dec_op),
        .in_addr    (dec_addr),
        .in_word    (dec_word),
        .in_data    (dec_data),
        .out_valid  (cal_valid),
        .out_cfg    (cal_cfg),
        .out_last   (cal_last),
        .out_pair   (cal_pair),
        .out_op     (cal_op),
        .out_addr   (cal_addr),
        .out_word   (cal_word),
        .out_data   (cal_data),
        .busy       (cal_busy)
    );

    log_unit u_log (
        .clk        (log_clk),
        .rst_n      (core_rst_n),
        .clearing   (clearing),
        .clear_addr (clear_addr),
        .in_valid   (cal_valid),
        .in_cfg     (cal_cfg),
        .in_last    (cal_last),
        .in_pair    (cal_pair),
        .in_op      (cal_op),
        .in_addr    (cal_addr),
        .in_word    (cal_word),
        .in_data    (cal_data),
        .out_valid  (log_valid),
        .out_cfg    (log_cfg),
        .out_last   (log_last),
        .out_pair   (log_pair),
        .out_op     (log_op),
        .out_addr   (log_addr),
        .out_word   (log_word),
        .out_data   (log_data),
        .busy       (log_busy)
    );

    col_update u_col (
        .clk        (col_clk),
        .rst_n      (core_rst_n),
        .clearing   (clearing),
        .clear_addr (clear_addr),
        .in_valid   (log_valid),
        .in_cfg     (log_cfg),
        .in_last    (log_last),
        .in_pair    (log_pair),
        .in_op      (log_op),
        .in_addr    (log_addr),
        .in_word    (log_word),
        .in_data    (log_data),
        .out_valid  (col_valid),
        .out_cfg    (col_cfg),
        .out_last   (col_last),
        .out_pair   (col_pair),
        .out_op     (col_op),
        .out_addr   (col_addr),
        .out_word   (col_word),
        .out_data   (col_data),
        .busy       (col_busy)
    );

    win_stat u_win (
        .clk       (win_clk),
        .rst_n     (core_rst_n),
        .in_valid  (col_valid),
        .in_cfg    (col_cfg),
        .in_last   (col_last),
        .in_pair   (col_pair),
        .in_op     (col_op),
        .in_addr   (col_addr),
        .in_word   (col_word),
        .in_data   (col_data),
        .wt_valid  (wt_valid),
        .wt_cfg    (wt_cfg),
        .wt_last   (wt_last),
        .wt_pair   (wt_pair),
        .wt_op     (wt_op),
        .wt_addr   (wt_addr),
        .wt_word   (wt_word),
        .wt_data   (wt_data),
        .wt_thin   (wt_thin),
        .wz_valid  (wz_valid),
        .wz_cfg    (wz_cfg),
        .wz_last   (wz_last),
        .wz_pair   (wz_pair),
        .wz_op     (wz_op),
        .wz_addr   (wz_addr),
        .wz_word   (wz_word),
        .wz_data   (wz_data),
        .wz_thin   (wz_thin),
        .wz_poor   (wz_poor),
        .threshold (threshold),
        .form_k    (form_k),
        .busy      (win_busy)
    );

    ccl_unit #(
        .MAX_RUNS (MAX_RUNS)
    ) u_ccl (
        .clk            (ccl_clk),
        .rst_n          (core_rst_n),
        .in_valid       (wt_valid),
        .in_cfg         (wt_cfg),
        .in_last        (wt_last),
        .in_pair        (wt_pair),
        .in_op          (wt_op),
        .in_addr        (wt_addr),
        .in_word        (wt_word),
        .in_data        (wt_data),
        .in_thin        (wt_thin),
        .rb_valid       (rb_valid),
        .rb_addr        (rb_addr),
        .rec_pending    (rec_pending),
        .rec_line       (rec_line),
        .rec_take       (rec_take),
        .rec_valid      (rec_valid),
        .rec_data       (rec_data),
        .untracked_runs (untracked_runs),
        .no_label_runs  (no_label_runs),
        .free_labels    (free_labels),
        .busy           (ccl_busy)
    );

    out_fmt u_out (
        .clk             (fmt_clk),
        .free_clk        (free_clk),
        .rst_n           (core_rst_n),
        .test_enable     (test_enable),
        .in_valid        (wz_valid),
        .in_cfg          (wz_cfg),
        .in_last         (wz_last),
        .in_pair         (wz_pair),
        .in_op           (wz_op),
        .in_addr         (wz_addr),
        .in_word         (wz_word),
        .in_data         (wz_data),
        .in_thin         (wz_thin),
        .in_poor         (wz_poor),
        .rb_valid        (rb_valid),
        .rb_addr         (rb_addr),
        .rec_pending     (rec_pending),
        .rec_line        (rec_line),
        .rec_take        (rec_take),
        .rec_valid       (rec_valid),
        .rec_data        (rec_data),
        .threshold       (threshold),
        .form_k          (form_k),
        .line_cycles     (line_cycles),
        .line_cycles_max (line_cycles_max),
        .line_count      (line_count),
        .fifo_overflow   (fifo_overflow_sync),
        .untracked_runs  (untracked_runs),
        .no_label_runs   (no_label_runs),
        .free_labels     (free_labels),
        .out_clk         (out_clk),
        .out_valid       (out_valid),
        .out_data        (out_data),
        .alarm           (alarm),
        .busy            (out_busy)
    );

    // Hold the scan outputs low outside scan test
    // Input B is tied low until the chains are stitched after placement,
    // when the layout flow moves it to each chain's last flop.
    sg13g2_and2_1 u_scan_out_gate0 (
        .A (test_mode),
        .B (1'b0),
        .X (scan_out[0])
    );

    sg13g2_and2_1 u_scan_out_gate1 (
        .A (test_mode),
        .B (1'b0),
        .X (scan_out[1])
    );

    sg13g2_and2_1 u_scan_out_gate2 (
        .A (test_mode),
        .B (1'b0),
        .X (scan_out[2])
    );

    sg13g2_and2_1 u_scan_out_gate3 (
        .A (test_mode),
        .B (1'b0),
        .X (scan_out[3])
    );

endmodule
