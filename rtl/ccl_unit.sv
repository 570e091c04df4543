// Streaming connected-component labeler

module ccl_unit #(
    parameter int MAX_RUNS = 12
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic        in_cfg,
    input  logic        in_last,
    input  logic [8:0]  in_pair,
    input  logic [1:0]  in_op,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [8:0]  in_addr,
    input  logic [1:0]  in_word,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [27:0] in_data,
    input  logic [1:0]  in_thin,
    output logic        rb_valid,
    output logic [5:0]  rb_addr,
    output logic        rec_pending,
    output logic [11:0] rec_line,
    input  logic        rec_take,
    output logic        rec_valid,
    output logic [63:0] rec_data,
    output logic [15:0] untracked_runs,
    output logic [15:0] no_label_runs,
    output logic [6:0]  free_labels,
    output logic        busy
);

    localparam int INDEX_BITS = $clog2(MAX_RUNS);
    localparam int COUNT_BITS = $clog2(MAX_RUNS + 1);
    localparam int SLOTS = 4;

    // Largest size that flushes run by run
    // A flush takes up to 3 cycles a run. Between line ends 64 cycles apart
    // the engine can also owe up to 4 cycles to a combination under way at
    // the swap and 2 cycles to each of up to six record reads, one per 12
    // cycles of the port, which leaves 48 cycles, or 16 runs. Larger sizes
    // carry their records in flops.
    localparam int FLUSH_RUNS = 16;

    localparam logic [1:0] OP_READBACK = 2'd3;

    localparam logic [2:0] ENGINE_IDLE = 3'd0;
    localparam logic [2:0] ENGINE_READ = 3'd1;
    localparam logic [2:0] ENGINE_FETCH = 3'd2;
    localparam logic [2:0] ENGINE_SECOND = 3'd3;
    localparam logic [2:0] ENGINE_HOLD = 3'd4;
    localparam logic [2:0] ENGINE_WRITE = 3'd5;

    // Run detection
    logic        pair_beat;
    logic        readback_beat;
    logic [9:0]  column_even;
    logic [9:0]  column_odd;
    logic        thin_even;
    logic        thin_odd;
    logic        open_before;
    logic        end_before;
    logic        end_inside;
    logic [17:0] deficit_base;
    logic [13:0] deficit_even;
    logic [13:0] deficit_odd;
    logic [18:0] deficit_sum;
    logic [17:0] deficit_next;
    logic        run_open;
    logic [9:0]  run_left;
    logic [9:0]  run_right;
    logic [17:0] run_deficit;
    logic        tail_pending;
    logic        complete;
    logic [9:0]  complete_left;
    logic [9:0]  complete_right;
    logic [17:0] complete_deficit;

    // Completed run, registered ahead of the merge
    logic        comp_run;
    logic        comp_end_of_line;
    logic        comp_readback;
    logic [5:0]  comp_address;
    logic [9:0]  comp_left;
    logic [9:0]  comp_right;
    logic [9:0]  comp_reach_left;
    logic [10:0] comp_reach_right;
    logic [17:0] comp_deficit;

    // Run tables of the previous and the current line
    logic                  prev_valid [MAX_RUNS];
    logic [9:0]            prev_left [MAX_RUNS];
    logic [9:0]            prev_right [MAX_RUNS];
    logic [5:0]            prev_label [MAX_RUNS];
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0]           prev_deficit [MAX_RUNS];
    logic [MAX_RUNS-1:0]   flush_needed;
    /* verilator lint_on UNUSEDSIGNAL */
    logic                  cur_valid [MAX_RUNS];
    logic [9:0]            cur_left [MAX_RUNS];
    logic [9:0]            cur_right [MAX_RUNS];
    logic [5:0]            cur_label [MAX_RUNS];
    logic [17:0]           cur_deficit [MAX_RUNS];
    logic                  cur_linked [MAX_RUNS];
    logic [INDEX_BITS-1:0] cur_link [MAX_RUNS];
    logic [COUNT_BITS-1:0] run_count;
    logic [INDEX_BITS-1:0] run_index;
    logic [11:0]           line_number;
    logic [11:0]           prev_line;
    logic                  line_swap;

    // Merge
    logic                run_tracked;
    logic [MAX_RUNS-1:0] overlap;
    logic                any_overlap;
    logic [63:0]         merged_set;
    logic [MAX_RUNS-1:0] prev_hit;
    logic [INDEX_BITS-1:0] first_overlap;
    logic [63:0]         merged_away;
    logic [5:0]          survivor;
    logic [5:0]          new_label;
    logic                run_created;
    logic                run_no_label;
    logic                allocate;
    logic [5:0]          offer_label;
    logic                offer_valid;

    // Label state
    logic [63:0] prev_present;
    logic [63:0] cur_present;
    logic [63:0] closing;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] merge_pending;
    logic [5:0]  merge_into [64];
    logic [63:0] label_written;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        give_valid;
    logic [5:0]  give_label;
    logic [63:0] given;
    /* verilator lint_off UNUSEDSIGNAL */
    logic        pending_clear;
    logic [63:0] pending_cleared;
    logic [63:0] written;
    /* verilator lint_on UNUSEDSIGNAL */

    // Closed records, grouped by closing line
    logic [63:0] closed;
    logic [1:0]  closed_slot [64];
    logic        slot_valid [SLOTS];
    logic [11:0] slot_line [SLOTS];
    logic [1:0]  slot_head;
    logic [1:0]  slot_tail;
    logic [1:0]  closing_slot;
    logic        close_line;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] head_members;
    logic [5:0]  head_label;
    logic        head_valid_q;
    logic [5:0]  head_label_q;
    logic [11:0] head_line_q;
    logic [63:0] above_head;
    logic        head_ready;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        record_ready;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [5:0]  rec_label;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        take_busy;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [5:0]  take_label;
    /* verilator lint_on UNUSEDSIGNAL */

    // Background engine
    // The flush engine's own signals are unused above FLUSH_RUNS.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [2:0]            engine_state;
    logic                  engine_idle;
    logic [INDEX_BITS-1:0] flush_index;
    logic [5:0]            flush_label;
    logic                  flush_written;
    logic [10:0]           flush_area;
    logic [63:0]           fresh_record;
    logic [5:0]            combine_label;
    logic [5:0]            combine_target;
    logic                  combine_written;
    /* verilator lint_on UNUSEDSIGNAL */
    logic                  start_read;
    logic                  start_flush;
    /* verilator lint_off UNUSEDSIGNAL */
    logic                  start_combine;
    logic                  drop_combine;
    /* verilator lint_on UNUSEDSIGNAL */
    logic                  read_done;
    /* verilator lint_off UNUSEDSIGNAL */
    logic                  write_done;
    logic [5:0]            op_label;
    logic [5:0]            op_merged;
    logic                  op_join;
    logic                  op_combine;
    logic [63:0]           hold;
    logic [63:0]           joined;
    /* verilator lint_on UNUSEDSIGNAL */
    logic                  ram_enable;
    logic                  ram_write;
    logic [5:0]            ram_address;
    logic [63:0]           ram_write_data;
    logic [63:0]           ram_read_data;
    logic                  read_issued;
    logic [63:0]           read_q;

    // Lowest set bit of a label set, in two levels of eight
    function automatic logic [5:0] lowest_label(input logic [63:0] set);
        logic [7:0] group_any;
        logic [2:0] group;
        logic [7:0] member;
        logic [2:0] index;
        for (int g = 0; g < 8; g++) begin
            group_any[g] = |set[8*g +: 8];
        end
        group = 3'd0;
        for (int g = 7; g >= 0; g--) begin
            if (group_any[g]) begin
                group = 3'(g);
            end
        end
        member = set[8*group +: 8];
        index = 3'd0;
        for (int k = 7; k >= 0; k--) begin
            if (member[k]) begin
                index = 3'(k);
            end
        end
        return {group, index};
    endfunction

    // Highest set bit of a label set, in two levels of eight
    function automatic logic [5:0] highest_label(input logic [63:0] set);
        logic [7:0] group_any;
        logic [2:0] group;
        logic [7:0] member;
        logic [2:0] index;
        for (int g = 0; g < 8; g++) begin
            group_any[g] = |set[8*g +: 8];
        end
        group = 3'd0;
        for (int g = 0; g < 8; g++) begin
            if (group_any[g]) begin
                group = 3'(g);
            end
        end
        member = set[8*group +: 8];
        index = 3'd0;
        for (int k = 0; k < 8; k++) begin
            if (member[k]) begin
                index = 3'(k);
            end
        end
        return {group, index};
    endfunction

    // Decode the beat
    assign pair_beat = in_valid && !in_cfg;
    assign readback_beat = in_valid && in_cfg && (in_op == OP_READBACK);
    assign column_even = {in_pair, 1'b0};
    assign column_odd = {in_pair, 1'b1};
    assign thin_even = pair_beat && in_thin[0];
    assign thin_odd = pair_beat && in_thin[1];

    // Find where a run ends
    // The tail of the previous line is sent in this cycle, so a run of the
    // new line starts closed.
    assign open_before = run_open && !tail_pending;
    assign end_before = pair_beat && open_before && !in_thin[0];
    assign end_inside = thin_even && !in_thin[1];

    // Sum the deficits of the thin windows, saturating
    assign deficit_base = (open_before && in_thin[0]) ? run_deficit : 18'd0;
    assign deficit_even = thin_even ? in_data[13:0] : 14'd0;
    assign deficit_odd = thin_odd ? in_data[27:14] : 14'd0;
    assign deficit_sum = {1'b0, deficit_base} + {5'd0, deficit_even} + {5'd0, deficit_odd};
    assign deficit_next = deficit_sum[18] ? 18'h3FFFF : deficit_sum[17:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_open <= 1'b0;
            run_left <= '0;
            run_right <= '0;
            run_deficit <= '0;
            tail_pending <= 1'b0;
        end else begin
            if (pair_beat || tail_pending) begin
                run_open <= thin_odd;
            end
            if (thin_odd) begin
                run_right <= column_odd;
                run_deficit <= deficit_next;
                if (!(open_before && in_thin[0])) begin
                    run_left <= in_thin[0] ? column_even : column_odd;
                end
            end
            tail_pending <= pair_beat && in_last;
        end
    end

    // Pick the completed run
    // A run reaching the last column of a line completes in the cycle after
    // the line's last pair. No run of the next line can complete then,
    // because columns 0 to 6 have no windows.
    assign complete = tail_pending ? run_open : (end_before || end_inside);
    assign complete_left = (tail_pending || open_before) ? run_left : column_even;
    assign complete_right = (tail_pending || end_before) ? run_right : column_even;
    assign complete_deficit = (tail_pending || end_before) ? run_deficit : deficit_next;

    // Register the completed run with its reach on each side
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            comp_run <= 1'b0;
            comp_end_of_line <= 1'b0;
            comp_readback <= 1'b0;
            comp_address <= '0;
            comp_left <= '0;
            comp_right <= '0;
            comp_reach_left <= '0;
            comp_reach_right <= '0;
            comp_deficit <= '0;
        end else begin
            comp_run <= complete;
            comp_end_of_line <= tail_pending;
            comp_readback <= readback_beat;
            if (readback_beat) begin
                comp_address <= in_addr[5:0];
            end
            if (complete) begin
                comp_left <= complete_left;
                comp_right <= complete_right;
                comp_reach_left <= complete_left - 10'd1;
                comp_reach_right <= {1'b0, complete_right} + 11'd1;
                comp_deficit <= complete_deficit;
            end
        end
    end

    // Compare the completed run with every previous-line run
    assign run_tracked = comp_run && (run_count != COUNT_BITS'(MAX_RUNS));
    assign run_index = run_count[INDEX_BITS-1:0];

    always_comb begin
        for (int i = 0; i < MAX_RUNS; i++) begin
            overlap[i] = run_tracked && prev_valid[i]
                      && (comp_reach_left <= prev_right[i])
                      && ({1'b0, prev_left[i]} <= comp_reach_right);
        end
    end

    // Collect the labels of the overlapping runs
    always_comb begin
        merged_set = '0;
        for (int i = 0; i < MAX_RUNS; i++) begin
            if (overlap[i]) begin
                merged_set[prev_label[i]] = 1'b1;
            end
        end
    end

    // Find the runs that carry a merged label
    // A current-line run with an inherited label shares it with the
    // previous-line run it was linked to, so it takes that run's result.
    always_comb begin
        for (int i = 0; i < MAX_RUNS; i++) begin
            prev_hit[i] = merged_set[prev_label[i]];
        end
        first_overlap = '0;
        for (int i = MAX_RUNS - 1; i >= 0; i--) begin
            if (overlap[i]) begin
                first_overlap = INDEX_BITS'(i);
            end
        end
    end

    // Keep the lowest label and merge the others into it
    assign any_overlap = |overlap;
    assign survivor = lowest_label(merged_set);
    assign merged_away = merged_set & ~(64'd1 << survivor);
    assign new_label = any_overlap ? survivor : offer_label;
    assign run_created = run_tracked && (any_overlap || offer_valid);
    assign run_no_label = run_tracked && !any_overlap && !offer_valid;
    assign allocate = run_tracked && !any_overlap && offer_valid;

    // Update both run tables, or move the current line to the previous
    // The swap comes in the cycle after the tail run's merge, ahead of the
    // next line's first merge, which follows pair 4 at the earliest. Up to
    // FLUSH_RUNS, runs of the old previous line still waiting for their
    // flush are dropped here, which only line ends less than 64 cycles apart
    // can cause. Larger sizes have no flush.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < MAX_RUNS; i++) begin
                prev_valid[i] <= 1'b0;
                prev_left[i] <= '0;
                prev_right[i] <= '0;
                prev_label[i] <= '0;
                prev_deficit[i] <= '0;
                cur_valid[i] <= 1'b0;
                cur_left[i] <= '0;
                cur_right[i] <= '0;
                cur_label[i] <= '0;
                cur_deficit[i] <= '0;
                cur_linked[i] <= 1'b0;
                cur_link[i] <= '0;
            end
            flush_needed <= '0;
            run_count <= '0;
        end else if (line_swap) begin
            for (int i = 0; i < MAX_RUNS; i++) begin
                prev_valid[i] <= cur_valid[i];
                prev_left[i] <= cur_left[i];
                prev_right[i] <= cur_right[i];
                prev_label[i] <= cur_label[i];
                prev_deficit[i] <= cur_deficit[i];
                flush_needed[i] <= cur_valid[i];
                cur_valid[i] <= 1'b0;
            end
            run_count <= '0;
        end else begin
            for (int i = 0; i < MAX_RUNS; i++) begin
                if (prev_hit[i]) begin
                    prev_label[i] <= survivor;
                end
                if (cur_linked[i] && prev_hit[cur_link[i]]) begin
                    cur_label[i] <= survivor;
                end
            end
            if (run_created) begin
                cur_valid[run_index] <= 1'b1;
                cur_left[run_index] <= comp_left;
                cur_right[run_index] <= comp_right;
                cur_label[run_index] <= new_label;
                cur_deficit[run_index] <= comp_deficit;
                cur_linked[run_index] <= any_overlap;
                cur_link[run_index] <= first_overlap;
            end
            if (run_tracked) begin
                run_count <= run_count + COUNT_BITS'(1);
            end
            if (start_flush) begin
                flush_needed[flush_index] <= 1'b0;
            end
        end
    end

    // Count the line and swap the tables after its last merge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_swap <= 1'b0;
            line_number <= '0;
            prev_line <= '0;
        end else begin
            line_swap <= comp_end_of_line;
            if (line_swap) begin
                prev_line <= line_number;
                line_number <= line_number + 12'd1;
            end
        end
    end

    // Track the labels present in each line
    // The flag vectors of the labels load as a whole, with their per-label
    // changes as masks in the data, so that synthesis gates each vector on
    // one enable. An enable for each label would be too small to gate.
    assign closing = prev_present & ~cur_present;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prev_present <= '0;
            cur_present <= '0;
        end else if (line_swap) begin
            prev_present <= cur_present;
            cur_present <= '0;
        end else if (run_created) begin
            prev_present <= prev_present & ~merged_away;
            cur_present <= (cur_present & ~merged_away) | (64'd1 << new_label);
        end
    end

    // Count the runs left out, saturating
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            untracked_runs <= '0;
            no_label_runs <= '0;
        end else begin
            if (comp_run && !run_tracked && untracked_runs != 16'hFFFF) begin
                untracked_runs <= untracked_runs + 16'd1;
            end
            if (run_no_label && no_label_runs != 16'hFFFF) begin
                no_label_runs <= no_label_runs + 16'd1;
            end
        end
    end

    // Pass a readback on behind every earlier merge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rb_valid <= 1'b0;
            rb_addr <= '0;
        end else begin
            rb_valid <= comp_readback;
            if (comp_readback) begin
                rb_addr <= comp_address;
            end
        end
    end

    ccl_label_pool u_label_pool (
        .clk         (clk),
        .rst_n       (rst_n),
        .take        (allocate),
        .give_valid  (give_valid),
        .give_label  (give_label),
        .offer_label (offer_label),
        .offer_valid (offer_valid),
        .free_count  (free_labels)
    );

    if (MAX_RUNS <= FLUSH_RUNS) begin : g_flush

        // Record each merged-away label and its survivor
        assign pending_clear = give_valid && !read_done;
        assign pending_cleared = pending_clear ? given : 64'd0;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                merge_pending <= '0;
            end else if (any_overlap || pending_clear) begin
                merge_pending <= merged_away | (merge_pending & ~pending_cleared);
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                for (int label = 0; label < 64; label++) begin
                    merge_into[label] <= '0;
                end
            end else begin
                for (int label = 0; label < 64; label++) begin
                    if (merged_away[label]) begin
                        merge_into[label] <= survivor;
                    end
                end
            end
        end

        // Queue the closing labels as one group per line
        // With every slot in use, a further line's closures join the youngest
        // group and are sent with its line number.
        assign closing_slot = slot_valid[slot_tail] ? slot_tail - 2'd1 : slot_tail;

        always_comb begin
            for (int label = 0; label < 64; label++) begin
                head_members[label] = closed[label] && (closed_slot[label] == slot_head);
            end
        end

        assign head_label = lowest_label(head_members);
        assign close_line = line_swap && (|closing);

        // Mark the closed labels and their slots
        // The slots are chosen by mask too, because a choice written per label
        // becomes an enable of that label.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                closed <= '0;
            end else if (close_line || read_done) begin
                closed <= (closed | (close_line ? closing : 64'd0))
                        & ~(read_done ? (64'd1 << take_label) : 64'd0);
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                for (int label = 0; label < 64; label++) begin
                    closed_slot[label] <= '0;
                end
            end else if (close_line) begin
                for (int label = 0; label < 64; label++) begin
                    closed_slot[label] <= (closed_slot[label] & ~{2{closing[label]}})
                                        | (closing_slot & {2{closing[label]}});
                end
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                for (int slot = 0; slot < SLOTS; slot++) begin
                    slot_valid[slot] <= 1'b0;
                    slot_line[slot] <= '0;
                end
                slot_head <= '0;
                slot_tail <= '0;
            end else begin
                if (close_line) begin
                    if (!slot_valid[slot_tail]) begin
                        slot_valid[slot_tail] <= 1'b1;
                        slot_line[slot_tail] <= prev_line;
                        slot_tail <= slot_tail + 2'd1;
                    end
                end
                if (slot_valid[slot_head] && !(|head_members)) begin
                    slot_valid[slot_head] <= 1'b0;
                    slot_head <= slot_head + 2'd1;
                end
            end
        end

        // Offer the head record once nothing is left to combine into it
        // Merges point to lower labels, so no pending label above the head
        // means no record still waits to be added to it. Once made, the offer
        // holds until the take, because the formatter registers its take a cycle
        // after it sees the offer. After a read the offer stays low for two
        // cycles, until the head is found again.
        assign above_head = ({64{1'b1}} << head_label_q) << 1;
        assign head_ready = !(|(merge_pending & above_head));
        assign record_ready = head_valid_q && head_ready && !take_busy && !read_done;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                head_valid_q <= 1'b0;
                head_label_q <= '0;
                head_line_q <= '0;
                rec_pending <= 1'b0;
                rec_label <= '0;
                rec_line <= '0;
                take_busy <= 1'b0;
                take_label <= '0;
            end else begin
                head_valid_q <= slot_valid[slot_head] && (|head_members) && !read_done;
                head_label_q <= head_label;
                head_line_q <= slot_line[slot_head];
                rec_pending <= (rec_pending || record_ready) && !rec_take;
                rec_label <= head_label_q;
                rec_line <= head_line_q;
                if (rec_take && rec_pending) begin
                    take_busy <= 1'b1;
                    take_label <= rec_label;
                end else if (read_done) begin
                    take_busy <= 1'b0;
                end
            end
        end

        // Choose the next background step
        // A record read goes first, then the flush of the previous line, whose
        // table is replaced at the next line end, then the combinations.
        always_comb begin
            flush_index = '0;
            for (int i = MAX_RUNS - 1; i >= 0; i--) begin
                if (flush_needed[i]) begin
                    flush_index = INDEX_BITS'(i);
                end
            end
        end

        assign flush_label = prev_label[flush_index];
        assign flush_written = label_written[flush_label];
        assign flush_area = {1'b0, prev_right[flush_index]} - {1'b0, prev_left[flush_index]} + 11'd1;
        assign fresh_record = {prev_deficit[flush_index], 3'd0, flush_area, prev_line,
                               prev_right[flush_index], prev_left[flush_index]};

        assign combine_label = highest_label(merge_pending);
        assign combine_target = merge_into[combine_label];
        assign combine_written = label_written[combine_label];

        assign engine_idle = (engine_state == ENGINE_IDLE);
        assign start_read = engine_idle && take_busy;
        assign start_flush = engine_idle && !take_busy && (|flush_needed);
        assign start_combine = engine_idle && !take_busy && !(|flush_needed) && (|merge_pending);
        assign drop_combine = start_combine && !combine_written;
        assign read_done = (engine_state == ENGINE_READ);
        assign write_done = (engine_state == ENGINE_WRITE);

        // Return a label once its record is sent or combined
        assign give_valid = read_done || (write_done && op_combine) || drop_combine;
        assign give_label = read_done ? take_label : (write_done ? op_merged : combine_label);
        assign given = give_valid ? (64'd1 << give_label) : 64'd0;

        // Step the engine
        // A flush reads and rewrites the label's record, or writes a new one.
        // A combination reads the merged record into hold, then the survivor's,
        // and writes their sum, or a copy where the survivor has none yet.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                engine_state <= ENGINE_IDLE;
                op_label <= '0;
                op_merged <= '0;
                op_join <= 1'b0;
                op_combine <= 1'b0;
                hold <= '0;
                rec_valid <= 1'b0;
            end else begin
                rec_valid <= read_done;
                case (engine_state)
                    ENGINE_IDLE: begin
                        if (start_read) begin
                            engine_state <= ENGINE_READ;
                        end else if (start_flush) begin
                            hold <= fresh_record;
                            op_label <= flush_label;
                            op_join <= flush_written;
                            op_combine <= 1'b0;
                            engine_state <= flush_written ? ENGINE_FETCH : ENGINE_WRITE;
                        end else if (start_combine && combine_written) begin
                            op_label <= combine_target;
                            op_merged <= combine_label;
                            op_join <= label_written[combine_target];
                            op_combine <= 1'b1;
                            engine_state <= ENGINE_SECOND;
                        end
                    end
                    ENGINE_READ: begin
                        engine_state <= ENGINE_IDLE;
                    end
                    ENGINE_FETCH: begin
                        engine_state <= ENGINE_WRITE;
                    end
                    ENGINE_SECOND: begin
                        engine_state <= ENGINE_HOLD;
                    end
                    ENGINE_HOLD: begin
                        hold <= read_q;
                        engine_state <= ENGINE_WRITE;
                    end
                    default: begin
                        engine_state <= ENGINE_IDLE;
                    end
                endcase
            end
        end

        // Mark labels whose record holds data
        assign written = write_done ? (64'd1 << op_label) : 64'd0;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                label_written <= '0;
            end else if (write_done || give_valid) begin
                label_written <= written | (label_written & ~given);
            end
        end

        ccl_record_combine u_combine (
            .record_a    (hold),
            .record_b    (read_q),
            .line_number (line_number),
            .joined      (joined)
        );

        // Drive the record store
        assign ram_enable = start_read
                         || (start_flush && flush_written)
                         || (start_combine && combine_written)
                         || (engine_state == ENGINE_SECOND && op_join)
                         || write_done;
        assign ram_write = write_done;

        always_comb begin
            if (write_done || engine_state == ENGINE_SECOND) begin
                ram_address = op_label;
            end else if (start_read) begin
                ram_address = take_label;
            end else if (start_flush) begin
                ram_address = flush_label;
            end else begin
                ram_address = combine_label;
            end
        end

        assign ram_write_data = op_join ? joined : hold;

        // Keep the clock while any beat, stage, record or background step is held
        assign busy = in_valid
                   || tail_pending
                   || comp_run
                   || comp_end_of_line
                   || comp_readback
                   || line_swap
                   || rb_valid
                   || rec_valid
                   || !engine_idle
                   || (|flush_needed)
                   || (|merge_pending)
                   || (|closed);

`ifndef SYNTHESIS
        // Check that no flush is left when the tables swap
        // Line ends 64 cycles apart leave time for every flush up to
        // FLUSH_RUNS runs. Closer line ends may drop runs, as specified.
        int unsigned         swap_cycles;
        logic [MAX_RUNS-1:0] flush_lost;

        assign flush_lost = flush_needed & ~(start_flush ? (MAX_RUNS'(1) << flush_index) : '0);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                swap_cycles <= 0;
            end else begin
                if (line_swap && swap_cycles >= 63 && (|flush_lost)) begin
                    $error("ccl_unit: %0d runs still wait for their flush at a line swap %0d cycles after the last",
                           $countones(flush_lost), swap_cycles + 1);
                end
                if (line_swap) begin
                    swap_cycles <= 0;
                end else if (swap_cycles < 1000) begin
                    swap_cycles <= swap_cycles + 1;
                end
            end
        end
`endif

    end else begin : g_carry

        // Records carried by the labels, and the closed records queued in
        // the component memory by slot
        // The queue takes one closing line's records and the eight that a
        // zone packet can hold back (132 cycles against 16 a record). Beyond
        // that a closed record keeps its label until it has a place, so that
        // a port far behind runs out of labels as at the smaller sizes.
        localparam int QUEUE_SLOTS = MAX_RUNS + 8;

        logic [63:0] carry [64];
        logic        join_valid;
        logic [5:0]  join_label;
        logic [63:0] join_set;
        logic [9:0]  join_left;
        logic [9:0]  join_right;
        logic [10:0] join_area;
        logic [17:0] join_deficit;
        logic [9:0]  joined_left;
        logic [9:0]  joined_right;
        logic [11:0] joined_age;
        logic [20:0] area_total;
        logic [24:0] deficit_total;
        logic [13:0] joined_area;
        logic [17:0] joined_deficit;
        logic [63:0] joined_record;

        logic [SLOTS-1:0] slot_closed;
        logic [SLOTS-1:0] slot_waiting;
        logic [6:0]       slot_records [SLOTS];
        logic [1:0]       store_slot;
        logic [63:0]      store_members;
        logic [5:0]       pick_label;
        logic             pick;
        logic             store_valid;
        logic [5:0]       store_label;
        logic [1:0]       store_group;
        logic             store_write;
        logic             store_held;
        logic [6:0]       queue_count;
        logic [5:0]       queue_head;
        logic [5:0]       queue_tail;
        logic [63:0]      released;

        // Register the run and its merged labels for the join
        // The join takes the cycle after the merge, which the tree needs. A
        // join reads the records a cycle after the join before it wrote its
        // own, and the tail run's join ends in the swap cycle, before the
        // line number moves on and the closed records are stored.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                join_valid <= 1'b0;
                join_label <= '0;
                join_set <= '0;
                join_left <= '0;
                join_right <= '0;
                join_area <= '0;
                join_deficit <= '0;
            end else begin
                join_valid <= run_created;
                if (run_created) begin
                    join_label <= new_label;
                    join_set <= merged_set;
                    join_left <= comp_left;
                    join_right <= comp_right;
                    join_area <= {1'b0, comp_right} - {1'b0, comp_left} + 11'd1;
                    join_deficit <= comp_deficit;
                end
            end
        end

        // Join the run with the records of every merged label
        // All merged labels are added in one join, so a merged-away label
        // holds nothing afterwards and can be given back. The first line is
        // compared by age against the current line, modulo 4,096.
        always_comb begin
            logic [9:0]  left_node [128];
            logic [9:0]  right_node [128];
            logic [11:0] age_node [128];
            logic [20:0] area_node [128];
            logic [24:0] deficit_node [128];

            left_node[0] = '0;
            right_node[0] = '0;
            age_node[0] = '0;
            area_node[0] = '0;
            deficit_node[0] = '0;
            for (int label = 0; label < 64; label++) begin
                left_node[64 + label] = join_set[label] ? carry[label][9:0] : 10'h3FF;
                right_node[64 + label] = join_set[label] ? carry[label][19:10] : 10'd0;
                age_node[64 + label] = join_set[label] ? line_number - carry[label][31:20] : 12'd0;
                area_node[64 + label] = join_set[label] ? 21'(carry[label][45:32]) : 21'd0;
                deficit_node[64 + label] = join_set[label] ? 25'(carry[label][63:46]) : 25'd0;
            end
            for (int node = 63; node >= 1; node--) begin
                left_node[node] = (left_node[2 * node] < left_node[2 * node + 1])
                                ? left_node[2 * node] : left_node[2 * node + 1];
                right_node[node] = (right_node[2 * node] > right_node[2 * node + 1])
                                 ? right_node[2 * node] : right_node[2 * node + 1];
                age_node[node] = (age_node[2 * node] > age_node[2 * node + 1])
                               ? age_node[2 * node] : age_node[2 * node + 1];
                area_node[node] = area_node[2 * node] + area_node[2 * node + 1];
                deficit_node[node] = deficit_node[2 * node] + deficit_node[2 * node + 1];
            end
            joined_left = (left_node[1] < join_left) ? left_node[1] : join_left;
            joined_right = (right_node[1] > join_right) ? right_node[1] : join_right;
            joined_age = age_node[1];
            area_total = area_node[1] + 21'(join_area);
            deficit_total = deficit_node[1] + 25'(join_deficit);
        end

        assign joined_area = (area_total > 21'h3FFF) ? 14'h3FFF : area_total[13:0];
        assign joined_deficit = (deficit_total > 25'h3FFFF) ? 18'h3FFFF : deficit_total[17:0];
        assign joined_record = {joined_deficit, joined_area, line_number - joined_age,
                                joined_right, joined_left};

        // Keep the joined record under the run's label
        // The words take no reset, because a word is written when its label
        // is taken and read only while the label is held.
        always_ff @(posedge clk) begin
            if (join_valid) begin
                carry[join_label] <= joined_record;
            end
        end

        // Queue the closing labels as one group per line
        // With every slot in use, a further line's closures join the youngest
        // group and are sent with its line number.
        assign closing_slot = slot_valid[slot_tail] ? slot_tail - 2'd1 : slot_tail;
        assign close_line = line_swap && (|closing);

        always_comb begin
            for (int slot = 0; slot < SLOTS; slot++) begin
                slot_closed[slot] = 1'b0;
                for (int label = 0; label < 64; label++) begin
                    slot_closed[slot] = slot_closed[slot] || (closed[label] && (closed_slot[label] == 2'(slot)));
                end
                slot_waiting[slot] = slot_closed[slot] || (store_valid && (store_group == 2'(slot)));
            end
        end

        // Store the oldest group's closed labels first
        // Only the youngest group gains labels, so the queue holds the
        // groups in order.
        always_comb begin
            store_slot = slot_head;
            for (int step = SLOTS - 1; step >= 0; step--) begin
                if (slot_closed[slot_head + 2'(step)]) begin
                    store_slot = slot_head + 2'(step);
                end
            end
            for (int label = 0; label < 64; label++) begin
                store_members[label] = closed[label] && (closed_slot[label] == store_slot);
            end
        end

        // Hold the picked record while a record read takes the macro
        assign pick_label = lowest_label(store_members);
        assign pick = (|store_members) && !store_held
                   && ({1'b0, queue_count} + {7'd0, store_valid} < 8'(QUEUE_SLOTS));
        assign store_write = store_valid && !start_read;
        assign store_held = store_valid && start_read;

        // Mark the closed labels and their slots
        // A closed label keeps its record and its label until the record
        // has a place in the queue, so with the queue full new runs can find
        // no free label.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                closed <= '0;
            end else if (close_line || pick) begin
                closed <= (closed | (close_line ? closing : 64'd0))
                        & ~(pick ? (64'd1 << pick_label) : 64'd0);
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                for (int label = 0; label < 64; label++) begin
                    closed_slot[label] <= '0;
                end
            end else if (close_line) begin
                for (int label = 0; label < 64; label++) begin
                    closed_slot[label] <= (closed_slot[label] & ~{2{closing[label]}})
                                        | (closing_slot & {2{closing[label]}});
                end
            end
        end

        // Open and retire the slots
        // A slot retires once its records are sent and no label of it waits.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                for (int slot = 0; slot < SLOTS; slot++) begin
                    slot_valid[slot] <= 1'b0;
                    slot_line[slot] <= '0;
                    slot_records[slot] <= '0;
                end
                slot_head <= '0;
                slot_tail <= '0;
            end else begin
                if (close_line && !slot_valid[slot_tail]) begin
                    slot_valid[slot_tail] <= 1'b1;
                    slot_line[slot_tail] <= prev_line;
                    slot_tail <= slot_tail + 2'd1;
                end
                if (slot_valid[slot_head] && (slot_records[slot_head] == 7'd0) && !slot_waiting[slot_head]) begin
                    slot_valid[slot_head] <= 1'b0;
                    slot_head <= slot_head + 2'd1;
                end
                for (int slot = 0; slot < SLOTS; slot++) begin
                    if (store_write && (store_group == 2'(slot))) begin
                        slot_records[slot] <= slot_records[slot] + 7'd1;
                    end else if (start_read && (slot_head == 2'(slot))) begin
                        slot_records[slot] <= slot_records[slot] - 7'd1;
                    end
                end
            end
        end

        // Write the picked record at the queue's tail
        // The pick is registered ahead of the write, so that the record
        // multiplexer alone lies before the macro. A record read goes before
        // the write, because the formatter holds the port for a record it has
        // taken. The write then waits a cycle, so the closed labels return one
        // a cycle from the second cycle after the swap, bar one cycle a read.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                store_valid <= 1'b0;
                store_label <= '0;
                store_group <= '0;
                queue_count <= '0;
                queue_head <= '0;
                queue_tail <= '0;
            end else begin
                store_valid <= pick || store_held;
                if (pick) begin
                    store_label <= pick_label;
                    store_group <= store_slot;
                end
                if (store_write) begin
                    queue_tail <= queue_tail + 6'd1;
                    queue_count <= queue_count + 7'd1;
                end else if (start_read) begin
                    queue_head <= queue_head + 6'd1;
                    queue_count <= queue_count - 7'd1;
                end
            end
        end

        // Return each label at its record's write, and the merged-away
        // labels in the cycles between
        // A returned label is taken two cycles later at the earliest and
        // written by its join a cycle after that, once its record is out.
        assign give_valid = store_write || (|released);
        assign give_label = store_write ? store_label : lowest_label(released);
        assign given = give_valid ? (64'd1 << give_label) : 64'd0;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                released <= '0;
            end else if (run_created || give_valid) begin
                released <= (released & ~given) | (run_created ? merged_away : 64'd0);
            end
        end

        // Offer the head slot's next record
        // Once made, the offer holds until the take, because the formatter
        // registers its take a cycle after it sees the offer. The offer
        // stays low until the read is done and the head slot is found again.
        assign record_ready = slot_valid[slot_head] && (slot_records[slot_head] != 7'd0)
                           && !take_busy && !read_done;
        assign start_read = take_busy && !read_done;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                rec_pending <= 1'b0;
                rec_line <= '0;
                take_busy <= 1'b0;
                read_done <= 1'b0;
                rec_valid <= 1'b0;
            end else begin
                rec_pending <= (rec_pending || record_ready) && !rec_take;
                rec_line <= slot_line[slot_head];
                if (rec_take && rec_pending) begin
                    take_busy <= 1'b1;
                end else if (read_done) begin
                    take_busy <= 1'b0;
                end
                read_done <= start_read;
                rec_valid <= read_done;
            end
        end

        // Drive the record store
        assign ram_enable = start_read || store_write;
        assign ram_write = store_write;
        assign ram_address = start_read ? queue_head : queue_tail;
        assign ram_write_data = carry[store_label];

        // Keep the clock while any beat, stage, record or background step is held
        assign busy = in_valid
                   || tail_pending
                   || comp_run
                   || comp_end_of_line
                   || comp_readback
                   || line_swap
                   || rb_valid
                   || rec_valid
                   || join_valid
                   || take_busy
                   || read_done
                   || store_valid
                   || (queue_count != 7'd0)
                   || (|released)
                   || (|closed);

        // Keep the flush of the smaller sizes off
        assign start_flush = 1'b0;
        assign flush_index = '0;

    end

    sram_sp_64x64 u_ccl_ram (
        .clk        (clk),
        .enable     (ram_enable),
        .write      (ram_write),
        .address    (ram_address),
        .write_data (ram_write_data),
        .read_data  (ram_read_data)
    );

    // Capture the read data at the macro
    // Load only in the cycle after a read. The macro holds its output from
    // one read to the next, writes included, so read_q keeps the same value.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issued <= 1'b0;
            read_q <= '0;
        end else begin
            read_issued <= ram_enable && !ram_write;
            if (read_issued) begin
                read_q <= ram_read_data;
            end
        end
    end

    assign rec_data = read_q;

endmodule
