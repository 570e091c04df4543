// Output formatter

module out_fmt (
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

    localparam int ZONES = 32;
    localparam int QUEUE_DEPTH = 8;
    localparam int DIVIDER_STAGES = 6;
    localparam int STAGE_STEPS [DIVIDER_STAGES] = '{3, 3, 3, 3, 2, 2};

    localparam logic [1:0] ZONE_IDLE = 2'd0;
    localparam logic [1:0] ZONE_DIVIDE = 2'd1;
    localparam logic [1:0] ZONE_PENDING = 2'd2;
    localparam logic [1:0] ZONE_SENDING = 2'd3;

    localparam logic [1:0] SEND_IDLE = 2'd0;
    localparam logic [1:0] SEND_WAIT = 2'd1;
    localparam logic [1:0] SEND_WORDS = 2'd2;

    localparam logic [3:0] TYPE_ZONE = 4'd1;
    localparam logic [3:0] TYPE_RECORD = 4'd2;
    localparam logic [3:0] TYPE_READBACK = 4'd3;

    // Register beats and zone bounds
    logic        pair_in;
    logic        start_write;
    logic [8:0]  zone_start [ZONES];
    logic [8:0]  zone_start_active [ZONES];
    logic [2:0]  input_line;
    logic        between_blocks;

    // Pair pipeline
    logic        stage1_valid;
    logic        stage1_last;
    logic        stage1_first;
    logic        stage1_last_line;
    logic [8:0]  stage1_pair;
    logic [1:0]  stage1_poor;
    logic [19:0] stage1_sum;
    logic [ZONES-1:0] zone_reached;
    logic [4:0]  lookup_zone;
    logic        stage2_valid;
    logic        stage2_last;
    logic        stage2_first;
    logic        stage2_last_line;
    logic        stage2_has_zone;
    logic [4:0]  stage2_zone;
    logic [1:0]  stage2_poor;
    logic [19:0] stage2_sum;

    // Block and zone packet state
    logic [11:0] block_number;
    logic [11:0] zone_block;
    logic [1:0]  zone_state;
    logic        fill_start;
    logic        fill_bank;
    logic        line_bank;
    logic        zone_bank;
    logic        block_end;
    logic        block_take;
    logic        block_done;
    logic        poor_capture;
    logic        bank_draining;
    logic        means_ready;
    logic        zone_packet_start;
    logic        zone_packet_end;

    // Zone sums
    logic        accumulate;
    logic        new_zone;
    logic        sum_active;
    logic [4:0]  sum_zone;
    logic [28:0] sum_total;
    logic [9:0]  sum_pairs;
    logic        emit;

    // Divider pipeline
    logic        divider_valid [DIVIDER_STAGES];
    logic        divider_bank [DIVIDER_STAGES];
    logic [4:0]  divider_zone [DIVIDER_STAGES];
    logic [9:0]  divider_pairs [DIVIDER_STAGES];
    logic [8:0]  divider_remainder [DIVIDER_STAGES];
    logic [15:0] divider_bits [DIVIDER_STAGES];
    logic [8:0]  step_remainder [DIVIDER_STAGES];
    logic [15:0] step_bits [DIVIDER_STAGES];
    logic        divider_busy;

    // Zone results, two banks of means and visited zones
    logic [15:0] zone_mean [2][ZONES];
    logic [ZONES-1:0] zone_visited [2];
    logic [13:0] poor_count [ZONES];
    logic [13:0] zone_poor [ZONES];
    logic [1:0]  poor_add;
    logic        poor_increment;
    logic [13:0] poor_selected;
    logic [13:0] poor_next;

    // Readback queue
    logic [5:0]  queue_addr [QUEUE_DEPTH];
    logic [23:0] queue_value [QUEUE_DEPTH];
    logic [2:0]  queue_head;
    logic [2:0]  queue_tail;
    logic [3:0]  queue_count;
    logic        queue_push;
    logic        queue_pop;
    logic        readback_overflow;
    logic [23:0] readback_value;

    // Packet sender
    logic        load_edge;
    logic [1:0]  send_state;
    logic [6:0]  word_index;
    logic [6:0]  word_final;
    logic [15:0] header;
    logic [63:0] packet_data;
    logic [5:0]  zone_item;
    logic [15:0] zone_word;
    logic        word_valid;
    logic [15:0] word_data;
    logic        record_start;

    // Alarm stretch
    logic        thin_seen;
    logic [4:0]  stretch;

    // Clock of the zone tables, the divider data and the queue
    logic        store_enable;
    logic        store_clk;

    // Classify the input beat
    assign pair_in     = in_valid && !in_cfg;
    assign start_write = in_valid && in_cfg && (in_op == 2'd2) && (in_word == 2'd0) && (in_addr[8:5] == 4'b0001);

    // Gate the zone tables, the divider data and the queue
    // The enable is the OR of the load conditions of the registers on
    // store_clk. Its terms come from registers on clk only, since a register
    // behind this gate could never reopen it. Each divider valid loads the
    // next stage's data, and the last one loads zone_mean.
    assign store_enable = start_write
                       || (pair_in && between_blocks)
                       || emit
                       || divider_busy
                       || poor_capture
                       || queue_push;

    clock_gate u_store_gate (
        .clk         (clk),
        .enable      (store_enable),
        .test_enable (test_enable),
        .gated_clk   (store_clk)
    );

    // Write the zone bounds
    always_ff @(posedge store_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int z = 0; z < ZONES; z++) begin
                zone_start[z] <= 9'(16 * z);
            end
        end else if (start_write) begin
            zone_start[in_addr[4:0]] <= in_data[8:0];
        end
    end

    // Count lines at the input for the block start
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_line     <= '0;
            between_blocks <= 1'b1;
        end else if (pair_in) begin
            between_blocks <= in_last && (input_line == 3'd7);
            if (in_last) begin
                input_line <= input_line + 3'd1;
            end
        end
    end

    // Take the bounds in use with the first pair of a block
    always_ff @(posedge store_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int z = 0; z < ZONES; z++) begin
                zone_start_active[z] <= 9'(16 * z);
            end
        end else if (pair_in && between_blocks) begin
            zone_start_active <= zone_start;
        end
    end

    // Register the pair
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid     <= 1'b0;
            stage1_last      <= 1'b0;
            stage1_first     <= 1'b0;
            stage1_last_line <= 1'b0;
            stage1_pair      <= '0;
            stage1_poor      <= '0;
            stage1_sum       <= '0;
        end else begin
            stage1_valid <= pair_in;
            if (pair_in) begin
                stage1_last      <= in_last;
                stage1_first     <= (in_pair == 9'd0);
                stage1_last_line <= (input_line == 3'd7);
                stage1_pair      <= in_pair;
                stage1_poor      <= in_poor;
                stage1_sum       <= 20'(in_data[18:0]) + 20'(in_data[37:19]);
            end
        end
    end

    // Find the highest zone whose start the pair has reached
    always_comb begin
        lookup_zone = '0;
        for (int z = 0; z < ZONES; z++) begin
            zone_reached[z] = (zone_start_active[z] <= stage1_pair);
            if (zone_reached[z]) begin
                lookup_zone = 5'(z);
            end
        end
    end

    // Register the zone of the pair
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid     <= 1'b0;
            stage2_last      <= 1'b0;
            stage2_first     <= 1'b0;
            stage2_last_line <= 1'b0;
            stage2_has_zone  <= 1'b0;
            stage2_zone      <= '0;
            stage2_poor      <= '0;
            stage2_sum       <= '0;
        end else begin
            stage2_valid <= stage1_valid;
            if (stage1_valid) begin
                stage2_last      <= stage1_last;
                stage2_first     <= stage1_first;
                stage2_last_line <= stage1_last_line;
                stage2_has_zone  <= |zone_reached;
                stage2_zone      <= lookup_zone;
                stage2_poor      <= stage1_poor;
                stage2_sum       <= stage1_sum;
            end
        end
    end

    // Decode the block events
    assign block_end  = stage2_valid && stage2_last && stage2_last_line;
    assign block_take = block_end && (zone_state == ZONE_IDLE);
    assign fill_start = stage2_valid && stage2_first && stage2_last_line;
    assign accumulate = stage2_valid && stage2_last_line && stage2_has_zone;
    assign new_zone   = !sum_active || (stage2_zone != sum_zone);

    // Fill the bank that the zone packet does not hold
    assign line_bank = fill_start ? !zone_bank : fill_bank;

    // Count blocks and hand a taken block's bank to the sender
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_number <= '0;
            zone_block   <= '0;
            fill_bank    <= 1'b0;
            zone_bank    <= 1'b0;
            block_done   <= 1'b0;
            poor_capture <= 1'b0;
        end else begin
            block_done   <= block_end;
            poor_capture <= block_take;
            if (block_end) begin
                block_number <= block_number + 12'd1;
            end
            if (fill_start) begin
                fill_bank <= line_bank;
            end
            if (block_take) begin
                zone_block <= block_number;
                zone_bank  <= line_bank;
            end
        end
    end

    // Sum each zone over the last line of the block
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_active <= 1'b0;
            sum_zone   <= '0;
            sum_total  <= '0;
            sum_pairs  <= '0;
        end else if (accumulate) begin
            sum_active <= 1'b1;
            sum_zone   <= stage2_zone;
            if (new_zone) begin
                sum_total <= 29'(stage2_sum);
                sum_pairs <= 10'd1;
            end else begin
                sum_total <= sum_total + 29'(stage2_sum);
                sum_pairs <= sum_pairs + 10'd1;
            end
        end else if (block_done) begin
            sum_active <= 1'b0;
        end
    end

    // Mark the zones that the last line reached
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            zone_visited[0] <= '0;
            zone_visited[1] <= '0;
        end else if (fill_start || accumulate) begin
            zone_visited[line_bank] <= (fill_start ? '0 : zone_visited[line_bank])
                                     | (ZONES'(stage2_has_zone) << stage2_zone);
        end
    end

    // Pass a finished zone sum to the divider
    // No sum is open at a fill start, so fill_bank is the bank of every sum.
    assign emit = (accumulate && new_zone && sum_active) || (block_done && sum_active);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            divider_valid[0] <= 1'b0;
        end else begin
            divider_valid[0] <= emit;
        end
    end

    always_ff @(posedge store_clk or negedge rst_n) begin
        if (!rst_n) begin
            divider_bank[0]      <= 1'b0;
            divider_zone[0]      <= '0;
            divider_pairs[0]     <= '0;
            divider_remainder[0] <= '0;
            divider_bits[0]      <= '0;
        end else if (emit) begin
            divider_bank[0]      <= fill_bank;
            divider_zone[0]      <= sum_zone;
            divider_pairs[0]     <= sum_pairs;
            divider_remainder[0] <= sum_total[28:20];
            divider_bits[0]      <= sum_total[19:4];
        end
    end

    // Divide by 16 n, two or three quotient bits a stage
    // The sum is below 16 n times 65536, so the first remainder is below n
    // and every quotient fits in 16 bits. A zone can be one pair wide, so
    // sums finish up to one a cycle and the divider takes one every cycle.
    always_comb begin
        for (int stage = 0; stage < DIVIDER_STAGES; stage++) begin
            logic [8:0]  remainder;
            logic [15:0] bits;
            logic [9:0]  trial;
            remainder = divider_remainder[stage];
            bits      = divider_bits[stage];
            for (int step = 0; step < STAGE_STEPS[stage]; step++) begin
                trial = {remainder, bits[15]};
                bits  = {bits[14:0], 1'b0};
                if (trial >= divider_pairs[stage]) begin
                    remainder = 9'(trial - divider_pairs[stage]);
                    bits[0]   = 1'b1;
                end else begin
                    remainder = trial[8:0];
                end
            end
            step_remainder[stage] = remainder;
            step_bits[stage]      = bits;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 1; stage < DIVIDER_STAGES; stage++) begin
                divider_valid[stage] <= 1'b0;
            end
        end else begin
            for (int stage = 1; stage < DIVIDER_STAGES; stage++) begin
                divider_valid[stage] <= divider_valid[stage-1];
            end
        end
    end

    always_ff @(posedge store_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 1; stage < DIVIDER_STAGES; stage++) begin
                divider_bank[stage]      <= 1'b0;
                divider_zone[stage]      <= '0;
                divider_pairs[stage]     <= '0;
                divider_remainder[stage] <= '0;
                divider_bits[stage]      <= '0;
            end
        end else begin
            for (int stage = 1; stage < DIVIDER_STAGES; stage++) begin
                if (divider_valid[stage-1]) begin
                    divider_bank[stage]      <= divider_bank[stage-1];
                    divider_zone[stage]      <= divider_zone[stage-1];
                    divider_pairs[stage]     <= divider_pairs[stage-1];
                    divider_remainder[stage] <= step_remainder[stage-1];
                    divider_bits[stage]      <= step_bits[stage-1];
                end
            end
        end
    end

    always_comb begin
        divider_busy  = 1'b0;
        bank_draining = 1'b0;
        for (int stage = 0; stage < DIVIDER_STAGES; stage++) begin
            divider_busy  = divider_busy || divider_valid[stage];
            bank_draining = bank_draining || (divider_valid[stage] && (divider_bank[stage] == zone_bank));
        end
    end

    // Store each zone mean in its bank
    always_ff @(posedge store_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int bank = 0; bank < 2; bank++) begin
                for (int z = 0; z < ZONES; z++) begin
                    zone_mean[bank][z] <= '0;
                end
            end
        end else if (divider_valid[DIVIDER_STAGES-1]) begin
            zone_mean[divider_bank[DIVIDER_STAGES-1]][divider_zone[DIVIDER_STAGES-1]] <= step_bits[DIVIDER_STAGES-1];
        end
    end

    // Count poor windows for each zone
    assign poor_add       = 2'(stage2_poor[0]) + 2'(stage2_poor[1]);
    assign poor_increment = stage2_valid && stage2_has_zone && (poor_add != 2'd0);
    assign poor_selected  = poor_count[stage2_zone];
    assign poor_next      = poor_selected + 14'(poor_add);

    // Move the counts aside at the block end and restart from zero
    // The capture runs one cycle after the block's last pair, when a pair of
    // the next block can already be counting, so that pair starts its zone.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int z = 0; z < ZONES; z++) begin
                poor_count[z] <= '0;
            end
        end else begin
            for (int z = 0; z < ZONES; z++) begin
                if (poor_increment && (stage2_zone == 5'(z))) begin
                    poor_count[z] <= block_done ? 14'(poor_add) : poor_next;
                end else if (block_done) begin
                    poor_count[z] <= '0;
                end
            end
        end
    end

    // The counts need no second bank, because only a taken block loads them
    // and the packet before it has been sent by then.
    always_ff @(posedge store_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int z = 0; z < ZONES; z++) begin
                zone_poor[z] <= '0;
            end
        end else if (poor_capture) begin
            zone_poor <= poor_count;
        end
    end

    // Track the zone packet
    // A packet is pending from its block end, when the block's last pair
    // leaves stage 2, until its last word is sent. A block that ends while
    // the packet before it is pending gets no packet. The last line of every
    // block is summed into the bank that the pending packet does not hold,
    // and whether the block gets a packet is decided at its end. Its means
    // are ready once no sum of its bank is left in the divider.
    assign means_ready = (zone_state == ZONE_DIVIDE) && !block_done && !bank_draining;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            zone_state <= ZONE_IDLE;
        end else begin
            if (block_take) begin
                zone_state <= ZONE_DIVIDE;
            end else if (means_ready) begin
                zone_state <= ZONE_PENDING;
            end else if (zone_packet_start) begin
                zone_state <= ZONE_SENDING;
            end else if (zone_packet_end) begin
                zone_state <= ZONE_IDLE;
            end
        end
    end

    // Read the register for a readback request
    always_comb begin
        readback_value = '0;
        case (rb_addr)
            6'h00: readback_value = 24'(threshold);
            6'h01: readback_value = form_k;
            6'h08: readback_value = 24'(line_cycles);
            6'h09: readback_value = 24'(line_cycles_max);
            6'h0A: readback_value = {22'd0, readback_overflow, fifo_overflow};
            6'h0B: readback_value = 24'(untracked_runs);
            6'h0C: readback_value = 24'(no_label_runs);
            6'h0D: readback_value = 24'(free_labels);
            6'h0E: readback_value = 24'(line_count);
            default: begin
                if (rb_addr[5]) begin
                    readback_value = 24'(zone_start[rb_addr[4:0]]);
                end
            end
        endcase
    end

    // Queue readbacks with their values
    assign queue_push = rb_valid && (queue_count != 4'(QUEUE_DEPTH));

    always_ff @(posedge store_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
                queue_addr[entry]  <= '0;
                queue_value[entry] <= '0;
            end
        end else if (queue_push) begin
            queue_addr[queue_tail]  <= rb_addr;
            queue_value[queue_tail] <= readback_value;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head        <= '0;
            queue_tail        <= '0;
            queue_count       <= '0;
            readback_overflow <= 1'b0;
        end else begin
            if (queue_push) begin
                queue_tail <= queue_tail + 3'd1;
            end
            if (queue_pop) begin
                queue_head <= queue_head + 3'd1;
            end
            if (queue_push && !queue_pop) begin
                queue_count <= queue_count + 4'd1;
            end else if (queue_pop && !queue_push) begin
                queue_count <= queue_count - 4'd1;
            end
            if (rb_valid && !queue_push) begin
                readback_overflow <= 1'b1;
            end
        end
    end

    // Divide the core clock by two for the output port
    always_ff @(posedge free_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_clk <= 1'b0;
        end else begin
            out_clk <= !out_clk;
        end
    end

    // Step the sender only on the edges that raise out_clk
    assign load_edge = !out_clk;

    // Choose the next packet in the gap after the last one
    assign queue_pop         = load_edge && (send_state == SEND_IDLE) && (queue_count != 4'd0);
    assign zone_packet_start = load_edge && (send_state == SEND_IDLE) && (queue_count == 4'd0) && (zone_state == ZONE_PENDING);
    assign record_start      = load_edge && (send_state == SEND_IDLE) && (queue_count == 4'd0) && (zone_state != ZONE_PENDING) && rec_pending;
    assign zone_packet_end   = load_edge && (send_state == SEND_WORDS) && (header[15:12] == TYPE_ZONE) && (word_index == word_final);

    // Give the index of each packet's last word
    always_comb begin
        case (header[15:12])
            TYPE_ZONE:   word_final = 7'd64;
            TYPE_RECORD: word_final = 7'd4;
            default:     word_final = 7'd2;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            send_state  <= SEND_IDLE;
            word_index  <= '0;
            header      <= '0;
            packet_data <= '0;
            rec_take    <= 1'b0;
        end else begin
            rec_take <= record_start;
            case (send_state)
                SEND_IDLE: begin
                    word_index <= '0;
                    if (queue_pop) begin
                        header      <= {TYPE_READBACK, 6'd0, queue_addr[queue_head]};
                        packet_data <= 64'(queue_value[queue_head]);
                        send_state  <= SEND_WORDS;
                    end else if (zone_packet_start) begin
                        header     <= {TYPE_ZONE, zone_block};
                        send_state <= SEND_WORDS;
                    end else if (record_start) begin
                        header     <= {TYPE_RECORD, rec_line};
                        send_state <= SEND_WAIT;
                    end
                end
                SEND_WAIT: begin
                    if (rec_valid) begin
                        packet_data <= rec_data;
                        send_state  <= SEND_WORDS;
                    end
                end
                default: begin
                    if (load_edge) begin
                        word_index <= word_index + 7'd1;
                        if (word_index != 7'd0) begin
                            packet_data <= {16'd0, packet_data[63:16]};
                        end
                        if (word_index == word_final) begin
                            send_state <= SEND_IDLE;
                        end
                    end
                end
            endcase
        end
    end

    // Select the zone packet word
    // Word 64 wraps to item 63, the poor count of zone 31.
    assign zone_item = word_index[5:0] - 6'd1;

    always_comb begin
        if (zone_item[5]) begin
            zone_word = 16'(zone_poor[zone_item[4:0]]);
        end else if (zone_visited[zone_bank][zone_item[4:0]]) begin
            zone_word = zone_mean[zone_bank][zone_item[4:0]];
        end else begin
            zone_word = '0;
        end
    end

    always_comb begin
        word_valid = (send_state == SEND_WORDS);
        if (!word_valid) begin
            word_data = '0;
        end else if (word_index == 7'd0) begin
            word_data = header;
        end else if (header[15:12] == TYPE_ZONE) begin
            word_data = zone_word;
        end else begin
            word_data = packet_data[15:0];
        end
    end

    // Launch port words on the edge that raises out_clk
    // These flops stay on the ungated branch beside the divider and load on
    // alternate edges only, which is the reason for the multicycle of 2 and 1
    // from clk to out_clk.
    always_ff @(posedge free_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_data  <= '0;
        end else if (load_edge) begin
            out_valid <= word_valid;
            out_data  <= word_data;
        end
    end

    // Stretch the alarm over sixteen cycles after the last thin window
    assign thin_seen = pair_in && (in_thin != 2'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stretch <= '0;
        end else if (thin_seen) begin
            stretch <= 5'd16;
        end else if (stretch != 5'd0) begin
            stretch <= stretch - 5'd1;
        end
    end

    always_ff @(posedge free_clk or negedge rst_n) begin
        if (!rst_n) begin
            alarm <= 1'b0;
        end else begin
            alarm <= (stretch != 5'd0);
        end
    end

    // Keep the gate open while any work is held
    assign busy = in_valid
               || rb_valid
               || rec_valid
               || rec_pending
               || stage1_valid
               || stage2_valid
               || block_done
               || divider_busy
               || (queue_count != 4'd0)
               || (send_state != SEND_IDLE)
               || (zone_state != ZONE_IDLE)
               || (stretch != 5'd0);

endmodule
