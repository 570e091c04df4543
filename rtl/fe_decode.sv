// FIFO word decoder and memory clear

module fe_decode (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rd_valid,
    input  logic [25:0] rd_data,
    // Waiting cycles are counted from the pair beats, not from this flag. The
    // gated clock can miss the first cycle that a pair waits after the gate
    // was closed, while the FIFO takes its head in every waiting cycle, so
    // each pair beat stands for exactly one such cycle.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        rd_head_pair,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        clearing,
    output logic [8:0]  clear_addr,
    output logic        core_ready,
    output logic        dec_valid,
    output logic        dec_cfg,
    output logic        dec_last,
    output logic [8:0]  dec_pair,
    output logic [1:0]  dec_op,
    output logic [8:0]  dec_addr,
    output logic [1:0]  dec_word,
    output logic [23:0] dec_data,
    output logic [15:0] line_cycles,
    output logic [15:0] line_cycles_max,
    output logic [15:0] line_count,
    output logic        busy
);

    localparam logic [3:0] OP_CAL_WRITE = 4'd1;
    localparam logic [3:0] OP_LOG_WRITE = 4'd2;
    localparam logic [3:0] OP_REG_WRITE = 4'd3;
    localparam logic [3:0] OP_READBACK  = 4'd4;

    localparam logic [1:0] BEAT_CAL      = 2'd0;
    localparam logic [1:0] BEAT_LOG      = 2'd1;
    localparam logic [1:0] BEAT_REG      = 2'd2;
    localparam logic [1:0] BEAT_READBACK = 2'd3;

    logic        clear_done;
    logic [1:0]  kind;
    logic        word_pair;
    logic        word_header;
    logic        word_payload;
    logic        word_readback;
    logic [3:0]  header_op;
    logic        entry_active;
    logic [1:0]  entry_op;
    logic [8:0]  entry_addr;
    logic [1:0]  entry_word;
    logic [1:0]  entry_last_word;
    logic [8:0]  entry_addr_next;
    logic [8:0]  pair_index;
    logic [15:0] line_pairs;

    // Clear the memories after reset
    assign clearing   = !clear_done;
    assign core_ready = clear_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_addr <= '0;
            clear_done <= 1'b0;
        end else if (clearing) begin
            clear_addr <= clear_addr + 9'd1;
            clear_done <= (clear_addr == 9'd511);
        end
    end

    // Split the FIFO word
    assign kind          = rd_data[25:24];
    assign word_pair     = rd_valid && !kind[1];
    assign word_header   = rd_valid && (kind == 2'd2);
    assign word_payload  = rd_valid && (kind == 2'd3) && entry_active;
    assign header_op     = rd_data[23:20];
    assign word_readback = word_header && (header_op == OP_READBACK);

    // Step the entry address with the wrap of its table
    always_comb begin
        case (entry_op)
            BEAT_CAL: begin
                entry_last_word = 2'd2;
                entry_addr_next = entry_addr + 9'd1;
            end
            BEAT_LOG: begin
                entry_last_word = 2'd1;
                entry_addr_next = {1'b0, entry_addr[7:0] + 8'd1};
            end
            default: begin
                entry_last_word = 2'd0;
                entry_addr_next = {3'b000, entry_addr[5:0] + 6'd1};
            end
        endcase
    end

    // Follow the write packet in progress
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_active <= 1'b0;
            entry_op     <= BEAT_CAL;
            entry_addr   <= '0;
            entry_word   <= '0;
        end else if (word_header) begin
            entry_word <= '0;
            case (header_op)
                OP_CAL_WRITE: begin
                    entry_active <= 1'b1;
                    entry_op     <= BEAT_CAL;
                    entry_addr   <= rd_data[8:0];
                end
                OP_LOG_WRITE: begin
                    entry_active <= 1'b1;
                    entry_op     <= BEAT_LOG;
                    entry_addr   <= {1'b0, rd_data[7:0]};
                end
                OP_REG_WRITE: begin
                    entry_active <= 1'b1;
                    entry_op     <= BEAT_REG;
                    entry_addr   <= {3'b000, rd_data[5:0]};
                end
                default: begin
                    entry_active <= 1'b0;
                end
            endcase
        end else if (word_payload) begin
            if (entry_word == entry_last_word) begin
                entry_word <= '0;
                entry_addr <= entry_addr_next;
            end else begin
                entry_word <= entry_word + 2'd1;
            end
        end
    end

    // Number the pairs of the line
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_index <= '0;
        end else if (word_pair) begin
            pair_index <= kind[0] ? 9'd0 : pair_index + 9'd1;
        end
    end

    // Issue the beat
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_valid <= 1'b0;
            dec_cfg   <= 1'b0;
            dec_last  <= 1'b0;
            dec_pair  <= '0;
            dec_op    <= '0;
            dec_addr  <= '0;
            dec_word  <= '0;
            dec_data  <= '0;
        end else begin
            dec_valid <= word_pair || word_payload || word_readback;
            if (word_pair) begin
                dec_cfg  <= 1'b0;
                dec_last <= kind[0];
                dec_pair <= pair_index;
                dec_data <= rd_data[23:0];
            end else if (word_payload) begin
                dec_cfg  <= 1'b1;
                dec_last <= 1'b0;
                dec_op   <= entry_op;
                dec_addr <= entry_addr;
                dec_word <= entry_word;
                dec_data <= rd_data[23:0];
            end else if (word_readback) begin
                dec_cfg  <= 1'b1;
                dec_last <= 1'b0;
                dec_op   <= BEAT_READBACK;
                dec_addr <= {3'b000, rd_data[5:0]};
                dec_word <= '0;
                dec_data <= rd_data[23:0];
            end
        end
    end

    // Keep the line status at the last pair
    assign line_pairs = {7'd0, pair_index} + 16'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_cycles     <= '0;
            line_cycles_max <= '0;
            line_count      <= '0;
        end else if (word_pair && kind[0]) begin
            line_cycles <= line_pairs;
            line_count  <= line_count + 16'd1;
            if (line_pairs > line_cycles_max) begin
                line_cycles_max <= line_pairs;
            end
        end
    end

    assign busy = rd_valid || dec_valid || clearing;

endmodule
