// Window statistics

module win_stat (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         in_valid,
    input  logic         in_cfg,
    input  logic         in_last,
    input  logic [8:0]   in_pair,
    input  logic [1:0]   in_op,
    input  logic [8:0]   in_addr,
    input  logic [1:0]   in_word,
    input  logic [107:0] in_data,
    output logic         wt_valid,
    output logic         wt_cfg,
    output logic         wt_last,
    output logic [8:0]   wt_pair,
    output logic [1:0]   wt_op,
    output logic [8:0]   wt_addr,
    output logic [1:0]   wt_word,
    output logic [27:0]  wt_data,
    output logic [1:0]   wt_thin,
    output logic         wz_valid,
    output logic         wz_cfg,
    output logic         wz_last,
    output logic [8:0]   wz_pair,
    output logic [1:0]   wz_op,
    output logic [8:0]   wz_addr,
    output logic [1:0]   wz_word,
    output logic [37:0]  wz_data,
    output logic [1:0]   wz_thin,
    output logic [1:0]   wz_poor,
    output logic [15:0]  threshold,
    output logic [23:0]  form_k,
    output logic         busy
);

    localparam logic [1:0] OP_REGISTER = 2'd2;
    localparam logic [5:0] ADDR_THRESHOLD = 6'h00;
    localparam logic [5:0] ADDR_FORM_K = 6'h01;

    logic        in_pixels;
    logic [18:0] column_s_even;
    logic [34:0] column_q_even;
    logic [18:0] column_s_odd;
    logic [34:0] column_q_odd;
    logic [19:0] pair_s;
    logic [35:0] pair_q;

    logic [19:0] prior_pair_s [2];
    logic [35:0] prior_pair_q [2];
    logic [21:0] prior_three_s;
    logic [37:0] prior_three_q;
    logic [18:0] prior_odd_s [4];
    logic [34:0] prior_odd_q [4];

    logic [21:0] window_s [2];
    logic [37:0] window_q [2];
    logic [2:0]  lines_done;
    logic [1:0]  exists;

    logic [15:0] threshold_active;
    logic [23:0] form_k_active;

    logic        stage1_valid;
    logic        stage1_cfg;
    logic        stage1_last;
    logic [8:0]  stage1_pair;
    logic [1:0]  stage1_op;
    logic [8:0]  stage1_addr;
    logic [1:0]  stage1_word;
    logic [37:0] stage1_data;
    logic [1:0]  stage1_exists;
    logic [21:0] stage1_window_s [2];
    logic [37:0] stage1_window_q [2];
    logic        stage1_pixels;

    logic [21:0] threshold_scaled;
    logic [1:0]  thin;
    logic [21:0] shortfall [2];
    logic [13:0] deficit [2];
    logic [15:0] mean [2];
    logic [31:0] mean_squared [2];

    logic [37:0] stage2_data;
    logic [1:0]  stage2_exists;
    logic [1:0]  stage2_thin;
    logic [31:0] stage2_mean_squared [2];
    logic [31:0] stage2_mean_square [2];
    logic        stage2_pixels;

    logic [31:0] variance [2];
    logic [39:0] limit [2];

    logic        stage3_valid;
    logic        stage3_cfg;
    logic        stage3_last;
    logic [8:0]  stage3_pair;
    logic [1:0]  stage3_op;
    logic [8:0]  stage3_addr;
    logic [1:0]  stage3_word;
    logic [37:0] stage3_data;
    logic [1:0]  stage3_exists;
    logic [1:0]  stage3_thin;
    logic [31:0] stage3_variance [2];
    logic [39:0] stage3_limit [2];

    logic [1:0]  poor;

    assign in_pixels = in_valid && !in_cfg;

    assign column_s_even = in_data[18:0];
    assign column_q_even = in_data[53:19];
    assign column_s_odd = in_data[72:54];
    assign column_q_odd = in_data[107:73];

    // Write the registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold <= 16'd0;
            form_k <= 24'hFFFFFF;
        end else if (in_valid && in_cfg && in_op == OP_REGISTER) begin
            if (in_addr[5:0] == ADDR_THRESHOLD) begin
                threshold <= in_data[15:0];
            end
            if (in_addr[5:0] == ADDR_FORM_K) begin
                form_k <= in_data[23:0];
            end
        end
    end

    // Apply the registers at a line start
    // Each value loads as the line's first pair enters the stage that uses
    // it, so the pairs of the line before keep the old value.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold_active <= 16'd0;
        end else if (in_pixels && in_pair == 9'd0) begin
            threshold_active <= threshold;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            form_k_active <= 24'hFFFFFF;
        end else if (stage1_pixels && stage1_pair == 9'd0) begin
            form_k_active <= form_k;
        end
    end

    // Count lines up to the first with windows
    // The count stops at 7, so windows stay on when the line number wraps.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lines_done <= 3'd0;
        end else if (in_pixels && in_last && lines_done != 3'd7) begin
            lines_done <= lines_done + 3'd1;
        end
    end

    // Mark the windows that exist
    assign exists[0] = in_pixels && lines_done == 3'd7 && in_pair >= 9'd4;
    assign exists[1] = in_pixels && lines_done == 3'd7 && in_pair >= 9'd3;

    // Sum the windows ending at both columns
    // Window 2p+1 covers pairs p-3 to p, and window 2p drops the odd column
    // of pair p and takes that of pair p-4 instead. Stale sums from the line
    // before reach only windows that do not exist.
    assign window_s[0] = 22'(column_s_even) + prior_three_s + 22'(prior_odd_s[3]);
    assign window_s[1] = 22'(column_s_even) + 22'(column_s_odd) + prior_three_s;
    assign window_q[0] = 38'(column_q_even) + prior_three_q + 38'(prior_odd_q[3]);
    assign window_q[1] = 38'(column_q_even) + 38'(column_q_odd) + prior_three_q;

    // Shift the column delay line
    assign pair_s = 20'(column_s_even) + 20'(column_s_odd);
    assign pair_q = 36'(column_q_even) + 36'(column_q_odd);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prior_three_s <= 22'd0;
            prior_three_q <= 38'd0;
            for (int index = 0; index < 2; index++) begin
                prior_pair_s[index] <= 20'd0;
                prior_pair_q[index] <= 36'd0;
            end
            for (int index = 0; index < 4; index++) begin
                prior_odd_s[index] <= 19'd0;
                prior_odd_q[index] <= 35'd0;
            end
        end else if (in_pixels) begin
            prior_three_s <= 22'(pair_s) + 22'(prior_pair_s[0]) + 22'(prior_pair_s[1]);
            prior_three_q <= 38'(pair_q) + 38'(prior_pair_q[0]) + 38'(prior_pair_q[1]);
            prior_pair_s[0] <= pair_s;
            prior_pair_s[1] <= prior_pair_s[0];
            prior_pair_q[0] <= pair_q;
            prior_pair_q[1] <= prior_pair_q[0];
            prior_odd_s[0] <= column_s_odd;
            prior_odd_q[0] <= column_q_odd;
            for (int index = 1; index < 4; index++) begin
                prior_odd_s[index] <= prior_odd_s[index - 1];
                prior_odd_q[index] <= prior_odd_q[index - 1];
            end
        end
    end

    // Register stage 1
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage1_cfg <= 1'b0;
            stage1_last <= 1'b0;
            stage1_pair <= 9'd0;
            stage1_op <= 2'd0;
            stage1_addr <= 9'd0;
            stage1_word <= 2'd0;
            stage1_data <= 38'd0;
            stage1_exists <= 2'd0;
            for (int window = 0; window < 2; window++) begin
                stage1_window_s[window] <= 22'd0;
                stage1_window_q[window] <= 38'd0;
            end
        end else begin
            stage1_valid <= in_valid;
            stage1_exists <= exists;
            if (in_valid) begin
                stage1_cfg <= in_cfg;
                stage1_last <= in_last;
                stage1_pair <= in_pair;
                stage1_op <= in_op;
                stage1_addr <= in_addr;
                stage1_word <= in_word;
                if (in_cfg) begin
                    stage1_data <= {14'd0, in_data[23:0]};
                end else begin
                    stage1_data <= {column_s_odd, column_s_even};
                end
            end
            if (in_pixels) begin
                for (int window = 0; window < 2; window++) begin
                    stage1_window_s[window] <= window_s[window];
                    stage1_window_q[window] <= window_q[window];
                end
            end
        end
    end

    assign stage1_pixels = stage1_valid && !stage1_cfg;

    // Test for thin windows
    assign threshold_scaled = {threshold_active, 6'd0};

    always_comb begin
        for (int window = 0; window < 2; window++) begin
            thin[window] = stage1_exists[window] && (stage1_window_s[window] < threshold_scaled);
            shortfall[window] = threshold_scaled - stage1_window_s[window];
            deficit[window] = thin[window] ? shortfall[window][21:8] : 14'd0;
        end
    end

    // Square the means
    always_comb begin
        for (int window = 0; window < 2; window++) begin
            mean[window] = stage1_window_s[window][21:6];
            mean_squared[window] = 32'(mean[window]) * 32'(mean[window]);
        end
    end

    // Register stage 2 and the labeler stream
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wt_valid <= 1'b0;
            wt_cfg <= 1'b0;
            wt_last <= 1'b0;
            wt_pair <= 9'd0;
            wt_op <= 2'd0;
            wt_addr <= 9'd0;
            wt_word <= 2'd0;
            wt_data <= 28'd0;
            wt_thin <= 2'd0;
            stage2_data <= 38'd0;
            stage2_exists <= 2'd0;
            stage2_thin <= 2'd0;
            for (int window = 0; window < 2; window++) begin
                stage2_mean_squared[window] <= 32'd0;
                stage2_mean_square[window] <= 32'd0;
            end
        end else begin
            wt_valid <= stage1_valid;
            wt_thin <= thin;
            stage2_exists <= stage1_exists;
            stage2_thin <= thin;
            if (stage1_valid) begin
                wt_cfg <= stage1_cfg;
                wt_last <= stage1_last;
                wt_pair <= stage1_pair;
                wt_op <= stage1_op;
                wt_addr <= stage1_addr;
                wt_word <= stage1_word;
                stage2_data <= stage1_data;
                if (stage1_cfg) begin
                    wt_data <= stage1_data[27:0];
                end else begin
                    wt_data <= {deficit[1], deficit[0]};
                end
            end
            if (stage1_pixels) begin
                for (int window = 0; window < 2; window++) begin
                    stage2_mean_squared[window] <= mean_squared[window];
                    stage2_mean_square[window] <= stage1_window_q[window][37:6];
                end
            end
        end
    end

    assign stage2_pixels = wt_valid && !wt_cfg;

    // Form the variance and its limit
    // The limit takes the squared mean truncated to its upper 16 bits.
    always_comb begin
        for (int window = 0; window < 2; window++) begin
            if (stage2_mean_square[window] > stage2_mean_squared[window]) begin
                variance[window] = stage2_mean_square[window] - stage2_mean_squared[window];
            end else begin
                variance[window] = 32'd0;
            end
            limit[window] = 40'(form_k_active) * 40'(stage2_mean_squared[window][31:16]);
        end
    end

    // Register stage 3
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage3_valid <= 1'b0;
            stage3_cfg <= 1'b0;
            stage3_last <= 1'b0;
            stage3_pair <= 9'd0;
            stage3_op <= 2'd0;
            stage3_addr <= 9'd0;
            stage3_word <= 2'd0;
            stage3_data <= 38'd0;
            stage3_exists <= 2'd0;
            stage3_thin <= 2'd0;
            for (int window = 0; window < 2; window++) begin
                stage3_variance[window] <= 32'd0;
                stage3_limit[window] <= 40'd0;
            end
        end else begin
            stage3_valid <= wt_valid;
            stage3_exists <= stage2_exists;
            stage3_thin <= stage2_thin;
            if (wt_valid) begin
                stage3_cfg <= wt_cfg;
                stage3_last <= wt_last;
                stage3_pair <= wt_pair;
                stage3_op <= wt_op;
                stage3_addr <= wt_addr;
                stage3_word <= wt_word;
                stage3_data <= stage2_data;
            end
            if (stage2_pixels) begin
                for (int window = 0; window < 2; window++) begin
                    stage3_variance[window] <= variance[window];
                    stage3_limit[window] <= limit[window];
                end
            end
        end
    end

    // Test for poor formation
    always_comb begin
        for (int window = 0; window < 2; window++) begin
            poor[window] = stage3_exists[window] && (40'(stage3_variance[window]) > stage3_limit[window]);
        end
    end

    // Register the formatter stream
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wz_valid <= 1'b0;
            wz_cfg <= 1'b0;
            wz_last <= 1'b0;
            wz_pair <= 9'd0;
            wz_op <= 2'd0;
            wz_addr <= 9'd0;
            wz_word <= 2'd0;
            wz_data <= 38'd0;
            wz_thin <= 2'd0;
            wz_poor <= 2'd0;
        end else begin
            wz_valid <= stage3_valid;
            wz_thin <= stage3_thin;
            wz_poor <= poor;
            if (stage3_valid) begin
                wz_cfg <= stage3_cfg;
                wz_last <= stage3_last;
                wz_pair <= stage3_pair;
                wz_op <= stage3_op;
                wz_addr <= stage3_addr;
                wz_word <= stage3_word;
                wz_data <= stage3_data;
            end
        end
    end

    // Report work in hand
    assign busy = in_valid || stage1_valid || wt_valid || stage3_valid || wz_valid;

endmodule
