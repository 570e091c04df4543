// Dark and gain calibration

module cal_unit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clearing,
    input  logic [8:0]  clear_addr,
    input  logic        in_valid,
    input  logic        in_cfg,
    input  logic        in_last,
    input  logic [8:0]  in_pair,
    input  logic [1:0]  in_op,
    input  logic [8:0]  in_addr,
    input  logic [1:0]  in_word,
    input  logic [23:0] in_data,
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

    localparam logic [1:0] OP_CAL = 2'd0;
    localparam int         BEAT_CFG = 23;

    logic        cal_write;
    logic        ram_enable;
    logic        ram_write;
    logic [8:0]  ram_address;
    logic [63:0] ram_write_data;
    // The top byte of an entry is spare
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] ram_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    logic [23:0] dark_word;
    logic [15:0] gain_even_word;

    logic [23:0] beat_in;
    logic        valid_1;
    logic        valid_2;
    logic        valid_3;
    logic [23:0] beat_1;
    logic [23:0] beat_2;
    logic [23:0] beat_3;
    logic [23:0] data_1;
    logic [23:0] data_2;
    logic [55:0] entry;
    logic [23:0] data_3;
    logic [31:0] gain_3;

    logic [11:0] dark_even;
    logic [11:0] dark_odd;
    logic [12:0] diff_even;
    logic [12:0] diff_odd;
    logic [11:0] level_even;
    logic [11:0] level_odd;
    // Only the bits above the gain's fraction are kept
    /* verilator lint_off UNUSEDSIGNAL */
    logic [27:0] product_even;
    logic [27:0] product_odd;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0] transmission_even;
    logic [15:0] transmission_odd;

    // Assemble the entry and write it on word 2
    assign cal_write = in_valid && in_cfg && (in_op == OP_CAL) && (in_word == 2'd2);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dark_word      <= '0;
            gain_even_word <= '0;
        end else if (in_valid && in_cfg && (in_op == OP_CAL)) begin
            if (in_word == 2'd0) begin
                dark_word <= in_data;
            end
            if (in_word == 2'd1) begin
                gain_even_word <= in_data[15:0];
            end
        end
    end

    // Read the pair entry, write an entry, or clear
    assign ram_enable     = clearing || (in_valid && !in_cfg) || cal_write;
    assign ram_write      = clearing || cal_write;
    assign ram_address    = clearing ? clear_addr : (in_cfg ? in_addr : in_pair);
    assign ram_write_data = clearing ? 64'd0 : {8'd0, in_data[15:0], gain_even_word, dark_word};

    sram_sp_512x64 u_cal_ram (
        .clk        (clk),
        .enable     (ram_enable),
        .write      (ram_write),
        .address    (ram_address),
        .write_data (ram_write_data),
        .read_data  (ram_read_data)
    );

    // Carry the beat fields beside the data
    assign beat_in = {in_cfg, in_last, in_pair, in_op, in_addr, in_word};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            beat_1  <= '0;
            beat_2  <= '0;
            beat_3  <= '0;
            data_1  <= '0;
            data_2  <= '0;
        end else begin
            valid_1 <= in_valid;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            if (in_valid) begin
                beat_1 <= beat_in;
                data_1 <= in_data;
            end
            if (valid_1) begin
                beat_2 <= beat_1;
                data_2 <= data_1;
            end
            if (valid_2) begin
                beat_3 <= beat_2;
            end
        end
    end

    // Capture the entry straight from the RAM
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry <= '0;
        end else begin
            entry <= ram_read_data[55:0];
        end
    end

    // Subtract the dark level, clamped at zero
    assign dark_even = entry[11:0];
    assign dark_odd  = entry[23:12];
    assign diff_even  = {1'b0, data_2[11:0]} - {1'b0, dark_even};
    assign diff_odd   = {1'b0, data_2[23:12]} - {1'b0, dark_odd};
    assign level_even = diff_even[12] ? 12'd0 : diff_even[11:0];
    assign level_odd  = diff_odd[12] ? 12'd0 : diff_odd[11:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_3 <= '0;
            gain_3 <= '0;
        end else if (valid_2) begin
            if (beat_2[BEAT_CFG]) begin
                data_3 <= data_2;
            end else begin
                data_3 <= {level_odd, level_even};
                gain_3 <= entry[55:24];
            end
        end
    end

    // Apply the gain and saturate at 16 bits
    assign product_even = data_3[11:0] * gain_3[15:0];
    assign product_odd  = data_3[23:12] * gain_3[31:16];
    assign transmission_even = (product_even[27:24] != 4'd0) ? 16'hFFFF : product_even[23:8];
    assign transmission_odd  = (product_odd[27:24] != 4'd0) ? 16'hFFFF : product_odd[23:8];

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
            out_valid <= valid_3;
            if (valid_3) begin
                {out_cfg, out_last, out_pair, out_op, out_addr, out_word} <= beat_3;
                out_data <= beat_3[BEAT_CFG] ? {8'd0, data_3} : {transmission_odd, transmission_even};
            end
        end
    end

    assign busy = in_valid || valid_1 || valid_2 || valid_3 || out_valid;

endmodule
