// Log table conversion

module log_unit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clearing,
    // The tables hold 256 entries, so clear addresses 256 to 511 rewrite them
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [8:0]  clear_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        in_valid,
    input  logic        in_cfg,
    input  logic        in_last,
    input  logic [8:0]  in_pair,
    input  logic [1:0]  in_op,
    input  logic [8:0]  in_addr,
    input  logic [1:0]  in_word,
    input  logic [31:0] in_data,
    output logic        out_valid,
    output logic        out_cfg,
    output logic        out_last,
    output logic [8:0]  out_pair,
    output logic [1:0]  out_op,
    output logic [8:0]  out_addr,
    output logic [1:0]  out_word,
    output logic [31:0] out_data,
    output logic        busy
);

    localparam logic [1:0] OP_LOG = 2'd1;
    localparam int         BEAT_CFG = 23;

    logic        log_write;
    logic        ram_enable;
    logic        ram_write;
    logic [7:0]  ram_address_even;
    logic [7:0]  ram_address_odd;
    logic [31:0] ram_write_data;
    logic [31:0] ram_read_data_even;
    logic [31:0] ram_read_data_odd;

    logic [15:0] base_word;

    logic [23:0] beat_in;
    logic        valid_1;
    logic        valid_2;
    logic        valid_3;
    logic        valid_4;
    logic [23:0] beat_1;
    logic [23:0] beat_2;
    logic [23:0] beat_3;
    logic [23:0] beat_4;
    logic [23:0] data_1;
    logic [23:0] data_2;
    logic [31:0] entry_even;
    logic [31:0] entry_odd;
    logic [31:0] step_3;
    logic [31:0] base_3;
    logic [35:0] sum_4;

    // Only the upper 16 bits of each product are kept
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [23:0] product_even;
    logic signed [23:0] product_odd;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [17:0] sum_even;
    logic [17:0] sum_odd;
    logic [15:0] weight_even;
    logic [15:0] weight_odd;

    // Take the base on word 0 and write both tables on word 1
    assign log_write = in_valid && in_cfg && (in_op == OP_LOG) && (in_word == 2'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            base_word <= '0;
        end else if (in_valid && in_cfg && (in_op == OP_LOG) && (in_word == 2'd0)) begin
            base_word <= in_data[15:0];
        end
    end

    // Read one entry a lane, write an entry, or clear
    assign ram_enable       = clearing || (in_valid && !in_cfg) || log_write;
    assign ram_write        = clearing || log_write;
    assign ram_address_even = clearing ? clear_addr[7:0] : (in_cfg ? in_addr[7:0] : in_data[15:8]);
    assign ram_address_odd  = clearing ? clear_addr[7:0] : (in_cfg ? in_addr[7:0] : in_data[31:24]);
    assign ram_write_data   = clearing ? 32'd0 : {in_data[15:0], base_word};

    sram_sp_256x32 u_log_ram0 (
        .clk        (clk),
        .enable     (ram_enable),
        .write      (ram_write),
        .address    (ram_address_even),
        .write_data (ram_write_data),
        .read_data  (ram_read_data_even)
    );

    sram_sp_256x32 u_log_ram1 (
        .clk        (clk),
        .enable     (ram_enable),
        .write      (ram_write),
        .address    (ram_address_odd),
        .write_data (ram_write_data),
        .read_data  (ram_read_data_odd)
    );

    // Carry the beat fields, and the fractions or the configuration word
    assign beat_in = {in_cfg, in_last, in_pair, in_op, in_addr, in_word};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            valid_4 <= 1'b0;
            beat_1  <= '0;
            beat_2  <= '0;
            beat_3  <= '0;
            beat_4  <= '0;
            data_1  <= '0;
            data_2  <= '0;
        end else begin
            valid_1 <= in_valid;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            valid_4 <= valid_3;
            if (in_valid) begin
                beat_1 <= beat_in;
                data_1 <= in_data[23:0];
            end
            if (valid_1) begin
                beat_2 <= beat_1;
                data_2 <= data_1;
            end
            if (valid_2) begin
                beat_3 <= beat_2;
            end
            if (valid_3) begin
                beat_4 <= beat_3;
            end
        end
    end

    // Capture the entries straight from the RAMs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_even <= '0;
            entry_odd  <= '0;
        end else begin
            entry_even <= ram_read_data_even;
            entry_odd  <= ram_read_data_odd;
        end
    end

    // Scale the slope by the fraction
    assign product_even = $signed(entry_even[31:16]) * $signed({1'b0, data_2[7:0]});
    assign product_odd  = $signed(entry_odd[31:16]) * $signed({1'b0, data_2[23:16]});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_3 <= '0;
            base_3 <= '0;
        end else if (valid_2) begin
            if (beat_2[BEAT_CFG]) begin
                step_3 <= {8'd0, data_2};
            end else begin
                step_3 <= {product_odd[23:8], product_even[23:8]};
                base_3 <= {entry_odd[15:0], entry_even[15:0]};
            end
        end
    end

    // Add the base
    assign sum_even = {2'b00, base_3[15:0]} + {{2{step_3[15]}}, step_3[15:0]};
    assign sum_odd  = {2'b00, base_3[31:16]} + {{2{step_3[31]}}, step_3[31:16]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_4 <= '0;
        end else if (valid_3) begin
            if (beat_3[BEAT_CFG]) begin
                sum_4 <= {12'd0, step_3[23:0]};
            end else begin
                sum_4 <= {sum_odd, sum_even};
            end
        end
    end

    // Clamp to 0 and 65535
    assign weight_even = sum_4[17] ? 16'd0 : (sum_4[16] ? 16'hFFFF : sum_4[15:0]);
    assign weight_odd  = sum_4[35] ? 16'd0 : (sum_4[34] ? 16'hFFFF : sum_4[33:18]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_cfg   <= 1'b0;
            out_last  <= 1'b0;
            out_pair  <= '0;
            out_op    <= '0;
            out_addr  <= '0;
            out_word  <= '0;
            out_data  <= '0;
        end else begin
            out_valid <= valid_4;
            if (valid_4) begin
                {out_cfg, out_last, out_pair, out_op, out_addr, out_word} <= beat_4;
                out_data <= beat_4[BEAT_CFG] ? {8'd0, sum_4[23:0]} : {weight_odd, weight_even};
            end
        end
    end

    assign busy = in_valid || valid_1 || valid_2 || valid_3 || valid_4 || out_valid;

endmodule
