// Column update

module col_update (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         clearing,
    input  logic [8:0]   clear_addr,
    input  logic         in_valid,
    input  logic         in_cfg,
    input  logic         in_last,
    input  logic [8:0]   in_pair,
    input  logic [1:0]   in_op,
    input  logic [8:0]   in_addr,
    input  logic [1:0]   in_word,
    input  logic [31:0]  in_data,
    output logic         out_valid,
    output logic         out_cfg,
    output logic         out_last,
    output logic [8:0]   out_pair,
    output logic [1:0]   out_op,
    output logic [8:0]   out_addr,
    output logic [1:0]   out_word,
    output logic [107:0] out_data,
    output logic         busy
);

    logic        in_pixels;
    logic [2:0]  slot;
    logic [31:0] entering_even;

    logic [8:0]  access_address;
    logic [63:0] access_data;
    logic [3:0]  access_hit;

    logic [3:0]  hist_enable;
    logic [3:0]  hist_write;
    logic [8:0]  hist_address    [4];
    logic [63:0] hist_write_data [4];
    logic [63:0] hist_read_data  [4];
    logic [63:0] hist_captured   [4];
    logic [3:0]  hist_was_read;

    logic        colrec_read;
    logic        colrec_write;
    logic [8:0]  colrec_write_address;
    logic [31:0] colrec_write_data [4];
    logic [31:0] colrec_read_data  [4];
    logic [31:0] colrec_captured   [4];

    logic        restore_request;
    logic [1:0]  restore_request_macro;
    logic [8:0]  restore_request_address;
    logic [63:0] restore_request_data;
    logic [31:0] untouched_pixels;
    logic        restore_pending;
    logic [1:0]  restore_pending_macro;
    logic [8:0]  restore_pending_address;
    logic [63:0] restore_pending_data;
    logic        restore_candidate;
    logic [1:0]  restore_macro;
    logic [8:0]  restore_address;
    logic [63:0] restore_data;
    logic        restore_writing;
    logic        restore_load;
    logic [3:0]  restore_hit;

    logic        stage1_valid;
    logic        stage1_cfg;
    logic        stage1_last;
    logic [8:0]  stage1_pair;
    logic [1:0]  stage1_op;
    logic [8:0]  stage1_addr;
    logic [1:0]  stage1_word;
    logic [31:0] stage1_data;
    logic [2:0]  stage1_slot;
    logic        stage1_pixels;
    logic [7:0]  stage1_leaving_select;

    logic        stage2_valid;
    logic        stage2_cfg;
    logic        stage2_last;
    logic [8:0]  stage2_pair;
    logic [1:0]  stage2_op;
    logic [8:0]  stage2_addr;
    logic [1:0]  stage2_word;
    logic [31:0] stage2_data;
    logic [2:0]  stage2_slot;
    logic        stage2_pixels;
    logic [7:0]  stage2_leaving_select;
    logic        stage2_from_output;
    logic        stage2_from_written1;
    logic        stage2_from_written2;

    logic        out_pixels;
    logic        written1_valid;
    logic [8:0]  written1_pair;
    logic [107:0] written1_record;
    logic [107:0] written2_record;

    logic [31:0]  leaving;
    logic [107:0] stored_record;
    logic [107:0] old_record;
    logic [53:0]  new_even;
    logic [53:0]  new_odd;

    assign in_pixels = in_valid & ~in_cfg;

    // Count line slots
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= 3'd0;
        end else if (in_pixels && in_last) begin
            slot <= slot + 3'd1;
        end
    end

    // Hold the even pair of a history word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entering_even <= 32'd0;
        end else if (in_pixels && !in_pair[0]) begin
            entering_even <= in_data;
        end
    end

    // Address the history slot
    // An even pair reads the word of both pairs, and the odd pair writes it
    // back with the entering pixels.
    assign access_address = {slot[0], in_pair[8:1]};
    assign access_data = {in_data, entering_even};

    always_comb begin
        for (int macro = 0; macro < 4; macro++) begin
            access_hit[macro] = in_pixels && (slot[2:1] == 2'(macro));
        end
    end

    // Restore the untouched pair of a short line
    // A line that ends on an even pair has read the word but must write it
    // back with the odd pair's old pixels. The next line may keep the same
    // macro busy every cycle, so the write waits for a cycle in which the
    // beat in stage 0 does not use that macro. That cycle always comes before
    // the next line can ask for another restore, so one pending entry is
    // enough.
    assign restore_request = stage2_pixels && stage2_last && !stage2_pair[0];
    assign restore_request_macro = stage2_slot[2:1];
    assign restore_request_address = {stage2_slot[0], stage2_pair[8:1]};
    assign restore_request_data = {untouched_pixels, stage2_data};

    always_comb begin
        case (stage2_slot[2:1])
            2'd0:    untouched_pixels = hist_captured[0][63:32];
            2'd1:    untouched_pixels = hist_captured[1][63:32];
            2'd2:    untouched_pixels = hist_captured[2][63:32];
            default: untouched_pixels = hist_captured[3][63:32];
        endcase
    end

    assign restore_candidate = restore_pending || restore_request;
    assign restore_macro = restore_pending ? restore_pending_macro : restore_request_macro;
    assign restore_address = restore_pending ? restore_pending_address : restore_request_address;
    assign restore_data = restore_pending ? restore_pending_data : restore_request_data;
    assign restore_writing = restore_candidate && !clearing && !access_hit[restore_macro];
    assign restore_load = restore_request && (restore_pending || !restore_writing);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restore_pending <= 1'b0;
            restore_pending_macro <= 2'd0;
            restore_pending_address <= 9'd0;
            restore_pending_data <= 64'd0;
        end else if (restore_load) begin
            restore_pending <= 1'b1;
            restore_pending_macro <= restore_request_macro;
            restore_pending_address <= restore_request_address;
            restore_pending_data <= restore_request_data;
        end else if (restore_writing) begin
            restore_pending <= 1'b0;
        end
    end

    always_comb begin
        for (int macro = 0; macro < 4; macro++) begin
            restore_hit[macro] = restore_writing && (restore_macro == 2'(macro));
        end
    end

    // Drive the history macros
    always_comb begin
        for (int macro = 0; macro < 4; macro++) begin
            hist_enable[macro] = clearing || access_hit[macro] || restore_hit[macro];
            hist_write[macro] = clearing || (access_hit[macro] && in_pair[0]) || restore_hit[macro];
            if (clearing) begin
                hist_address[macro] = clear_addr;
                hist_write_data[macro] = 64'd0;
            end else if (restore_hit[macro]) begin
                hist_address[macro] = restore_address;
                hist_write_data[macro] = restore_data;
            end else begin
                hist_address[macro] = access_address;
                hist_write_data[macro] = access_data;
            end
        end
    end

    sram_sp_512x64 u_hist_ram0 (
        .clk        (clk),
        .enable     (hist_enable[0]),
        .write      (hist_write[0]),
        .address    (hist_address[0]),
        .write_data (hist_write_data[0]),
        .read_data  (hist_read_data[0])
    );

    sram_sp_512x64 u_hist_ram1 (
        .clk        (clk),
        .enable     (hist_enable[1]),
        .write      (hist_write[1]),
        .address    (hist_address[1]),
        .write_data (hist_write_data[1]),
        .read_data  (hist_read_data[1])
    );

    sram_sp_512x64 u_hist_ram2 (
        .clk        (clk),
        .enable     (hist_enable[2]),
        .write      (hist_write[2]),
        .address    (hist_address[2]),
        .write_data (hist_write_data[2]),
        .read_data  (hist_read_data[2])
    );

    sram_sp_512x64 u_hist_ram3 (
        .clk        (clk),
        .enable     (hist_enable[3]),
        .write      (hist_write[3]),
        .address    (hist_address[3]),
        .write_data (hist_write_data[3]),
        .read_data  (hist_read_data[3])
    );

    // Read and write the column records
    // Port A reads in stage 0 and port B writes from the output register,
    // three cycles later.
    assign colrec_read = in_pixels;
    assign colrec_write = clearing || out_pixels;
    assign colrec_write_address = clearing ? clear_addr : out_pair;

    always_comb begin
        if (clearing) begin
            colrec_write_data[0] = 32'd0;
            colrec_write_data[1] = 32'd0;
            colrec_write_data[2] = 32'd0;
            colrec_write_data[3] = 32'd0;
        end else begin
            colrec_write_data[0] = out_data[31:0];
            colrec_write_data[1] = {10'd0, out_data[53:32]};
            colrec_write_data[2] = out_data[85:54];
            colrec_write_data[3] = {10'd0, out_data[107:86]};
        end
    end

    sram_tp_512x32 u_colrec_ram0 (
        .clk           (clk),
        .read_enable   (colrec_read),
        .read_address  (in_pair),
        .read_data     (colrec_read_data[0]),
        .write_enable  (colrec_write),
        .write_address (colrec_write_address),
        .write_data    (colrec_write_data[0])
    );

    sram_tp_512x32 u_colrec_ram1 (
        .clk           (clk),
        .read_enable   (colrec_read),
        .read_address  (in_pair),
        .read_data     (colrec_read_data[1]),
        .write_enable  (colrec_write),
        .write_address (colrec_write_address),
        .write_data    (colrec_write_data[1])
    );

    sram_tp_512x32 u_colrec_ram2 (
        .clk           (clk),
        .read_enable   (colrec_read),
        .read_address  (in_pair),
        .read_data     (colrec_read_data[2]),
        .write_enable  (colrec_write),
        .write_address (colrec_write_address),
        .write_data    (colrec_write_data[2])
    );

    sram_tp_512x32 u_colrec_ram3 (
        .clk           (clk),
        .read_enable   (colrec_read),
        .read_address  (in_pair),
        .read_data     (colrec_read_data[3]),
        .write_enable  (colrec_write),
        .write_address (colrec_write_address),
        .write_data    (colrec_write_data[3])
    );

    // Capture the read ports
    // A history capture loads only in the cycle after a read of its macro.
    // The macro holds its output until its next read, and a write leaves the
    // output as it is, so from the first read after reset on the capture
    // holds what it would hold if it loaded every cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_was_read <= 4'd0;
        end else begin
            hist_was_read <= hist_enable & ~hist_write;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int macro = 0; macro < 4; macro++) begin
                hist_captured[macro] <= 64'd0;
            end
        end else begin
            for (int macro = 0; macro < 4; macro++) begin
                if (hist_was_read[macro]) begin
                    hist_captured[macro] <= hist_read_data[macro];
                end
            end
        end
    end

    // Capture the column records every cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int macro = 0; macro < 4; macro++) begin
                colrec_captured[macro] <= 32'd0;
            end
        end else begin
            for (int macro = 0; macro < 4; macro++) begin
                colrec_captured[macro] <= colrec_read_data[macro];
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
            stage1_data <= 32'd0;
            stage1_slot <= 3'd0;
        end else begin
            stage1_valid <= in_valid;
            if (in_valid) begin
                stage1_cfg <= in_cfg;
                stage1_last <= in_last;
                stage1_pair <= in_pair;
                stage1_op <= in_op;
                stage1_addr <= in_addr;
                stage1_word <= in_word;
                stage1_data <= in_data;
                stage1_slot <= slot;
            end
        end
    end

    assign stage1_pixels = stage1_valid && !stage1_cfg;

    // Decode the leaving pixel source
    always_comb begin
        for (int source = 0; source < 8; source++) begin
            stage1_leaving_select[source] = ({stage1_slot[2:1], stage1_pair[0]} == 3'(source));
        end
    end

    // Find pending write-backs of the same pair
    // A read returns the old record while the pair's update is still in the
    // output register or was written in the two cycles before. That happens
    // only when a line of at most three pairs is followed at once by the next
    // line, and the newest of these records replaces the read.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_from_output <= 1'b0;
            stage2_from_written1 <= 1'b0;
            stage2_from_written2 <= 1'b0;
        end else begin
            stage2_from_output <= stage1_pixels && stage2_pixels && (stage2_pair == stage1_pair);
            stage2_from_written1 <= stage1_pixels && out_pixels && (out_pair == stage1_pair);
            stage2_from_written2 <= stage1_pixels && written1_valid && (written1_pair == stage1_pair);
        end
    end

    // Register stage 2
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
            stage2_cfg <= 1'b0;
            stage2_last <= 1'b0;
            stage2_pair <= 9'd0;
            stage2_op <= 2'd0;
            stage2_addr <= 9'd0;
            stage2_word <= 2'd0;
            stage2_data <= 32'd0;
            stage2_slot <= 3'd0;
            stage2_leaving_select <= 8'd0;
        end else begin
            stage2_valid <= stage1_valid;
            stage2_leaving_select <= stage1_leaving_select;
            if (stage1_valid) begin
                stage2_cfg <= stage1_cfg;
                stage2_last <= stage1_last;
                stage2_pair <= stage1_pair;
                stage2_op <= stage1_op;
                stage2_addr <= stage1_addr;
                stage2_word <= stage1_word;
                stage2_data <= stage1_data;
                stage2_slot <= stage1_slot;
            end
        end
    end

    assign stage2_pixels = stage2_valid && !stage2_cfg;

    // Select the leaving pixels
    // The odd pair takes the upper half of the word that its even pair read.
    // No read of that macro comes between them.
    always_comb begin
        leaving = 32'd0;
        for (int source = 0; source < 8; source++) begin
            if (stage2_leaving_select[source]) begin
                leaving = leaving | hist_captured[source / 2][32 * (source % 2) +: 32];
            end
        end
    end

    // Select the old records
    assign stored_record = {colrec_captured[3][21:0], colrec_captured[2], colrec_captured[1][21:0], colrec_captured[0]};

    always_comb begin
        if (stage2_from_output) begin
            old_record = out_data;
        end else if (stage2_from_written1) begin
            old_record = written1_record;
        end else if (stage2_from_written2) begin
            old_record = written2_record;
        end else begin
            old_record = stored_record;
        end
    end

    // Update both columns
    assign new_even = updated_record(old_record[53:0], stage2_data[15:0], leaving[15:0]);
    assign new_odd = updated_record(old_record[107:54], stage2_data[31:16], leaving[31:16]);

    // Register the output
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_cfg <= 1'b0;
            out_last <= 1'b0;
            out_pair <= 9'd0;
            out_op <= 2'd0;
            out_addr <= 9'd0;
            out_word <= 2'd0;
            out_data <= 108'd0;
        end else begin
            out_valid <= stage2_valid;
            if (stage2_valid) begin
                out_cfg <= stage2_cfg;
                out_last <= stage2_last;
                out_pair <= stage2_pair;
                out_op <= stage2_op;
                out_addr <= stage2_addr;
                out_word <= stage2_word;
                if (stage2_cfg) begin
                    out_data <= {84'd0, stage2_data[23:0]};
                end else begin
                    out_data <= {new_odd, new_even};
                end
            end
        end
    end

    assign out_pixels = out_valid && !out_cfg;

    // Keep the two records written last
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written1_valid <= 1'b0;
            written1_pair <= 9'd0;
            written1_record <= 108'd0;
            written2_record <= 108'd0;
        end else begin
            written1_valid <= out_pixels;
            if (out_pixels) begin
                written1_pair <= out_pair;
                written1_record <= out_data;
            end
            if (written1_valid) begin
                written2_record <= written1_record;
            end
        end
    end

    // Report work in hand
    // The written records are left out. When the gate opens again, its first
    // edge clears written1_valid before a new beat compares with it.
    assign busy = in_valid || stage1_valid || stage2_valid || out_valid || restore_pending || clearing;

    // Step one column
    // The change of the sum of squares is (in - out) * (in + out), signed
    // 17 bits by unsigned 17 bits, because in + out reaches 131,070.
    function automatic logic [53:0] updated_record(
        input logic [53:0] record,
        input logic [15:0] entering,
        input logic [15:0] departing
    );
        logic signed [16:0] difference;
        logic signed [17:0] total;
        logic signed [34:0] product;
        logic [18:0]        sum;
        logic [34:0]        squares;
        difference = $signed({1'b0, entering}) - $signed({1'b0, departing});
        total = $signed({2'b0, entering}) + $signed({2'b0, departing});
        product = difference * total;
        sum = record[18:0] + 19'(difference);
        squares = record[53:19] + 35'(product);
        return {squares, sum};
    endfunction

endmodule
