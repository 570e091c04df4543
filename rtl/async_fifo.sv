// Pixel to core FIFO

module async_fifo (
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

    logic [25:0] memory [16];

    logic [4:0]  wr_binary;
    logic [4:0]  wr_gray;
    logic [4:0]  wr_binary_next;
    logic [4:0]  rd_gray_wr;
    logic        rd_alive_wr;
    logic        full;
    logic        write;

    logic [4:0]  rd_binary;
    logic [4:0]  rd_gray;
    logic [4:0]  rd_binary_next;
    logic [4:0]  wr_gray_rd;
    logic        rd_alive;
    logic [25:0] head;

    // Write side

    // Bring the read pointer and the read side's reset state across
    sync_ff #(.WIDTH(5)) u_rd_gray_sync (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (rd_gray),
        .q     (rd_gray_wr)
    );

    sync_ff #(.WIDTH(1)) u_rd_alive_sync (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (rd_alive),
        .q     (rd_alive_wr)
    );

    assign full           = (wr_gray == {~rd_gray_wr[4:3], rd_gray_wr[2:0]});
    assign write          = wr_valid && !full;
    assign wr_binary_next = wr_binary + 5'd1;

    // Hold the write pointer at zero while the read side is in reset
    //
    // No word is then taken before the read side runs, and a read side reset
    // alone empties the FIFO on both sides.
    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_binary <= '0;
            wr_gray   <= '0;
        end else if (!rd_alive_wr) begin
            wr_binary <= '0;
            wr_gray   <= '0;
        end else if (write) begin
            wr_binary <= wr_binary_next;
            wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
        end
    end

    // Store the word, each entry behind a gate on its write
    // Synthesis puts no gate behind the pixel clock mux, so the gates are
    // written here. The test enable opens them in scan shift, as it opens
    // the unit gates.
    for (genvar i = 0; i < 16; i++) begin : g_entry
        logic entry_clk;

        clock_gate u_gate (
            .clk         (wr_clk),
            .enable      (write && wr_binary[3:0] == 4'(i)),
            .test_enable (test_enable),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge wr_rst_n) begin
            if (!wr_rst_n) begin
                memory[i] <= '0;
            end else begin
                memory[i] <= wr_data;
            end
        end
    end

    // Flag a word that found the FIFO full
    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            overflow <= 1'b0;
        end else if (wr_valid && full) begin
            overflow <= 1'b1;
        end
    end

    // Read side

    // Report the read side out of reset
    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_alive <= 1'b0;
        end else begin
            rd_alive <= 1'b1;
        end
    end

    // Bring the write pointer across
    sync_ff #(.WIDTH(5)) u_wr_gray_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (wr_gray),
        .q     (wr_gray_rd)
    );

    assign rd_nonempty    = (rd_gray != wr_gray_rd);
    assign head           = memory[rd_binary[3:0]];
    assign rd_head_pair   = rd_nonempty && !head[25];
    assign rd_binary_next = rd_binary + 5'd1;

    // Take the head word in every cycle that the FIFO holds one
    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_binary <= '0;
            rd_gray   <= '0;
            rd_valid  <= 1'b0;
            rd_data   <= '0;
        end else begin
            rd_valid <= rd_nonempty;
            if (rd_nonempty) begin
                rd_binary <= rd_binary_next;
                rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
                rd_data   <= head;
            end
        end
    end

endmodule
