// Clocks, resets and unit clock gates

module clk_rst (
    input  logic clk,
    input  logic pix_clk,
    input  logic rst_n,
    input  logic test_mode,
    input  logic scan_en,
    input  logic enable_cal,
    input  logic enable_log,
    input  logic enable_col,
    input  logic enable_win,
    input  logic enable_ccl,
    input  logic enable_out,
    output logic free_clk,
    output logic pixel_clk,
    output logic cal_clk,
    output logic log_clk,
    output logic col_clk,
    output logic win_clk,
    output logic ccl_clk,
    output logic fmt_clk,
    output logic core_rst_n,
    output logic pix_rst_n,
    output logic test_enable
);

    logic core_release;
    logic pixel_release;
    logic cal_enable;
    logic log_enable;
    logic col_enable;
    logic win_enable;
    logic ccl_enable;
    logic out_enable;

    assign free_clk = clk;

    // Clock the pixel domain from clk in scan test
    clock_mux u_pixel_clk_mux (
        .clk0    (pix_clk),
        .clk1    (clk),
        .select  (test_mode),
        .clk_out (pixel_clk)
    );

    // Release each domain's reset on its own clock
    sync_ff #(.WIDTH(1)) u_core_rst_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (core_release)
    );

    sync_ff #(.WIDTH(1)) u_pixel_rst_sync (
        .clk   (pixel_clk),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (pixel_release)
    );

    // Bypass the synchronizers in scan test
    reset_mux u_core_rst_mux (
        .rst0_n    (core_release),
        .rst1_n    (rst_n),
        .select    (test_mode),
        .rst_out_n (core_rst_n)
    );

    reset_mux u_pixel_rst_mux (
        .rst0_n    (pixel_release),
        .rst1_n    (rst_n),
        .select    (test_mode),
        .rst_out_n (pix_rst_n)
    );

    // Register the unit enables beside their gates
    // They reset to 1, so the unit clocks run through reset and the memory
    // clear that follows it.
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cal_enable <= 1'b1;
        end else begin
            cal_enable <= enable_cal;
        end
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            log_enable <= 1'b1;
        end else begin
            log_enable <= enable_log;
        end
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            col_enable <= 1'b1;
        end else begin
            col_enable <= enable_col;
        end
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            win_enable <= 1'b1;
        end else begin
            win_enable <= enable_win;
        end
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            ccl_enable <= 1'b1;
        end else begin
            ccl_enable <= enable_ccl;
        end
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            out_enable <= 1'b1;
        end else begin
            out_enable <= enable_out;
        end
    end

    // Gate each unit at the first stage of the tree
    // The layout ties the test enable of every inferred gate to this cell's
    // output, so it is a kept kit cell with a fixed name.
    sg13g2_and2_1 u_test_enable_gate (
        .A (test_mode),
        .B (scan_en),
        .X (test_enable)
    );

    clock_gate u_cal_gate (
        .clk         (clk),
        .enable      (cal_enable),
        .test_enable (test_enable),
        .gated_clk   (cal_clk)
    );

    clock_gate u_log_gate (
        .clk         (clk),
        .enable      (log_enable),
        .test_enable (test_enable),
        .gated_clk   (log_clk)
    );

    clock_gate u_col_gate (
        .clk         (clk),
        .enable      (col_enable),
        .test_enable (test_enable),
        .gated_clk   (col_clk)
    );

    clock_gate u_win_gate (
        .clk         (clk),
        .enable      (win_enable),
        .test_enable (test_enable),
        .gated_clk   (win_clk)
    );

    clock_gate u_ccl_gate (
        .clk         (clk),
        .enable      (ccl_enable),
        .test_enable (test_enable),
        .gated_clk   (ccl_clk)
    );

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_enable),
        .test_enable (test_enable),
        .gated_clk   (fmt_clk)
    );

endmodule
