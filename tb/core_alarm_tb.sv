// Core alarm latency test

`timescale 1ns / 1ps

module core_alarm_tb;

    // Sizes and limits
    localparam int  STIM_MAX     = 1 << 21;
    localparam int  ALARM_MAX    = 1 << 18;
    localparam int  META_MAX     = 16;
    localparam int  LATENCY_MAX  = 24;
    localparam int  STOP_WORDS   = 100;
    localparam int  ERROR_PRINTS = 25;
    localparam real PIX_PERIOD   = 10.0;

    // Core pins
    logic        clk       = 1'b0;
    logic        rst_n     = 1'b1;
    logic        pix_clk   = 1'b0;
    logic        pix_lval  = 1'b0;
    logic        pix_tag   = 1'b0;
    logic [23:0] pix_data  = 24'h0;
    logic        test_mode = 1'b0;
    logic        scan_en   = 1'b0;
    logic [3:0]  scan_in   = 4'h0;
    wire         out_clk;
    wire         out_valid;
    wire  [15:0] out_data;
    wire         alarm;
    wire  [3:0]  scan_out;

    bwp_core dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .pix_clk   (pix_clk),
        .pix_lval  (pix_lval),
        .pix_tag   (pix_tag),
        .pix_data  (pix_data),
        .out_clk   (out_clk),
        .out_valid (out_valid),
        .out_data  (out_data),
        .alarm     (alarm),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // Run settings
    string case_root  = "tests/cases";
    string case_name  = "lineend";
    real   clk_period = 8.51;
    bit    configured = 1'b0;
    int    errors     = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= ERROR_PRINTS)
            $display("ERROR at %0.3f ns: %s", $realtime, message);
    endtask

    initial begin
        real period;
        period = 8.51;
        void'($value$plusargs("cases=%s", case_root));
        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("period_ns=%f", period));
        clk_period = period;
        configured = 1'b1;
    end

    // Clocks
    initial begin
        wait (configured);
        forever begin
            #(clk_period / 2.0) clk = 1'b1;
            #(clk_period / 2.0) clk = 1'b0;
        end
    end

    initial begin
        wait (configured);
        #(1.3);
        forever begin
            #(PIX_PERIOD / 2.0) pix_clk = 1'b1;
            #(PIX_PERIOD / 2.0) pix_clk = 1'b0;
        end
    end

    // Watchdog
    realtime watchdog_ns = 1.0e6;

    initial begin
        wait (configured);
        forever begin
            #(1000.0);
            if ($realtime > watchdog_ns) begin
                $display("ERROR watchdog: %0.1f us simulated", $realtime / 1000.0);
                $display("BENCH FAIL");
                $finish;
            end
        end
    end

    // Case files
    logic [27:0] stim         [0:STIM_MAX-1];
    logic [31:0] alarm_expect [0:ALARM_MAX-1];
    logic [31:0] meta         [0:META_MAX-1];
    int          stim_words   = 0;
    int          alarm_pairs  = 0;

    // Pairs on their way to the FIFO's read side, oldest first
    int          flight_index [$];
    logic [23:0] flight_data  [$];

    // Read edges of listed pairs that the alarm has not yet covered
    longint      edge_count   = 0;
    longint      due_edge     [$];
    longint      history      [$];
    int          due_index    [$];
    longint      last_listed  = -1000;
    int          alarm_next   = 0;
    int          listed_read  = 0;
    int          latency      = -1;
    int          latency_max  = 0;
    int          alarm_high   = 0;
    bit          alarm_previous = 1'b0;
    int          pulses       = 0;
    int          alarm_hold   = 0;
    bit          checking     = 1'b0;

    always @(posedge clk)
        edge_count++;

    always @(negedge rst_n) begin
        flight_index.delete();
        flight_data.delete();
        due_edge.delete();
        due_index.delete();
        history.delete();
        alarm_previous = 1'b0;
        alarm_high = 0;
    end

    // FIFO reads of pairs, matched in order with the accepted stim pairs
    always @(negedge clk) begin
        if (checking && rst_n && dut.u_fifo.rd_valid && dut.u_fifo.rd_data[25] == 1'b0) begin
            if (flight_index.size() == 0) begin
                fail($sformatf("FIFO read of pair %h with no accepted stim pair in flight", dut.u_fifo.rd_data[23:0]));
            end else begin
                int          index;
                logic [23:0] data;
                index = flight_index.pop_front();
                data  = flight_data.pop_front();
                if (data !== dut.u_fifo.rd_data[23:0])
                    fail($sformatf("FIFO read of pair %h, expected stim word %0d with %h",
                                   dut.u_fifo.rd_data[23:0], index, data));
                while (alarm_next < alarm_pairs && alarm_expect[alarm_next] < 32'(index))
                    alarm_next++;
                if (alarm_next < alarm_pairs && alarm_expect[alarm_next] == 32'(index)) begin
                    due_edge.push_back(edge_count);
                    due_index.push_back(index);
                    history.push_back(edge_count);
                    last_listed = edge_count;
                    listed_read++;
                    alarm_next++;
                end
            end
        end
    end

    // Alarm against the read edges

    // The first rise gives the fixed latency L (at most 24 cycles). From
    // then on the alarm must be high exactly in the cycles that lie L to
    // L + hold - 1 cycles after the read of some listed pair, with the hold
    // taken from the case.
    always @(negedge clk) begin
        if (checking && rst_n) begin
            bit expected;

            if (alarm && !alarm_previous) begin
                pulses++;
                alarm_high = 0;
                if (due_edge.size() == 0) begin
                    fail("alarm rose with no listed pair read before it");
                end else begin
                    int rise;
                    rise = int'(edge_count - due_edge[0]);
                    $display("bench: alarm rose %0d cycles after the FIFO read of stim word %0d", rise, due_index[0]);
                    if (rise > LATENCY_MAX)
                        fail($sformatf("alarm latency %0d cycles for stim word %0d", rise, due_index[0]));
                    if (latency < 0)
                        latency = rise;
                    if (rise > latency_max)
                        latency_max = rise;
                end
            end
            if (alarm) begin
                alarm_high++;
                while (due_edge.size() > 0 && due_edge[0] < edge_count) begin
                    void'(due_edge.pop_front());
                    void'(due_index.pop_front());
                end
            end
            if (!alarm && alarm_previous && alarm_high < alarm_hold)
                fail($sformatf("alarm pulse of %0d cycles", alarm_high));
            if (due_edge.size() > 0 && edge_count > due_edge[0] + LATENCY_MAX) begin
                fail($sformatf("alarm not high %0d cycles after the FIFO read of stim word %0d", LATENCY_MAX, due_index[0]));
                void'(due_edge.pop_front());
                void'(due_index.pop_front());
            end

            // Compare with the stretched pulses of every listed read
            if (latency >= 0) begin
                expected = 1'b0;
                foreach (history[h])
                    if (history[h] + latency <= edge_count && edge_count < history[h] + latency + alarm_hold)
                        expected = 1'b1;
                if (alarm != expected)
                    fail($sformatf("alarm %b, expected %b with L = %0d (last listed read %0d cycles before)",
                                   alarm, expected, latency, edge_count - last_listed));
            end
            while (history.size() > 0 && history[0] + LATENCY_MAX + alarm_hold + 2 < edge_count)
                void'(history.pop_front());
            alarm_previous = alarm;
        end
    end

    // Pixel port
    task automatic pix_cycle(input logic lval, input logic tag, input logic [23:0] data);
        pix_lval = lval;
        pix_tag  = tag;
        pix_data = data;
        @(posedge pix_clk);
        #(1.0);
    endtask

    // Pair at the last column followed by a stop
    function automatic int line_end_stop();
        int pair;
        int next;
        int found;
        found = -1;
        pair = 0;
        next = 0;
        for (int i = 0; i < stim_words; i++) begin
            pair = stim[i][25] ? pair + 1 : 0;
            while (next < alarm_pairs && alarm_expect[next] < 32'(i))
                next++;
            if (pair == 512 && next < alarm_pairs && alarm_expect[next] == 32'(i)) begin
                int quiet;
                quiet = 0;
                while (i + 1 + quiet < stim_words && quiet < STOP_WORDS && stim[i + 1 + quiet][25:24] == 2'b00)
                    quiet++;
                if (quiet == STOP_WORDS || i + 1 + quiet == stim_words)
                    found = i;
            end
        end
        return found;
    endfunction

    // Main sequence
    initial begin
        string folder;
        int    ready_at;
        int    release_at;
        int    last_release;
        int    pair;
        bit    accepting;
        int    stop_at;

        wait (configured);
        folder = {case_root, "/", case_name};
        stim[0] = 28'h8000000;
        alarm_expect[0] = 32'hFFFFFFFF;
        meta[0] = 32'h0;
        meta[1] = 32'h0;
        meta[2] = 32'hFFFFFFFF;
        $readmemh({folder, "/stim.hex"}, stim);
        $readmemh({folder, "/alarm.hex"}, alarm_expect);
        $readmemh({folder, "/meta.hex"}, meta);
        while (stim_words < STIM_MAX && !stim[stim_words][27])
            stim_words++;
        while (alarm_pairs < ALARM_MAX && alarm_expect[alarm_pairs] != 32'hFFFFFFFF)
            alarm_pairs++;
        stop_at = line_end_stop();

        // Take the alarm hold from the case
        if (meta[2] == 32'hFFFFFFFF || meta[2] == 32'h0) begin
            $display("ERROR case %s: %s/meta.hex has no alarm hold word (word 2)", case_name, folder);
            $display("BENCH FAIL (no alarm hold in the case)");
            $finish;
        end
        alarm_hold = int'(meta[2]);
        $display("bench: case %s: %0d stim words, %0d alarm pairs, ready from word %0d, alarm hold %0d cycles, clk period %0.3f ns",
                 case_name, stim_words, alarm_pairs, meta[1], alarm_hold, clk_period);
        if (stop_at < 0)
            fail("the case has no thin window at column 1,023 followed by a stop");
        else
            $display("bench: thin window at column 1,023 by stim word %0d, then lines stop", stop_at);
        watchdog_ns = stim_words * PIX_PERIOD * 1.2 + 100000.0;

        // Reset before the case when it does not start with one
        @(posedge pix_clk);
        #(1.0);
        if (!stim[0][26]) begin
            rst_n = 1'b0;
            #(30.0);
            rst_n = 1'b1;
        end
        checking = 1'b1;

        // Drive the case and queue the pairs that the front end accepts.
        // The model gives the ready word after the last reset; earlier
        // resets take the release plus 450 words, as the model does.
        last_release = 0;
        for (int i = 1; i < stim_words; i++)
            if (stim[i - 1][26] && !stim[i][26])
                last_release = i;
        release_at = 0;
        ready_at   = int'(meta[1]);
        accepting  = 1'b0;
        pair       = 0;
        for (int i = 0; i < stim_words; i++) begin
            if (stim[i][26] && (i == 0 || !stim[i - 1][26])) begin
                int length;
                length = 0;
                while (i + length < stim_words && stim[i + length][26])
                    length++;
                fork
                    begin
                        automatic real hold = ((length < 3) ? 3 : length) * PIX_PERIOD;
                        #(2.0);
                        rst_n = 1'b0;
                        #(hold);
                        rst_n = 1'b1;
                    end
                join_none
                release_at = i + length;
                ready_at   = (release_at == last_release) ? int'(meta[1]) : release_at + 450;
                accepting  = 1'b0;
            end

            pix_cycle(stim[i][25], stim[i][24], stim[i][23:0]);

            // Follow the front end: ready, then a word with lval and tag low
            if (i >= ready_at && !stim[i][26]) begin
                if (accepting && stim[i][25]) begin
                    if (pair < 512) begin
                        flight_index.push_back(i);
                        flight_data.push_back(stim[i][23:0]);
                    end
                end
                if (stim[i][25:24] == 2'b00)
                    accepting = 1'b1;
            end
            pair = stim[i][25] ? pair + 1 : 0;
        end

        // Lines stop: every alarm must come and go
        for (int c = 0; c < 3000; c++)
            pix_cycle(1'b0, 1'b0, 24'h0);
        if (listed_read < alarm_pairs)
            fail($sformatf("only %0d of %0d listed pairs were read from the FIFO", listed_read, alarm_pairs));
        if (due_edge.size() > 0)
            fail($sformatf("%0d listed pairs never saw the alarm", due_edge.size()));
        if (alarm)
            fail("alarm still high after lines stopped");
        if (flight_index.size() > 0)
            fail($sformatf("%0d accepted pairs never left the FIFO, first stim word %0d", flight_index.size(), flight_index[0]));

        $display("bench: %0d alarm pulses, %0d listed pairs read, latency %0d cycles", pulses, listed_read, latency);
        $display("FIGURE alarm_latency %0d", latency_max);
        if (errors == 0 && latency >= 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors%s)", errors, (latency < 0) ? ", no alarm seen" : "");
        $finish;
    end

endmodule
