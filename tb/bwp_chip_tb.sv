// Chip testbench

`timescale 1ns / 1ps

module bwp_chip_tb;

    // Sizes and fixed timing
    localparam int  STIM_MAX      = 1 << 21;
    localparam int  OUTPUT_MAX    = 1 << 18;
    localparam int  ALARM_MAX     = 1 << 18;
    localparam int  META_MAX      = 16;
    localparam int  RECORD_MAX    = OUTPUT_MAX / 5;
    localparam int  ERROR_PRINTS  = 25;
    localparam real PIX_PERIOD    = 10.0;
    localparam real DRAIN_NS      = 10000.0;
    localparam real QUIET_NS      = 4000.0;
    localparam real SETTLE_NS     = 100000.0;

    // Pins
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

    bwp_chip dut (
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
    string   test_name     = "workload";
    string   case_root     = "tests/cases";
    string   case_list [$];
    int      seed          = 1;
    int      sweep_resets  = 0;
    int      late_starts   = 0;
    int      idle_cycles   = 0;
    bit      figure_run    = 1'b0;
    real     clk_period    = 8.51;
    bit      configured    = 1'b0;
    bit      exhaust_run   = 1'b0;

    // Bench state
    int      errors        = 0;
    bit      monitors_on   = 1'b0;
    bit      in_prologue   = 1'b0;
    realtime watchdog_ns   = 1.0e6;
    realtime sample_time   = 0.0;
    longint  clk_cycles    = 0;

    // Report a failed check
    task automatic fail(input string message);
        errors++;
        if (errors <= ERROR_PRINTS)
            $display("ERROR at %0.3f ns: %s", $realtime, message);
        if (errors == ERROR_PRINTS)
            $display("ERROR further errors are counted but not printed");
    endtask

    // Read the run's plusargs
    initial begin
        string case_override;
        real   period;

        case_override = "";
        period        = 8.51;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cases=%s", case_root));
        void'($value$plusargs("period_ns=%f", period));
        clk_period = period;

        case (test_name)
            "workload": begin
                case_list  = '{"workload"};
                figure_run = 1'b1;
            end
            "labels": begin
                case_list   = '{"merges", "comb", "alternate", "lineend", "stopclose", "relabel", "pressure"};
                idle_cycles = 4000;
            end
            "windows": case_list = '{"formation", "squares", "saturate", "history"};
            "config":  case_list = '{"config", "short"};
            "reset": begin
                case_list    = '{"reset"};
                sweep_resets = 24;
                late_starts  = 4;
            end
            "exhaust": begin
                case_list.delete();
                exhaust_run = 1'b1;
            end
            default: begin
                $display("ERROR unknown test %s", test_name);
                $display("BENCH FAIL");
                $finish;
            end
        endcase

        if ($value$plusargs("case=%s", case_override))
            case_list = '{case_override};
        void'($value$plusargs("idle_cycles=%d", idle_cycles));
        void'($value$plusargs("sweep_resets=%d", sweep_resets));
        void'($value$plusargs("late_starts=%d", late_starts));

        $display("bench: test %s, seed %0d, clk period %0.3f ns, pix_clk period %0.1f ns",
                 test_name, seed, clk_period, PIX_PERIOD);
        configured = 1'b1;
    end

    // Clocks

    // Each clock finishes its period low before it stops, and its first
    // edge after a restart is a rising one half a period later.
    bit clk_run     = 1'b1;
    bit clk_stopped = 1'b0;
    bit pix_run     = 1'b1;
    bit pix_stopped = 1'b0;

    initial begin
        wait (configured);
        forever begin
            if (!clk_run) begin
                clk_stopped = 1'b1;
                wait (clk_run);
                clk_stopped = 1'b0;
            end
            #(clk_period / 2.0) clk = 1'b1;
            #(clk_period / 2.0) clk = 1'b0;
        end
    end

    initial begin
        wait (configured);
        #(1.3);
        forever begin
            if (!pix_run) begin
                pix_stopped = 1'b1;
                wait (pix_run);
                pix_stopped = 1'b0;
            end
            #(PIX_PERIOD / 2.0) pix_clk = 1'b1;
            #(PIX_PERIOD / 2.0) pix_clk = 1'b0;
        end
    end

    // Core reset as seen from the pins

    // The core domain leaves reset on the second clk edge after rst_n rises.
    int  clk_edges_since_release = 0;
    bit  core_in_reset;

    realtime last_clk_rise = 0.0;
    realtime last_pix_rise = 0.0;

    always @(posedge pix_clk)
        last_pix_rise = $realtime;

    always @(posedge clk) begin
        last_clk_rise = $realtime;
        clk_cycles++;
        if (rst_n && clk_edges_since_release < 1000000)
            clk_edges_since_release++;
    end

    always @(negedge rst_n)
        clk_edges_since_release = 0;

    assign core_in_reset = !rst_n || clk_edges_since_release < 2;

    // Outputs held low in reset
    task automatic check_reset_outputs(input string where);
        if (out_clk !== 1'b0 || out_valid !== 1'b0 || out_data !== 16'h0 || alarm !== 1'b0)
            fail($sformatf("core in reset (%s) but out_clk %b out_valid %b out_data %h alarm %b",
                           where, out_clk, out_valid, out_data, alarm));
    endtask

    always @(negedge rst_n) begin
        #(0.5);
        if (monitors_on && !rst_n)
            check_reset_outputs("rst_n low");
    end

    always @(negedge pix_clk)
        if (monitors_on && core_in_reset)
            check_reset_outputs("pix_clk sample");

    // Output clock and scan outputs
    bit out_clk_started  = 1'b0;
    bit out_clk_previous = 1'b0;

    always @(negedge clk) begin
        if (monitors_on) begin
            if (core_in_reset) begin
                check_reset_outputs("clk sample");
                out_clk_started = 1'b0;
            end else if (out_clk_started) begin
                if (out_clk == out_clk_previous)
                    fail("out_clk did not toggle on a clk edge");
            end else if (out_clk) begin
                out_clk_started = 1'b1;
            end else if (clk_edges_since_release > 6) begin
                fail("out_clk has not started four clk cycles after the core left reset");
                out_clk_started = 1'b1;
            end
            if (scan_out !== 4'h0)
                fail($sformatf("scan_out %h with test_mode low", scan_out));
        end
        out_clk_previous = out_clk;
    end

    // Output port launch edge

    // Every change of out_valid or out_data must sit at the latest rising
    // edge of out_clk (within 2 ns); a change at a falling edge is caught at
    // the next falling edge, because it lies before the rising edge between.
    realtime out_rise_time   = -1.0;
    realtime first_change    = 0.0;
    realtime last_change     = 0.0;
    bit      port_changed    = 1'b0;

    always @(posedge out_clk)
        out_rise_time = $realtime;

    always @(out_valid or out_data) begin
        if (monitors_on && rst_n) begin
            if (!port_changed)
                first_change = $realtime;
            last_change  = $realtime;
            port_changed = 1'b1;
        end
    end

    always @(negedge out_clk) begin
        if (!rst_n) begin
            port_changed = 1'b0;
        end else if (port_changed) begin
            if (first_change < out_rise_time || last_change > out_rise_time + 2.0)
                fail($sformatf("out_valid/out_data changed at %0.3f ns, not just after the out_clk rise at %0.3f ns",
                               (first_change < out_rise_time) ? first_change : last_change, out_rise_time));
            port_changed = 1'b0;
        end
    end

    // Expected results of the current case
    logic [27:0] stim            [0:STIM_MAX-1];
    logic [16:0] zone_expect     [0:OUTPUT_MAX-1];
    logic [16:0] record_expect   [0:OUTPUT_MAX-1];
    logic [16:0] readback_expect [0:OUTPUT_MAX-1];
    logic [31:0] alarm_expect    [0:ALARM_MAX-1];
    logic [31:0] meta            [0:META_MAX-1];

    int  stim_words        = 0;
    int  zone_words        = 0;
    int  record_words      = 0;
    int  readback_words    = 0;
    int  alarm_pairs       = 0;
    int  zone_next         = 0;
    int  readback_next     = 0;
    int  record_group      = 0;
    int  record_group_end  = 0;
    int  record_left       = 0;
    bit  record_taken      [0:RECORD_MAX-1];
    string case_name       = "";

    // Bench-made readbacks of the prologue
    logic [15:0] prologue_expect [$];

    // Directed run: readbacks in flight, and packets taken without a case
    bit          directed        = 1'b0;
    int          directed_reads [$];
    int          no_label_reads [$];
    int          untracked_read  = -1;

    // Packet counts of the run
    int  zone_packets      = 0;
    int  record_packets    = 0;
    int  readback_packets  = 0;
    int  cut_packets       = 0;
    int  line_cycles_max   = -1;

    // Output packets

    // Words are sampled at the falling edge of out_clk, half a period after
    // they were launched, which gives what the receiver captures on the
    // next rising edge.
    logic [15:0] packet [0:127];
    int  packet_length     = 0;
    bit  quiet_required    = 1'b0;
    bit  quiet_reported    = 1'b0;

    function automatic int packet_words(input logic [3:0] kind);
        case (kind)
            4'd1:    return 65;
            4'd2:    return 5;
            4'd3:    return 3;
            default: return 0;
        endcase
    endfunction

    function automatic string packet_text(input int length);
        string text;
        text = "";
        for (int w = 0; w < length && w < 6; w++)
            text = {text, $sformatf(" %h", packet[w])};
        if (length > 6)
            text = {text, " ..."};
        return text;
    endfunction

    // Compare a zone packet in order
    task automatic take_zone(input int length);
        int first_bad;

        zone_packets++;
        if (directed)
            return;
        if (in_prologue || zone_next >= zone_words) begin
            fail($sformatf("case %s: unexpected zone packet%s", case_name, packet_text(length)));
            return;
        end
        first_bad = -1;
        for (int w = 0; w < 65; w++)
            if (first_bad < 0 && packet[w] !== zone_expect[zone_next + w][15:0])
                first_bad = w;
        if (first_bad >= 0)
            fail($sformatf("case %s: zone packet %0d (header %h) word %0d is %h, expected %h",
                           case_name, zone_next / 65, zone_expect[zone_next][15:0], first_bad,
                           packet[first_bad], zone_expect[zone_next + first_bad][15:0]));
        zone_next += 65;
    endtask

    // Find the next group of records with one header
    task automatic open_record_group();
        record_group_end = record_group;
        while (record_group_end < record_words
               && record_expect[record_group_end][15:0] == record_expect[record_group][15:0])
            record_group_end += 5;
        record_left = (record_group_end - record_group) / 5;
        for (int r = record_group / 5; r < record_group_end / 5; r++)
            record_taken[r] = 1'b0;
    endtask

    // Compare a record packet with the records of its header
    task automatic take_record(input int length);
        int found;

        record_packets++;
        if (directed)
            return;
        if (in_prologue || record_group >= record_words) begin
            fail($sformatf("case %s: unexpected record packet%s", case_name, packet_text(length)));
            return;
        end
        if (packet[0] !== record_expect[record_group][15:0]) begin
            int later;

            // Skip to a later group of this header, giving up the current one
            later = record_group_end;
            while (later < record_words && record_expect[later][15:0] !== packet[0])
                later += 5;
            if (later >= record_words) begin
                fail($sformatf("case %s: record packet%s, expected the next header %h (%0d records of it left)",
                               case_name, packet_text(length), record_expect[record_group][15:0], record_left));
                return;
            end
            fail($sformatf("case %s: record packet%s, but %0d records of header %h and %0d later packets not sent first",
                           case_name, packet_text(length), record_left, record_expect[record_group][15:0],
                           (later - record_group_end) / 5));
            record_group = later;
            open_record_group();
        end
        found = -1;
        for (int r = record_group / 5; r < record_group_end / 5 && found < 0; r++) begin
            if (!record_taken[r]) begin
                found = r;
                for (int w = 1; w < 5; w++)
                    if (packet[w] !== record_expect[5 * r + w][15:0])
                        found = -1;
            end
        end
        if (found < 0) begin
            fail($sformatf("case %s: record packet%s matches no expected record with that header",
                           case_name, packet_text(length)));
            return;
        end
        record_taken[found] = 1'b1;
        record_left--;
        if (record_left == 0) begin
            record_group = record_group_end;
            if (record_group < record_words)
                open_record_group();
        end
    endtask

    // Compare a readback packet in order
    task automatic take_readback(input int length);
        int first_bad;

        readback_packets++;
        if (packet[0] == 16'h3009 && int'(packet[1]) > line_cycles_max)
            line_cycles_max = int'(packet[1]);
        if (directed) begin
            take_directed_readback();
            return;
        end
        if (in_prologue) begin
            first_bad = -1;
            for (int w = 0; w < 3; w++)
                if (first_bad < 0 && (prologue_expect.size() <= w || packet[w] !== prologue_expect[w]))
                    first_bad = w;
            if (prologue_expect.size() < 3)
                fail($sformatf("prologue: unexpected readback packet%s", packet_text(length)));
            else if (first_bad >= 0)
                fail($sformatf("prologue: readback packet%s, expected %h %h %h",
                               packet_text(length), prologue_expect[0], prologue_expect[1], prologue_expect[2]));
            for (int w = 0; w < 3 && prologue_expect.size() > 0; w++)
                void'(prologue_expect.pop_front());
            return;
        end
        if (readback_next >= readback_words) begin
            fail($sformatf("case %s: unexpected readback packet%s", case_name, packet_text(length)));
            return;
        end
        first_bad = -1;
        for (int w = 0; w < 3; w++)
            if (first_bad < 0 && packet[w] !== readback_expect[readback_next + w][15:0])
                first_bad = w;
        if (first_bad >= 0)
            fail($sformatf("case %s: readback packet %0d is%s, expected %h %h %h",
                           case_name, readback_next / 3, packet_text(length),
                           readback_expect[readback_next][15:0], readback_expect[readback_next + 1][15:0],
                           readback_expect[readback_next + 2][15:0]));
        readback_next += 3;
    endtask

    // Match a readback of the directed run with its request
    task automatic take_directed_readback();
        int address;
        int value;

        if (directed_reads.size() == 0) begin
            fail($sformatf("exhaust: unexpected readback packet%s", packet_text(3)));
            return;
        end
        address = directed_reads.pop_front();
        value   = {packet[2][7:0], packet[1]};
        if (packet[0] !== (16'h3000 | 16'(address)) || packet[2][15:8] !== 8'h0) begin
            fail($sformatf("exhaust: readback packet%s, expected address %h", packet_text(3), address));
            return;
        end
        if (address == 'h0B)
            untracked_read = value;
        if (address == 'h0C)
            no_label_reads.push_back(value);
    endtask

    // Check a whole packet and hand it on by type
    task automatic take_packet(input int length);
        logic [3:0] kind;

        kind = packet[0][15:12];
        if (packet_words(kind) == 0) begin
            fail($sformatf("packet of unknown type:%s", packet_text(length)));
            return;
        end
        if (length != packet_words(kind)) begin
            fail($sformatf("packet of type %0d has %0d words, not %0d:%s",
                           kind, length, packet_words(kind), packet_text(length)));
            return;
        end
        case (kind)
            4'd1:    take_zone(length);
            4'd2:    take_record(length);
            default: take_readback(length);
        endcase
    endtask

    always @(negedge out_clk) begin
        if (monitors_on && !core_in_reset) begin
            if (out_valid) begin
                if (quiet_required && !quiet_reported) begin
                    fail("output word while lines are stopped, after pending packets had time to drain");
                    quiet_reported = 1'b1;
                end
                if (packet_length < 66) begin
                    packet[packet_length] = out_data;
                    packet_length++;
                end
                if (packet_length == 66) begin
                    fail("out_valid high for more than 65 words");
                    packet_length++;
                end
            end else begin
                if (out_data !== 16'h0)
                    fail($sformatf("out_data %h while out_valid is low", out_data));
                if (packet_length > 0 && packet_length <= 66)
                    take_packet(packet_length);
                packet_length = 0;
            end
        end
    end

    // Drop a packet that a reset cuts short
    always @(negedge rst_n) begin
        if (packet_length > 0) begin
            cut_packets++;
            $display("bench: packet of %0d words%s cut by reset at %0.3f ns",
                     packet_length, packet_text(packet_length), $realtime);
        end
        packet_length = 0;
    end

    // Alarm

    // A listed pair must see the alarm high within ALARM_BOUND of the
    // pix_clk edge that samples it, every rise needs a listed pair in the
    // bound before it, every pulse lasts at least the case's alarm hold in
    // clk cycles, and the alarm falls within the hold plus one clk cycle
    // after the bound of the last pair.
    realtime alarm_bound      = 0.0;
    int      alarm_hold       = 0;
    realtime alarm_due [$];
    int      alarm_due_index [$];
    realtime last_listed_time = -1.0e9;
    bit      alarm_previous   = 1'b0;
    int      alarm_high       = 0;
    int      alarm_pulses     = 0;

    always @(negedge clk) begin
        if (monitors_on && !core_in_reset) begin
            if (alarm && !alarm_previous) begin
                alarm_pulses++;
                alarm_high = 0;
                if ($realtime - last_listed_time > alarm_bound)
                    fail($sformatf("alarm rose with no listed pair in the %0.1f ns before", alarm_bound));
            end
            if (alarm) begin
                alarm_high++;
                if ($realtime - last_listed_time > alarm_bound + (alarm_hold + 1) * clk_period)
                    fail($sformatf("alarm still high %0.1f ns after the last listed pair",
                                   $realtime - last_listed_time));
                while (alarm_due.size() > 0 && alarm_due[0] < $realtime) begin
                    void'(alarm_due.pop_front());
                    void'(alarm_due_index.pop_front());
                end
            end
            if (!alarm && alarm_previous && alarm_high < alarm_hold)
                fail($sformatf("alarm pulse of %0d clk cycles", alarm_high));
            if (alarm_due.size() > 0 && $realtime > alarm_due[0] + alarm_bound) begin
                fail($sformatf("case %s: alarm not high within %0.1f ns of listed pair %0d",
                               case_name, alarm_bound, alarm_due_index[0]));
                void'(alarm_due.pop_front());
                void'(alarm_due_index.pop_front());
            end
            alarm_previous = alarm;
        end else begin
            alarm_previous = 1'b0;
            alarm_high     = 0;
        end
    end

    // Forget alarms of pairs that a reset removes
    always @(negedge rst_n) begin
        alarm_due.delete();
        alarm_due_index.delete();
        last_listed_time = -1.0e9;
    end

    // Watchdog
    initial begin
        wait (configured);
        forever begin
            #(1000.0);
            if ($realtime > watchdog_ns) begin
                $display("ERROR watchdog: %0.1f us simulated, limit %0.1f us", $realtime / 1000.0, watchdog_ns / 1000.0);
                $display("BENCH FAIL");
                $finish;
            end
        end
    end

    // Pixel port

    // A word is set up 1 ns after a rising edge of pix_clk and sampled on
    // the next one; sample_time keeps the time of that edge.
    task automatic pix_cycle(input logic lval, input logic tag, input logic [23:0] data);
        pix_lval = lval;
        pix_tag  = tag;
        pix_data = data;
        @(posedge pix_clk);
        sample_time = $realtime;
        #(1.0);
    endtask

    task automatic pix_idle(input int cycles);
        for (int c = 0; c < cycles; c++)
            pix_cycle(1'b0, 1'b0, 24'h0);
    endtask

    task automatic pix_idle_until(input realtime deadline);
        while ($realtime < deadline)
            pix_cycle(1'b0, 1'b0, 24'h0);
    endtask

    // Fraction of a sweep step
    function automatic real sweep(input int step, input real ratio);
        real value;
        value = step * ratio;
        return value - $floor(value);
    endfunction

    // Reset pulses

    // Variant 0 keeps both clocks running, variant 1 stops pix_clk and
    // variant 2 stops clk before rst_n falls, and restarts it restart_ns
    // after rst_n rises, so that the domain of the stopped clock stays in
    // reset until then.
    realtime release_time     = 0.0;
    realtime clk_restart_time = 0.0;
    realtime pix_restart_time = 0.0;
    bit      pulse_done       = 1'b1;
    int      reset_count      = 0;

    // Phases of the reset edges against both running clocks, in eighths
    bit [7:0] fall_clk_phases = 8'h0;
    bit [7:0] fall_pix_phases = 8'h0;
    bit [7:0] rise_clk_phases = 8'h0;
    bit [7:0] rise_pix_phases = 8'h0;

    function automatic int eighth(input realtime since, input real period);
        int bin;
        bin = int'($floor(8.0 * since / period));
        return (bin < 0) ? 0 : ((bin > 7) ? 7 : bin);
    endfunction

    task automatic note_edge(input bit fall, input int variant);
        if (variant != 2) begin
            if (fall)
                fall_clk_phases[eighth($realtime - last_clk_rise, clk_period)] = 1'b1;
            else
                rise_clk_phases[eighth($realtime - last_clk_rise, clk_period)] = 1'b1;
        end
        if (variant != 1) begin
            if (fall)
                fall_pix_phases[eighth($realtime - last_pix_rise, PIX_PERIOD)] = 1'b1;
            else
                rise_pix_phases[eighth($realtime - last_pix_rise, PIX_PERIOD)] = 1'b1;
        end
    endtask

    task automatic reset_pulse(input int variant, input real delay_ns, input real length_ns, input real restart_ns);
        reset_count++;
        case (variant)
            1: begin
                pix_run = 1'b0;
                wait (pix_stopped);
                #(delay_ns);
                rst_n = 1'b0;
                note_edge(1'b1, variant);
                #(length_ns);
                rst_n = 1'b1;
                note_edge(1'b0, variant);
                release_time = $realtime;
                clk_restart_time = $realtime;
                #(restart_ns);
                pix_run = 1'b1;
                pix_restart_time = $realtime;
            end
            2: begin
                clk_run = 1'b0;
                wait (clk_stopped);
                #(delay_ns);
                rst_n = 1'b0;
                note_edge(1'b1, variant);
                #(length_ns);
                rst_n = 1'b1;
                note_edge(1'b0, variant);
                release_time = $realtime;
                pix_restart_time = $realtime;
                #(restart_ns);
                clk_run = 1'b1;
                clk_restart_time = $realtime;
            end
            default: begin
                #(delay_ns);
                rst_n = 1'b0;
                note_edge(1'b1, variant);
                #(length_ns);
                rst_n = 1'b1;
                note_edge(1'b0, variant);
                release_time = $realtime;
                clk_restart_time = $realtime;
                pix_restart_time = $realtime;
            end
        endcase
        pulse_done = 1'b1;
    endtask

    // Start a pulse beside the words being driven
    task automatic start_pulse(input int variant, input real delay_ns, input real length_ns, input real restart_ns);
        pulse_done = 1'b0;
        fork
            begin
                automatic int  pulse_variant = variant;
                automatic real pulse_delay   = delay_ns;
                automatic real pulse_length  = length_ns;
                automatic real pulse_restart = restart_ns;
                reset_pulse(pulse_variant, pulse_delay, pulse_length, pulse_restart);
            end
        join_none
    endtask

    // Latest time at which the pixel side can see the core ready after a
    // pulse: 512 clearing cycles and the synchronizers, with a margin.
    function automatic realtime ready_time();
        realtime core_ready;
        realtime pixel_ready;
        core_ready  = ((clk_restart_time > release_time) ? clk_restart_time : release_time)
                      + 520.0 * clk_period + 5.0 * PIX_PERIOD;
        pixel_ready = pix_restart_time + 5.0 * PIX_PERIOD;
        return (core_ready > pixel_ready) ? core_ready : pixel_ready;
    endfunction

    // Prologue

    task automatic expect_readback(input int address, input logic [23:0] value);
        prologue_expect.push_back(16'h3000 | 16'(address));
        prologue_expect.push_back(value[15:0]);
        prologue_expect.push_back({8'h0, value[23:16]});
    endtask

    task automatic send_readback(input int address, input logic [23:0] value);
        pix_cycle(1'b0, 1'b1, 24'h400000 | 24'(address));
        expect_readback(address, value);
        pix_idle(7);
    endtask

    task automatic send_register(input int address, input logic [23:0] value);
        pix_cycle(1'b0, 1'b1, 24'h300000 | 24'(address));
        pix_cycle(1'b0, 1'b1, value);
        pix_idle(1);
    endtask

    function automatic logic [23:0] pair_pattern(input int line, input int pair);
        return {12'(pair * 37 + line * 11 + 700), 12'(pair * 53 + line * 5 + 300)};
    endfunction

    task automatic wait_prologue_readbacks(input realtime limit_ns);
        realtime deadline;
        deadline = $realtime + limit_ns;
        while ((prologue_expect.size() > 0 || packet_length > 0) && $realtime < deadline)
            pix_idle(1);
        if (prologue_expect.size() > 0) begin
            fail($sformatf("prologue: %0d readback packets missing, next header %h",
                           prologue_expect.size() / 3, prologue_expect[0]));
            prologue_expect.delete();
        end
    endtask

    // Read back every register at its reset value
    task automatic check_reset_values();
        send_readback('h00, 24'h0);
        send_readback('h01, 24'hFFFFFF);
        send_readback('h08, 24'h0);
        send_readback('h09, 24'h0);
        send_readback('h0A, 24'h0);
        send_readback('h0B, 24'h0);
        send_readback('h0C, 24'h0);
        send_readback('h0D, 24'd64);
        send_readback('h0E, 24'h0);
        send_readback('h10, 24'h0);
        send_readback('h25, 24'd80);
        send_readback('h3F, 24'd496);
        wait_prologue_readbacks(20000.0);
    endtask

    // Words from the first pix_clk edge after the pulse until the core is
    // surely ready, with no idle word between: a line (even steps) or a
    // write packet whose payload looks like readback headers (odd steps).
    // The port must drop all of them.
    task automatic drop_until_ready(input int step);
        realtime deadline;
        int      pair;

        pair = 0;
        wait (pulse_done);
        deadline = ready_time() + 600.0;
        if (step % 2 == 1)
            pix_cycle(1'b0, 1'b1, 24'h300000);
        while ($realtime < deadline) begin
            if (step % 2 == 0)
                pix_cycle(1'b1, 1'b0, pair_pattern(step, pair));
            else
                pix_cycle(1'b0, 1'b1, 24'h40000E);
            pair++;
        end
        pix_idle_until(ready_time() + 1500.0);
    endtask

    // One reset step: load state, cut a line by a pulse, drop, read back
    task automatic prologue_step(input int step);
        logic [23:0] threshold;
        logic [23:0] form_k;
        int          variant;
        int          cut_pair;
        real         delay_ns;
        real         length_ns;
        real         restart_ns;

        threshold = 24'h001000 + 24'(step);
        form_k    = 24'h000100 + 24'(step * 3);
        variant   = (step + seed) % 3;
        cut_pair  = 40 + (step * 29) % 300;
        delay_ns  = 0.25 + 44.0 * sweep(step + seed, 0.6180339);
        length_ns = (step % 2 == 0) ? 30.0 : 30.0 + 9.0 * sweep(step, 0.4142136);
        case (variant)
            1:       restart_ns = ((step / 3) % 3 == 0) ? 8000.0 : (((step / 3) % 3 == 1) ? 200.0 : 3000.0);
            2:       restart_ns = ((step / 3) % 3 == 0) ? 6000.0 : (((step / 3) % 3 == 1) ? 100.0 : 2000.0);
            default: restart_ns = 0.0;
        endcase
        if (variant != 0)
            delay_ns = 1.0;

        $display("bench: reset step %0d: %s, rst_n low %0.2f ns, %0.2f ns after pair %0d is sampled, restart after %0.0f ns",
                 step, (variant == 0) ? "both clocks running" : ((variant == 1) ? "pix_clk stopped" : "clk stopped"),
                 length_ns, delay_ns, cut_pair, restart_ns);

        // Load registers and one line
        send_register('h00, threshold);
        send_register('h01, form_k);
        send_register('h25, 24'h1F0);
        pix_idle(2);
        send_readback('h00, threshold);
        send_readback('h01, form_k);
        send_readback('h25, 24'h1F0);
        for (int pair = 0; pair < 512; pair++)
            pix_cycle(1'b1, 1'b0, pair_pattern(step, pair));
        pix_idle(40);
        send_readback('h0E, 24'd1);
        send_readback('h08, 24'd512);
        wait_prologue_readbacks(20000.0);

        // Cut the next line
        for (int pair = 0; pair < cut_pair; pair++)
            pix_cycle(1'b1, 1'b0, pair_pattern(step + 1, pair));
        start_pulse(variant, delay_ns, length_ns, restart_ns);
        for (int pair = cut_pair; !pulse_done; pair++)
            pix_cycle(1'b1, 1'b0, pair_pattern(step + 1, pair % 512));

        drop_until_ready(step);
        check_reset_values();
    endtask

    // Reset from the start state, with words from the first edge after it
    task automatic first_reset();
        pix_idle(3);
        in_prologue = 1'b1;
        start_pulse(0, 3.0 + 6.0 * sweep(seed, 0.6180339), 30.0, 0.0);
        wait (!rst_n);
        monitors_on = 1'b1;
        drop_until_ready(seed);
        check_reset_values();
        in_prologue = 1'b0;
    endtask

    // Reset with pix_clk stopped until the core is surely ready, then a
    // READBACK header on edge 1 to 4 of the started clock, which the port
    // must drop, and another on the edge after the first idle word from
    // edge 4 on, which it must answer.
    task automatic late_pix_start(input int position);
        realtime restart_ns;
        int      opening;

        restart_ns = 600.0 * clk_period;
        opening    = (position < 4) ? 4 : position + 1;
        $display("bench: late pix_clk start %0d: restart after %0.0f ns, header on edge %0d to be dropped, on edge %0d to be answered",
                 position, restart_ns, position, opening + 1);

        // Stop pix_clk through the pulse
        reset_pulse(1, 1.0, 30.0, restart_ns);

        // Send both headers from the first edge on
        for (int edge_number = 1; edge_number <= opening + 1; edge_number++) begin
            if (edge_number == position)
                pix_cycle(1'b0, 1'b1, 24'h400001);
            else if (edge_number == opening + 1)
                send_readback('h00, 24'h0);
            else
                pix_cycle(1'b0, 1'b0, 24'h0);
        end
        wait_prologue_readbacks(20000.0);
        pix_idle(200);
    endtask

    // Case files

    // Take the alarm hold from word 2 of the case's meta.hex
    task automatic take_alarm_hold(input string name, output bit found);
        found = 1'b0;
        if (meta[2] == 32'hFFFFFFFF || meta[2] == 32'h0) begin
            fail($sformatf("case %s: meta.hex has no alarm hold word (word 2)", name));
            return;
        end
        alarm_hold = int'(meta[2]);
        found = 1'b1;
    endtask

    task automatic load_case(input string name, output bit loaded);
        string folder;
        bit    found;

        loaded = 1'b0;
        folder = {case_root, "/", name};

        // Read the files
        stim[0]            = 28'h8000000;
        zone_expect[0]     = 17'h10000;
        record_expect[0]   = 17'h10000;
        readback_expect[0] = 17'h10000;
        alarm_expect[0]    = 32'hFFFFFFFF;
        meta[0]            = 32'hFFFFFFFF;
        meta[2]            = 32'hFFFFFFFF;
        $readmemh({folder, "/stim.hex"}, stim);
        $readmemh({folder, "/zone.hex"}, zone_expect);
        $readmemh({folder, "/record.hex"}, record_expect);
        $readmemh({folder, "/readback.hex"}, readback_expect);
        $readmemh({folder, "/alarm.hex"}, alarm_expect);
        $readmemh({folder, "/meta.hex"}, meta);

        // Count words up to each end marker
        stim_words = 0;
        while (stim_words < STIM_MAX && !stim[stim_words][27])
            stim_words++;
        zone_words = 0;
        while (zone_words < OUTPUT_MAX && !zone_expect[zone_words][16])
            zone_words++;
        record_words = 0;
        while (record_words < OUTPUT_MAX && !record_expect[record_words][16])
            record_words++;
        readback_words = 0;
        while (readback_words < OUTPUT_MAX && !readback_expect[readback_words][16])
            readback_words++;
        alarm_pairs = 0;
        while (alarm_pairs < ALARM_MAX && alarm_expect[alarm_pairs] != 32'hFFFFFFFF)
            alarm_pairs++;

        if (stim_words == 0 || meta[0] == 32'hFFFFFFFF) begin
            fail($sformatf("case %s: no stimulus or no meta words in %s", name, folder));
            return;
        end
        if (stim_words == STIM_MAX || zone_words == OUTPUT_MAX || record_words == OUTPUT_MAX
            || readback_words == OUTPUT_MAX || alarm_pairs == ALARM_MAX) begin
            fail($sformatf("case %s: a file has no end marker or is too long", name));
            return;
        end
        if (zone_words % 65 != 0 || record_words % 5 != 0 || readback_words % 3 != 0) begin
            fail($sformatf("case %s: expected packets are not whole (%0d zone, %0d record, %0d readback words)",
                           name, zone_words, record_words, readback_words));
            return;
        end
        if (meta[0] != 32'(stim_words))
            fail($sformatf("case %s: meta gives %0d stim words, the file has %0d", name, meta[0], stim_words));
        take_alarm_hold(name, found);
        if (!found)
            return;
        for (int a = 1; a < alarm_pairs; a++)
            if (alarm_expect[a] <= alarm_expect[a - 1]) begin
                fail($sformatf("case %s: alarm pairs out of order at entry %0d", name, a));
                return;
            end

        zone_next     = 0;
        readback_next = 0;
        record_group  = 0;
        if (record_words > 0)
            open_record_group();
        loaded = 1'b1;
        $display("bench: case %s: %0d stim words, %0d zone, %0d record and %0d readback packets, %0d alarm pairs, alarm hold %0d clk cycles",
                 name, stim_words, zone_words / 65, record_words / 5, readback_words / 3, alarm_pairs, alarm_hold);
    endtask

    // Place of the idle gap: a line start at least 600 words after the
    // last reset, in the second half of the case.
    function automatic int idle_point();
        int last_reset;
        last_reset = -1;
        for (int i = 0; i < stim_words; i++) begin
            if (stim[i][26])
                last_reset = i;
            else if (i >= stim_words / 2 && i >= last_reset + 600 && i > 0
                     && stim[i][25] && stim[i - 1][25:24] == 2'b00 && !stim[i - 1][26])
                return i;
        end
        return -1;
    endfunction

    bit      idle_figures_printed = 1'b0;
    realtime lines_start_ns       = -1.0;
    realtime lines_end_ns         = -1.0;

    task automatic idle_gap();
        realtime start;
        start = $realtime;
        $display("bench: case %s: lines stop for %0d pix_clk cycles", case_name, idle_cycles);
        pix_idle_until(start + DRAIN_NS);
        quiet_required = 1'b1;
        pix_idle_until(start + idle_cycles * PIX_PERIOD);
        if (!idle_figures_printed) begin
            $display("FIGURE idle_start_ns %0d", longint'(start + DRAIN_NS));
            $display("FIGURE idle_end_ns %0d", longint'($realtime));
            idle_figures_printed = 1'b1;
        end
        quiet_required = 1'b0;
        if (alarm)
            fail("alarm high at the end of the idle gap");
    endtask

    // Run one case
    task automatic run_case(input string name);
        bit      loaded;
        int      alarm_next;
        int      gap_at;
        int      resets_in_case;
        int      report_step;
        realtime start;
        realtime deadline;

        case_name = name;
        lines_start_ns = -1.0;
        lines_end_ns = -1.0;
        load_case(name, loaded);
        if (!loaded)
            return;
        start = $realtime;
        watchdog_ns = $realtime + (stim_words + idle_cycles) * PIX_PERIOD * 1.5 + 400000.0;
        alarm_next = 0;
        resets_in_case = 0;
        gap_at = (idle_cycles > 0) ? idle_point() : -1;
        if (idle_cycles > 0 && gap_at < 0)
            $display("bench: case %s: no place for an idle gap", name);
        report_step = (stim_words / 5 > 1000) ? stim_words / 5 : 1000;
        if (!stim[0][26])
            $display("bench: case %s does not start with a reset", name);

        for (int i = 0; i < stim_words; i++) begin
            if (i == gap_at)
                idle_gap();

            // Start a pulse on the first word of a reset
            if (stim[i][26] && (i == 0 || !stim[i - 1][26])) begin
                int  length;
                int  variant;
                real delay_ns;
                real length_ns;
                real restart_ns;

                length = 0;
                while (i + length < stim_words && stim[i + length][26])
                    length++;
                if (length < 3)
                    $display("bench: case %s: reset of %0d words at %0d is stretched to 30 ns", name, length, i);
                variant   = (resets_in_case + seed) % 3;
                delay_ns  = 0.5 + 8.0 * sweep(reset_count + seed, 0.6180339);
                length_ns = ((length < 3) ? 3 : length) * PIX_PERIOD;
                if (reset_count % 2 == 1)
                    length_ns += (8.5 - delay_ns) * sweep(reset_count, 0.4142136);
                restart_ns = 30.0 + 300.0 * sweep(reset_count, 0.7548777);
                if (variant == 2)
                    delay_ns = 0.1;
                resets_in_case++;
                $display("bench: case %s: reset at word %0d for %0d words, %s, restart after %0.0f ns",
                         name, i, length,
                         (variant == 0) ? "both clocks running" : ((variant == 1) ? "pix_clk stopped" : "clk stopped"),
                         (variant == 0) ? 0.0 : restart_ns);
                start_pulse(variant, delay_ns, length_ns, restart_ns);
            end

            pix_cycle(stim[i][25], stim[i][24], stim[i][23:0]);

            // Window of lines after the last reset
            if (i >= int'(meta[1]) && stim[i][25]) begin
                if (lines_start_ns < 0.0)
                    lines_start_ns = sample_time;
                lines_end_ns = sample_time;
            end

            // Listed pairs of the alarm
            if (alarm_next < alarm_pairs && alarm_expect[alarm_next] == 32'(i)) begin
                alarm_due.push_back(sample_time);
                alarm_due_index.push_back(i);
                last_listed_time = sample_time;
                alarm_next++;
            end

            if (i > 0 && i % report_step == 0)
                $display("bench: case %s: %0d of %0d words at %0.1f us", name, i, stim_words, $realtime / 1000.0);
        end

        // Drain and check that everything expected came
        wait (pulse_done);
        deadline = $realtime + SETTLE_NS;
        while ($realtime < deadline && (zone_next < zone_words || readback_next < readback_words
                                     || record_group < record_words || alarm_due.size() > 0
                                     || packet_length > 0))
            pix_idle(10);
        pix_idle_until($realtime + QUIET_NS);
        if (zone_next < zone_words)
            fail($sformatf("case %s: %0d of %0d zone packets missing, next header %h", name,
                           (zone_words - zone_next) / 65, zone_words / 65, zone_expect[zone_next][15:0]));
        if (readback_next < readback_words)
            fail($sformatf("case %s: %0d of %0d readback packets missing, next %h %h %h", name,
                           (readback_words - readback_next) / 3, readback_words / 3,
                           readback_expect[readback_next][15:0], readback_expect[readback_next + 1][15:0],
                           readback_expect[readback_next + 2][15:0]));
        if (record_group < record_words)
            fail($sformatf("case %s: records missing from header %h on (%0d of that header left)",
                           name, record_expect[record_group][15:0], record_left));
        if (alarm_next < alarm_pairs)
            fail($sformatf("case %s: only %0d of %0d alarm pairs reached", name, alarm_next, alarm_pairs));
        if (alarm)
            fail($sformatf("case %s: alarm still high after the drain", name));
        $display("bench: case %s done in %0.1f us, %0d errors so far", name, ($realtime - start) / 1000.0, errors);
    endtask

    // Label store exhaustion

    // Eleven features a line, nine columns apart: seven of mean 2,000 on
    // the left, thin only while THRESHOLD is 3,000, and four of mean 0 on
    // the right, thin at both thresholds. THRESHOLD alternates between 3,000
    // and 1,000 line by line, so the left features start seven components
    // that close at the next line, while the right ones stay four open
    // components. Readbacks fill every blanking, which keeps the records of
    // the closed components waiting until the store has no free label left.
    localparam int EXHAUST_PAIRS    = 50;
    localparam int EXHAUST_NEW      = 7;
    localparam int EXHAUST_FEATURES = 11;
    localparam int EXHAUST_CYCLES   = 20;

    function automatic logic [11:0] exhaust_pixel(input int column);
        int feature;
        if (column % 9 == 0)
            return 12'h100;
        feature = column / 9;
        if (feature >= EXHAUST_FEATURES)
            return 12'h100;
        return (feature < EXHAUST_NEW) ? 12'h200 : 12'h000;
    endfunction

    // Send a readback once a place in the formatter's queue is sure
    task automatic directed_read(input int address);
        while (directed_reads.size() >= 8)
            pix_idle(1);
        pix_cycle(1'b0, 1'b1, 24'h400000 | 24'(address));
        directed_reads.push_back(address);
        pix_idle(1);
    endtask

    task automatic exhaust_line(input int line, input int threshold);
        for (int pair = 0; pair < EXHAUST_PAIRS; pair++) begin
            pix_cycle(1'b1, 1'b0, {exhaust_pixel(2 * pair + 1), exhaust_pixel(2 * pair)});
            if (line >= 7 && threshold > 0) begin
                for (int column = 2 * pair; column <= 2 * pair + 1; column++)
                    if (column % 9 == 8 && column / 9 < EXHAUST_FEATURES
                        && (threshold > 2000 || column / 9 >= EXHAUST_NEW)) begin
                        alarm_due.push_back(sample_time);
                        alarm_due_index.push_back(line * EXHAUST_PAIRS + pair);
                        last_listed_time = sample_time;
                    end
            end
        end
    endtask

    task automatic exhaust_test();
        int lines;
        int threshold;
        int previous;
        int current;
        int last;
        int first;
        bit found;

        // Take the alarm hold from the workload case, as this run has no case
        meta[2] = 32'hFFFFFFFF;
        $readmemh({case_root, "/workload/meta.hex"}, meta);
        take_alarm_hold("workload", found);
        if (!found)
            return;

        case_name = "exhaust";
        directed  = 1'b1;
        lines     = 8 + 2 * EXHAUST_CYCLES;
        $display("bench: exhaust: %0d lines of %0d pairs, %0d new and %0d open components a line",
                 lines, EXHAUST_PAIRS, EXHAUST_NEW, EXHAUST_FEATURES - EXHAUST_NEW);

        // Load unit gains and weights 0, 2,000 and 40,000
        pix_cycle(1'b0, 1'b1, 24'h100000);
        for (int pair = 0; pair < EXHAUST_PAIRS; pair++) begin
            pix_cycle(1'b0, 1'b1, 24'h000000);
            pix_cycle(1'b0, 1'b1, 24'h000100);
            pix_cycle(1'b0, 1'b1, 24'h000100);
        end
        pix_idle(1);
        pix_cycle(1'b0, 1'b1, 24'h200001);
        pix_cycle(1'b0, 1'b1, 24'd40000);
        pix_cycle(1'b0, 1'b1, 24'h000000);
        pix_cycle(1'b0, 1'b1, 24'd2000);
        pix_cycle(1'b0, 1'b1, 24'h000000);
        pix_idle(1);

        // Fill the history at threshold 0, then alternate
        threshold = 0;
        for (int line = 0; line < lines; line++) begin
            exhaust_line(line, threshold);
            if (line >= 8)
                directed_read('h0C);
            threshold = (line < 7) ? 0 : ((line % 2 == 1) ? 3000 : 1000);
            send_register('h00, 24'(threshold));
            while (directed_reads.size() < 8)
                directed_read('h10);
            if (line % 16 == 15)
                $display("bench: exhaust: line %0d at %0.1f us", line, $realtime / 1000.0);
        end

        // Let every record out, then read the untracked count
        pix_idle_until($realtime + 20000.0);
        directed_read('h0B);
        while (directed_reads.size() > 0 && $realtime < watchdog_ns - 20000.0)
            pix_idle(10);
        pix_idle(200);
        if (directed_reads.size() > 0)
            fail($sformatf("exhaust: %0d readbacks not answered", directed_reads.size()));

        // Check NO_LABEL_RUNS line by line
        // Read k follows line 8 + k. A line at threshold 1,000 has only
        // runs that continue open components, and one at 3,000 only seven
        // new runs besides them.
        if (no_label_reads.size() != 2 * EXHAUST_CYCLES) begin
            fail($sformatf("exhaust: %0d NO_LABEL_RUNS readbacks, expected %0d",
                           no_label_reads.size(), 2 * EXHAUST_CYCLES));
        end else begin
            for (int k = 1; k < 2 * EXHAUST_CYCLES; k++) begin
                previous = no_label_reads[k - 1];
                current  = no_label_reads[k];
                if (k % 2 == 1 && current != previous)
                    fail($sformatf("exhaust: NO_LABEL_RUNS went from %0d to %0d over line %0d, whose every run continues an open component",
                                   previous, current, 8 + k));
                if (k % 2 == 0 && (current < previous || current > previous + EXHAUST_NEW))
                    fail($sformatf("exhaust: NO_LABEL_RUNS went from %0d to %0d over line %0d, which has %0d new runs",
                                   previous, current, 8 + k, EXHAUST_NEW));
            end
            last = no_label_reads[2 * EXHAUST_CYCLES - 1];
            if (last == 0)
                fail("exhaust: NO_LABEL_RUNS still 0, so the store never ran out of labels");
            first = -1;
            for (int k = 2 * EXHAUST_CYCLES - 1; k >= 0; k--)
                if (no_label_reads[k] > 0)
                    first = 8 + k;
            $display("bench: exhaust: NO_LABEL_RUNS %0d, first above 0 after line %0d", last, first);
        end
        if (untracked_read != 0)
            fail($sformatf("exhaust: UNTRACKED_RUNS %0d, expected 0", untracked_read));
        directed = 1'b0;
        $display("bench: case exhaust done, %0d errors so far", errors);
    endtask

    // Main sequence
    initial begin
        realtime start;

        wait (configured);
        alarm_bound = 4.0 * PIX_PERIOD + 28.0 * clk_period;
        for (int r = 0; r < RECORD_MAX; r++)
            record_taken[r] = 1'b0;
        watchdog_ns = 2.0e5 + sweep_resets * 4.0e4 + late_starts * 2.0e4;

        #(20.0);
        @(posedge pix_clk);
        #(1.0);
        first_reset();
        for (int step = 1; step <= sweep_resets; step++) begin
            in_prologue = 1'b1;
            prologue_step(step);
            in_prologue = 1'b0;
        end
        for (int position = 1; position <= late_starts; position++) begin
            in_prologue = 1'b1;
            late_pix_start(((position - 1) % 4) + 1);
            in_prologue = 1'b0;
        end
        $display("bench: prologue done at %0.1f us, %0d errors so far", $realtime / 1000.0, errors);

        start = $realtime;
        foreach (case_list[c])
            run_case(case_list[c]);
        if (exhaust_run)
            exhaust_test();

        // Figures and verdict
        if (figure_run) begin
            if (line_cycles_max < 0)
                fail("no LINE_CYCLES_MAX readback in the workload");
            else
                $display("FIGURE line_cycles %0d", line_cycles_max);
            $display("FIGURE lines_start_ns %0d", longint'(lines_start_ns));
            $display("FIGURE lines_end_ns %0d", longint'(lines_end_ns));
        end
        $display("FIGURE cycles %0d", clk_cycles);
        $display("bench: %0d zone, %0d record and %0d readback packets, %0d alarm pulses, %0d resets, %0d packets cut by reset",
                 zone_packets, record_packets, readback_packets, alarm_pulses, reset_count, cut_packets);
        $display("bench: reset edges against clk: fall in %0d, rise in %0d of 8 eighths of its period; against pix_clk: fall in %0d, rise in %0d",
                 $countones(fall_clk_phases), $countones(rise_clk_phases), $countones(fall_pix_phases), $countones(rise_pix_phases));
        $display("bench: %0.1f us simulated, %0.1f us in the cases", $realtime / 1000.0, ($realtime - start) / 1000.0);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
