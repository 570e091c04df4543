// Arbitration order at the output port

`timescale 1ns / 1ps

module port_order_check (
    input logic        rst_n,
    input logic        clk,
    input logic        pix_clk,
    input logic        pix_lval,
    input logic        pix_tag,
    input logic [23:0] pix_data,
    input logic        out_clk,
    input logic        out_valid,
    input logic [15:0] out_data
);

    // A readback waits at the formatter within READBACK_CYCLES of the edge
    // that samples its request, and a zone packet is ready ZONE_CYCLES after
    // the FIFO read of its block's last pair, which comes within four pix_clk
    // and four clk periods of that pair's edge. A packet chosen just before
    // either point may still start up to CHOICE_CYCLES later, so only a
    // later start is a miss.
    localparam int  READBACK_CYCLES = 30;
    localparam int  ZONE_CYCLES     = 27;
    localparam int  CHOICE_CYCLES   = 12;

    // Sizes and fixed timing of the bench and model
    localparam int  LINE_PAIRS      = 512;
    localparam int  READY_WORDS     = 450;
    localparam real PIX_PERIOD      = 10.0;
    localparam int  ERROR_PRINTS    = 25;

    // Bounds of the waits
    function automatic realtime readback_bound();
        return (READBACK_CYCLES + CHOICE_CYCLES) * bwp_chip_tb.clk_period;
    endfunction

    function automatic realtime zone_bound();
        return 4.0 * PIX_PERIOD + (4 + ZONE_CYCLES + CHOICE_CYCLES) * bwp_chip_tb.clk_period;
    endfunction

    // Case followed
    string   case_name     = "";
    bit      following     = 1'b0;
    bit      case_open     = 1'b0;
    int      cases_checked = 0;
    int      word_index    = 0;
    int      case_words    = 0;
    int      gap_at        = -1;

    // Case files as loaded for the case, kept for its end
    int      ready_word    = 0;
    int      case_reads [$];
    int      case_zones [$];

    // Pixel port as the model takes it
    bit      in_reset      = 1'b1;
    int      release_index = 0;
    bit      port_open     = 1'b0;
    bit      in_line       = 1'b0;
    bit      line_done     = 1'b0;
    bit      in_packet     = 1'b0;
    int      line_pairs    = 0;
    int      line_number   = 0;
    int      block_ends    = 0;
    int      request_list [$];

    // Readbacks not yet sent, and block ends whose zone packet is not yet sent
    realtime request_time [$];
    int      request_address [$];
    realtime block_time [$];
    int      block_number [$];
    int      zone_next     = 0;

    // Passes and misses of the case
    int      readback_passes  = 0;
    int      zone_passes      = 0;
    int      last_line_passes = 0;
    int      misses           = 0;
    int      self_errors      = 0;
    realtime readback_longest = 0.0;
    realtime zone_longest     = 0.0;

    // Report a failure, printing the first few of a run
    int errors_printed = 0;

    task automatic report(input string message);
        errors_printed++;
        if (errors_printed <= ERROR_PRINTS)
            $error("case %s: %s", case_name, message);
        else if (errors_printed == ERROR_PRINTS + 1)
            $error("port order: further failures are counted but not printed");
    endtask

    task automatic miss(input string message);
        misses++;
        report({"arbitration miss: ", message});
    endtask

    task automatic self_fail(input string message);
        self_errors++;
        report({"port order: ", message});
    endtask

    // Forget the port's state at a reset
    task automatic clear_port();
        in_reset    = 1'b1;
        port_open   = 1'b0;
        in_line     = 1'b0;
        in_packet   = 1'b0;
        line_number = 0;
        request_time.delete();
        request_address.delete();
        block_time.delete();
        block_number.delete();
    endtask

    // Start following a case
    task automatic start_case();
        case_name        = bwp_chip_tb.case_name;
        case_open        = 1'b1;
        following        = 1'b1;
        case_words       = bwp_chip_tb.stim_words;
        word_index       = 0;
        gap_at           = (bwp_chip_tb.idle_cycles > 0) ? bwp_chip_tb.idle_point() : -1;
        release_index    = 0;
        block_ends       = 0;
        zone_next        = 0;
        readback_passes  = 0;
        zone_passes      = 0;
        last_line_passes = 0;
        misses           = 0;
        self_errors      = 0;
        readback_longest = 0.0;
        zone_longest     = 0.0;
        request_list.delete();
        clear_port();

        // Keep the case's ready word, readback addresses and zone headers
        ready_word = int'(bwp_chip_tb.meta[1]);
        case_reads.delete();
        for (int w = 0; w < bwp_chip_tb.readback_words; w += 3)
            case_reads.push_back(int'(bwp_chip_tb.readback_expect[w][5:0]));
        case_zones.delete();
        for (int w = 0; w < bwp_chip_tb.zone_words; w += 65)
            case_zones.push_back(int'(bwp_chip_tb.zone_expect[w][11:0]));

        $display("port order: case %s: following %0d stim words, readback bound %0.1f ns, zone bound %0.1f ns",
                 case_name, case_words, readback_bound(), zone_bound());
    endtask

    // Compare the stimulus followed with the case's files
    task automatic check_totals();
        if (request_list.size() != case_reads.size())
            self_fail($sformatf("%0d readback requests found in the stimulus, the case expects %0d",
                                request_list.size(), case_reads.size()));
        for (int r = 0; r < request_list.size() && r < case_reads.size(); r++)
            if (request_list[r] != case_reads[r]) begin
                self_fail($sformatf("readback request %0d is for address %h, the case's readback %0d for %h",
                                    r, 6'(request_list[r]), r, 6'(case_reads[r])));
                break;
            end
        if (release_index + READY_WORDS != ready_word)
            self_fail($sformatf("ready taken at word %0d, the case gives %0d",
                                release_index + READY_WORDS, ready_word));
    endtask

    // Report the case at its end
    task automatic finish_case();
        case_open = 1'b0;
        cases_checked++;
        if (word_index < case_words)
            self_fail($sformatf("followed %0d of %0d stim words", word_index, case_words));
        $display("port order: case %s: %0d packets passed a readback, longest %0.1f of %0.1f ns, %0d records passed a zone packet, longest %0.1f of %0.1f ns, %0d records of a block's last line went first",
                 case_name, readback_passes, readback_longest, readback_bound(), zone_passes, zone_longest,
                 zone_bound(), last_line_passes);
        $display("port order: case %s: %0d readback requests, %0d block ends, %0d arbitration misses, %0d failed self-checks",
                 case_name, request_list.size(), block_ends, misses, self_errors);
    endtask

    // Note the end of a line, and of a block at its eighth line
    task automatic end_line(input realtime sampled);
        if (line_number % 8 == 7) begin
            block_time.push_back(sampled);
            block_number.push_back(line_number / 8);
            block_ends++;
        end
        line_number++;
    endtask

    // Follow one stim word from the edge that samples it
    task automatic take_word(input logic [27:0] word, input realtime sampled);
        if (word[26]) begin
            clear_port();
            return;
        end
        if (in_reset) begin
            in_reset      = 1'b0;
            release_index = word_index;
        end

        // Drop words until ready, then until an idle word
        if (!port_open) begin
            if (word_index >= release_index + READY_WORDS && word[25:24] == 2'b00)
                port_open = 1'b1;
            return;
        end

        // Count the pairs of a line, which ends at its last pair or at the
        // first word without pix_lval
        if (word[25]) begin
            in_packet = 1'b0;
            if (!in_line) begin
                in_line    = 1'b1;
                line_done  = 1'b0;
                line_pairs = 0;
            end
            if (!line_done) begin
                line_pairs++;
                if (line_pairs == LINE_PAIRS) begin
                    end_line(sampled);
                    line_done = 1'b1;
                end
            end
            return;
        end
        if (in_line) begin
            if (!line_done)
                end_line(sampled);
            in_line = 1'b0;
        end

        // Take a READBACK header
        if (word[24]) begin
            if (!in_packet && word[23:20] == 4'd4) begin
                request_time.push_back(sampled);
                request_address.push_back(int'(word[5:0]));
                request_list.push_back(int'(word[5:0]));
            end
            in_packet = 1'b1;
        end else begin
            in_packet = 1'b0;
        end
    endtask

    // Pixel port words
    always @(posedge pix_clk) begin
        logic [27:0] expected;

        if (!bwp_chip_tb.in_prologue && !bwp_chip_tb.exhaust_run && bwp_chip_tb.case_name != ""
            && bwp_chip_tb.case_name != case_name) begin
            if (case_open)
                finish_case();
            start_case();
        end
        if (following && word_index < case_words) begin
            expected = bwp_chip_tb.stim[word_index];

            // Skip the bench's idle gap, which it puts before a line start
            if (!(word_index == gap_at && {pix_lval, pix_tag, pix_data} == 26'h0)) begin
                if ({pix_lval, pix_tag, pix_data} !== expected[25:0]) begin
                    self_fail($sformatf("pins show %b %b %h at stim word %0d, the case has %b %b %h",
                                        pix_lval, pix_tag, pix_data, word_index,
                                        expected[25], expected[24], expected[23:0]));
                    following = 1'b0;
                end else begin
                    take_word(expected, $realtime);
                    word_index++;
                    if (word_index == case_words) begin
                        $display("port order: case %s: stimulus followed at %0.1f us, %0d readback requests, %0d block ends",
                                 case_name, $realtime / 1000.0, request_list.size(), block_ends);
                        check_totals();
                    end
                end
            end
        end
    end

    // Bound the wait of the oldest readback at the start of another packet
    task automatic check_readback_wait(input string packet_text, input realtime start);
        realtime waited;

        if (request_time.size() == 0 || request_time[0] >= start)
            return;
        waited = start - request_time[0];
        readback_passes++;
        if (waited > readback_longest)
            readback_longest = waited;
        if (waited > readback_bound())
            miss($sformatf("%s started at %0.1f ns, %0.1f ns after the request for readback %h sampled at %0.1f ns, which must be sent first once it waits (bound %0.1f ns)",
                           packet_text, start, waited, 6'(request_address[0]), request_time[0], readback_bound()));
    endtask

    // Check a packet at its header against the readbacks and zone packets still to come
    task automatic take_header(input logic [15:0] header, input realtime start);
        realtime waited;
        int      zone_header;

        case (header[15:12])
            4'd3: begin
                if (request_time.size() == 0) begin
                    self_fail($sformatf("readback packet %h with no request left in the stimulus", header));
                    return;
                end
                if (int'(header[5:0]) != request_address[0])
                    self_fail($sformatf("readback packet %h answers the request for address %h sampled at %0.1f ns",
                                        header, 6'(request_address[0]), request_time[0]));
                void'(request_time.pop_front());
                void'(request_address.pop_front());
            end
            4'd1: begin
                check_readback_wait($sformatf("zone packet %h", header), start);
                while (block_number.size() > 0 && block_number[0] % 4096 != int'(header[11:0])) begin
                    void'(block_time.pop_front());
                    void'(block_number.pop_front());
                end
                zone_next++;
                if (block_number.size() == 0) begin
                    self_fail($sformatf("zone packet %h has no block end in the stimulus", header));
                    return;
                end
                void'(block_time.pop_front());
                void'(block_number.pop_front());
            end
            4'd2: begin
                check_readback_wait($sformatf("record packet %h", header), start);

                // Forget blocks that get no zone packet
                while (block_number.size() > 0) begin
                    zone_header = (zone_next < case_zones.size()) ? case_zones[zone_next] : -1;
                    if (block_number[0] % 4096 == zone_header)
                        break;
                    void'(block_time.pop_front());
                    void'(block_number.pop_front());
                end

                if (block_time.size() > 0 && block_time[0] < start
                    && int'(header[11:0]) == (8 * block_number[0] + 6) % 4096) begin
                    last_line_passes++;
                end else if (block_time.size() > 0 && block_time[0] < start) begin
                    waited = start - block_time[0];
                    zone_passes++;
                    if (waited > zone_longest)
                        zone_longest = waited;
                    if (waited > zone_bound())
                        miss($sformatf("record packet %h started at %0.1f ns, %0.1f ns after the last pair of block %0d sampled at %0.1f ns, whose zone packet must be sent first once ready (bound %0.1f ns)",
                                       header, start, waited, block_number[0], block_time[0], zone_bound()));
                end
            end
            default: ;
        endcase
    endtask

    // Core reset as seen from the pins
    int clk_edges = 0;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            clk_edges = 0;
        else if (clk_edges < 2)
            clk_edges++;

    // Output packets, sampled as the bench samples them
    realtime out_rise_time = 0.0;
    int      packet_words  = 0;

    always @(posedge out_clk)
        out_rise_time = $realtime;

    always @(negedge rst_n)
        packet_words = 0;

    always @(negedge out_clk) begin
        if (rst_n && clk_edges >= 2) begin
            if (!out_valid) begin
                packet_words = 0;
            end else begin
                if (packet_words == 0 && following && !bwp_chip_tb.in_prologue)
                    take_header(out_data, out_rise_time);
                packet_words++;
            end
        end
    end

    // Report the last case at the end of the run
    // Some simulators leave an error raised here out of their exit status,
    // so the totals of a case are checked as soon as its stimulus is followed.
    final begin
        if (case_open)
            finish_case();
        if (cases_checked == 0 && bwp_chip_tb.case_list.size() > 0)
            $error("port order: no case was followed");
    end

endmodule
