// Memory read checks

`timescale 1ns / 1ps

// Accesses of one macro port, taken at its pins
// Edge numbers advance on the falling edge, so a check on the rising edge
// sees them settled. A read is logged with the output that it gave.
module macro_port #(
    parameter int ADDRESS_BITS = 9,
    parameter int DATA_BITS    = 64
) (
    input logic                    clk,
    input logic                    read_enable,
    input logic [ADDRESS_BITS-1:0] read_address,
    input logic                    write_enable,
    input logic [ADDRESS_BITS-1:0] write_address,
    input logic [DATA_BITS-1:0]    read_data
);

    localparam int WORDS = 1 << ADDRESS_BITS;

    longint                  edge_number = 1;
    longint                  read_edge [2] = '{0, 0};
    logic [ADDRESS_BITS-1:0] read_from [2];
    logic [DATA_BITS-1:0]    read_value [2];
    longint                  write_edge [WORDS][2];
    int                      reads  = 0;
    int                      writes = 0;

    bit                      read_now  = 1'b0;
    bit                      write_now = 1'b0;
    logic [ADDRESS_BITS-1:0] read_now_address;
    logic [ADDRESS_BITS-1:0] write_now_address;

    initial begin
        for (int word = 0; word < WORDS; word++)
            write_edge[word] = '{0, 0};
    end

    // Sample the pins on the rising edge
    always @(posedge clk) begin
        read_now          = (read_enable === 1'b1) && !$isunknown(read_address);
        read_now_address  = read_address;
        write_now         = (write_enable === 1'b1) && !$isunknown(write_address);
        write_now_address = write_address;
    end

    // Log the accesses of that edge
    always @(negedge clk) begin
        if (read_now) begin
            read_edge[1]  = read_edge[0];
            read_from[1]  = read_from[0];
            read_value[1] = read_value[0];
            read_edge[0]  = edge_number;
            read_from[0]  = read_now_address;
            read_value[0] = read_data;
            reads++;
        end
        if (write_now) begin
            write_edge[write_now_address][1] = write_edge[write_now_address][0];
            write_edge[write_now_address][0] = edge_number;
            writes++;
        end
        read_now  = 1'b0;
        write_now = 1'b0;
        edge_number++;
    end

    // Find the last read at or before an edge, -1 if none
    function automatic int last_read(input longint last_edge);
        for (int k = 0; k < 2; k++)
            if (read_edge[k] != 0 && read_edge[k] <= last_edge)
                return k;
        return -1;
    endfunction

    // Find the newest write to a word within a span of edges, 0 if none
    // One edge can be left out, for the write of the beat itself.
    function automatic longint newest_write(input int word, input longint first_edge,
                                            input longint last_edge, input longint own_edge);
        for (int k = 0; k < 2; k++) begin
            longint at;
            at = write_edge[word][k];
            if (at != 0 && at >= first_edge && at <= last_edge && at != own_edge)
                return at;
        end
        return 0;
    endfunction

endmodule

module memory_reads_tb;

    // Sizes and limits
    localparam int  STIM_MAX     = 1 << 21;
    localparam int  ERROR_PRINTS = 25;
    localparam int  DRAIN_WORDS  = 3000;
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
    string case_names = "history";
    string case_name  = "";
    real   clk_period = 8.51;
    bit    configured = 1'b0;
    int    errors     = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= ERROR_PRINTS)
            $display("ERROR at %0.3f ns in case %s: %s", $realtime, case_name, message);
    endtask

    initial begin
        real period;
        period = 8.51;
        void'($value$plusargs("cases=%s", case_root));
        void'($value$plusargs("names=%s", case_names));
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

    // Pins of the history macros
    logic       hist_clk [4];
    logic       hist_read [4];
    logic       hist_write [4];
    logic [8:0] hist_address [4];
    logic [63:0] hist_dout [4];

`define HIST_PINS(m) \
    assign hist_clk[m]     = dut.u_col.u_hist_ram``m``.u_mem.A_CLK; \
    assign hist_read[m]    = dut.u_col.u_hist_ram``m``.u_mem.A_MEN && dut.u_col.u_hist_ram``m``.u_mem.A_REN; \
    assign hist_write[m]   = dut.u_col.u_hist_ram``m``.u_mem.A_MEN && dut.u_col.u_hist_ram``m``.u_mem.A_WEN; \
    assign hist_address[m] = dut.u_col.u_hist_ram``m``.u_mem.A_ADDR; \
    assign hist_dout[m]    = dut.u_col.u_hist_ram``m``.u_mem.A_DOUT;

    `HIST_PINS(0)
    `HIST_PINS(1)
    `HIST_PINS(2)
    `HIST_PINS(3)

    // Pins of the column-record macros, read on port A and written on port B
    logic        colrec_clk [4];
    logic        colrec_read [4];
    logic [8:0]  colrec_read_address [4];
    logic        colrec_write [4];
    logic [8:0]  colrec_write_address [4];
    logic [31:0] colrec_dout [4];

`define COLREC_PINS(m) \
    assign colrec_clk[m]           = dut.u_col.u_colrec_ram``m``.u_mem.A_CLK; \
    assign colrec_read[m]          = dut.u_col.u_colrec_ram``m``.u_mem.A_MEN && dut.u_col.u_colrec_ram``m``.u_mem.A_REN; \
    assign colrec_read_address[m]  = dut.u_col.u_colrec_ram``m``.u_mem.A_ADDR; \
    assign colrec_write[m]         = dut.u_col.u_colrec_ram``m``.u_mem.B_MEN && dut.u_col.u_colrec_ram``m``.u_mem.B_WEN; \
    assign colrec_write_address[m] = dut.u_col.u_colrec_ram``m``.u_mem.B_ADDR; \
    assign colrec_dout[m]          = dut.u_col.u_colrec_ram``m``.u_mem.A_DOUT;

    `COLREC_PINS(0)
    `COLREC_PINS(1)
    `COLREC_PINS(2)
    `COLREC_PINS(3)

    // Pins of the labeler's record store
    logic        ccl_clk;
    logic        ccl_read;
    logic        ccl_write;
    logic [5:0]  ccl_address;
    logic [63:0] ccl_dout;

    assign ccl_clk     = dut.u_ccl.u_ccl_ram.u_mem.A_CLK;
    assign ccl_read    = dut.u_ccl.u_ccl_ram.u_mem.A_MEN && dut.u_ccl.u_ccl_ram.u_mem.A_REN;
    assign ccl_write   = dut.u_ccl.u_ccl_ram.u_mem.A_MEN && dut.u_ccl.u_ccl_ram.u_mem.A_WEN;
    assign ccl_address = dut.u_ccl.u_ccl_ram.u_mem.A_ADDR;
    assign ccl_dout    = dut.u_ccl.u_ccl_ram.u_mem.A_DOUT;

    // Checked uses
    int hist_uses [4]      = '{0, 0, 0, 0};
    int hist_restores      = 0;
    int colrec_uses [4]    = '{0, 0, 0, 0};
    int colrec_stored      = 0;
    int colrec_from_output = 0;
    int colrec_from_first  = 0;
    int colrec_from_second = 0;
    int ccl_records        = 0;
    int ccl_holds          = 0;
    int ccl_joins          = 0;

    // History reads
    // A beat in stage 2 in cycle c uses the word of its line slot read at
    // edge c - 1 or earlier, which the check sees at edge c + 1. The even
    // pair reads the word and the odd pair writes it back from stage 0, so
    // that write is left out for both: at edge c - 1 for the odd pair, and
    // at edge c for the even pair when the odd one follows it in stage 1.
    for (genvar m = 0; m < 4; m++) begin : hist
        macro_port #(.ADDRESS_BITS(9), .DATA_BITS(64)) port (
            .clk           (hist_clk[m]),
            .read_enable   (hist_read[m]),
            .read_address  (hist_address[m]),
            .write_enable  (hist_write[m]),
            .write_address (hist_address[m]),
            .read_data     (hist_dout[m])
        );

        always @(posedge hist_clk[m]) begin
            if (dut.u_col.stage2_valid === 1'b1 && dut.u_col.stage2_cfg === 1'b0
                    && dut.u_col.stage2_slot[2:1] == 2'(m)) begin
                longint      use_edge;
                longint      own_edge;
                int          word;
                bit          odd;
                int          k;
                logic [63:0] value;
                use_edge = port.edge_number - 1;
                word     = int'({dut.u_col.stage2_slot[0], dut.u_col.stage2_pair[8:1]});
                odd      = dut.u_col.stage2_pair[0];
                if (odd)
                    own_edge = use_edge - 1;
                else if (dut.u_col.stage1_valid === 1'b1 && dut.u_col.stage1_cfg === 1'b0
                             && dut.u_col.stage1_pair === (dut.u_col.stage2_pair | 9'd1)
                             && dut.u_col.stage1_slot === dut.u_col.stage2_slot)
                    own_edge = use_edge;
                else
                    own_edge = 0;
                k        = port.last_read(use_edge - 1);
                if (k < 0) begin
                    fail($sformatf("history %0d: pair %0d used a word with no read before it", m, dut.u_col.stage2_pair));
                end else begin
                    longint written;
                    value = port.read_value[k];
                    if ($isunknown(value))
                        fail($sformatf("history %0d: pair %0d uses a read of unknown data", m, dut.u_col.stage2_pair));
                    if (port.read_from[k] !== 9'(word))
                        fail($sformatf("history %0d: pair %0d uses word %0d, last read was of word %0d",
                                       m, dut.u_col.stage2_pair, word, port.read_from[k]));
                    written = port.newest_write(word, port.read_edge[k] + 1, use_edge, own_edge);
                    if (written != 0)
                        fail($sformatf("history %0d: word %0d written %0d cycles after its read, before pair %0d used it",
                                       m, word, written - port.read_edge[k], dut.u_col.stage2_pair));
                    if (dut.u_col.hist_captured[m] !== value)
                        fail($sformatf("history %0d: capture holds %h, last read gave %h (pair %0d)",
                                       m, dut.u_col.hist_captured[m], value, dut.u_col.stage2_pair));
                    if (dut.u_col.leaving !== value[32 * odd +: 32])
                        fail($sformatf("history %0d: leaving pixels %h, last read gave %h (pair %0d)",
                                       m, dut.u_col.leaving, value[32 * odd +: 32], dut.u_col.stage2_pair));
                    if (dut.u_col.restore_request === 1'b1) begin
                        if (dut.u_col.untouched_pixels !== value[63:32])
                            fail($sformatf("history %0d: restore takes %h, last read gave %h (pair %0d)",
                                           m, dut.u_col.untouched_pixels, value[63:32], dut.u_col.stage2_pair));
                        hist_restores++;
                    end
                end
                hist_uses[m]++;
            end
        end
    end

    // Column-record reads
    // Port A reads a pair's record at edge c - 1 for its use in cycle c.
    // A write of that record at edges c - 1 to c + 1 makes the read stale,
    // and the record must then come from the newest write-back: the output
    // register (written at c + 1), the first written record (c) or the
    // second (c - 1). A write at the read's own edge is not seen by it.
    for (genvar m = 0; m < 4; m++) begin : colrec
        macro_port #(.ADDRESS_BITS(9), .DATA_BITS(32)) port (
            .clk           (colrec_clk[m]),
            .read_enable   (colrec_read[m]),
            .read_address  (colrec_read_address[m]),
            .write_enable  (colrec_write[m]),
            .write_address (colrec_write_address[m]),
            .read_data     (colrec_dout[m])
        );

        always @(posedge colrec_clk[m]) begin
            if (dut.u_col.stage2_valid === 1'b1 && dut.u_col.stage2_cfg === 1'b0) begin
                longint       use_edge;
                int           word;
                int           k;
                longint       written;
                bit           from_output;
                bit           from_first;
                bit           from_second;
                logic [107:0] record;
                use_edge    = port.edge_number - 1;
                word        = int'(dut.u_col.stage2_pair);
                from_output = (dut.u_col.stage2_from_output === 1'b1);
                from_first  = !from_output && (dut.u_col.stage2_from_written1 === 1'b1);
                from_second = !from_output && !from_first && (dut.u_col.stage2_from_written2 === 1'b1);
                record      = dut.u_col.old_record;
                k           = port.last_read(use_edge - 1);
                if (k < 0) begin
                    fail($sformatf("column record %0d: pair %0d used a record with no read before it", m, word));
                end else begin
                    if (port.read_from[k] !== 9'(word))
                        fail($sformatf("column record %0d: pair %0d uses its record, last read was of pair %0d",
                                       m, word, port.read_from[k]));
                    if (colrec_write[m] === 1'b1 && colrec_write_address[m] == 9'(word))
                        written = use_edge + 1;
                    else
                        written = port.newest_write(word, port.read_edge[k], use_edge, 0);

                    // Check the source against the newest write-back
                    if (written == use_edge + 1) begin
                        if (!from_output)
                            fail($sformatf("column record %0d: pair %0d is in the output register, which is not selected", m, word));
                    end else if (written == use_edge) begin
                        if (!from_first)
                            fail($sformatf("column record %0d: pair %0d was written at the last edge, first record not selected", m, word));
                    end else if (written == use_edge - 1) begin
                        if (!from_second)
                            fail($sformatf("column record %0d: pair %0d was written with its read, second record not selected", m, word));
                    end else if (written != 0) begin
                        fail($sformatf("column record %0d: pair %0d written %0d cycles after its read, with no write-back to forward",
                                       m, word, written - port.read_edge[k]));
                    end else if (from_output || from_first || from_second) begin
                        fail($sformatf("column record %0d: pair %0d takes a write-back, but no write followed its read", m, word));
                    end else begin
                        logic [31:0] value;
                        logic [31:0] used;
                        value = port.read_value[k];
                        if ($isunknown(value))
                            fail($sformatf("column record %0d: pair %0d uses a read of unknown data", m, word));
                        case (m)
                            0:       used = record[31:0];
                            1:       used = {10'd0, record[53:32]};
                            2:       used = record[85:54];
                            default: used = {10'd0, record[107:86]};
                        endcase
                        if (dut.u_col.colrec_captured[m] !== value)
                            fail($sformatf("column record %0d: capture holds %h, last read gave %h (pair %0d)",
                                           m, dut.u_col.colrec_captured[m], value, word));
                        if (used !== value)
                            fail($sformatf("column record %0d: old record takes %h, last read gave %h (pair %0d)",
                                           m, used, value, word));
                    end
                end
                colrec_uses[m]++;
                if (m == 0) begin
                    if (from_output)
                        colrec_from_output++;
                    else if (from_first)
                        colrec_from_first++;
                    else if (from_second)
                        colrec_from_second++;
                    else
                        colrec_stored++;
                end
            end
        end
    end

    // Labeler record reads
    // Each use of read_q in cycle c takes the read at edge c - 1: a record
    // sent to the formatter, the merged record taken into hold, and the
    // record joined on a write. The labeler forwards nothing, so no write
    // may come between.
    macro_port #(.ADDRESS_BITS(6), .DATA_BITS(64)) ccl_port (
        .clk           (ccl_clk),
        .read_enable   (ccl_read),
        .read_address  (ccl_address),
        .write_enable  (ccl_write),
        .write_address (ccl_address),
        .read_data     (ccl_dout)
    );

    task automatic check_ccl_use(input string what, input logic [5:0] label, input logic [63:0] used);
        longint use_edge;
        int     k;
        use_edge = ccl_port.edge_number - 1;
        k        = ccl_port.last_read(use_edge - 1);
        if (k < 0) begin
            fail($sformatf("labeler %s of label %0d with no read before it", what, label));
        end else begin
            longint written;
            if ($isunknown(ccl_port.read_value[k]))
                fail($sformatf("labeler %s of label %0d uses a read of unknown data", what, label));
            if (ccl_port.read_from[k] !== label)
                fail($sformatf("labeler %s of label %0d, last read was of label %0d", what, label, ccl_port.read_from[k]));
            written = ccl_port.newest_write(int'(label), ccl_port.read_edge[k] + 1, use_edge, 0);
            if (written != 0)
                fail($sformatf("labeler %s of label %0d written %0d cycles after its read",
                               what, label, written - ccl_port.read_edge[k]));
            if (dut.u_ccl.read_q !== ccl_port.read_value[k])
                fail($sformatf("labeler %s of label %0d: capture holds %h, last read gave %h",
                               what, label, dut.u_ccl.read_q, ccl_port.read_value[k]));
            if (used !== ccl_port.read_value[k])
                fail($sformatf("labeler %s of label %0d takes %h, last read gave %h",
                               what, label, used, ccl_port.read_value[k]));
        end
    endtask

    always @(posedge ccl_clk) begin
        if (dut.u_ccl.rec_valid === 1'b1) begin
            check_ccl_use("record sent", dut.u_ccl.take_label, dut.u_ccl.rec_data);
            ccl_records++;
        end
        if (dut.u_ccl.engine_state === dut.u_ccl.ENGINE_HOLD) begin
            check_ccl_use("merged record held", dut.u_ccl.op_merged, dut.u_ccl.g_flush.u_combine.record_b);
            ccl_holds++;
        end
        if (dut.u_ccl.engine_state === dut.u_ccl.ENGINE_WRITE && dut.u_ccl.op_join === 1'b1) begin
            check_ccl_use("record joined", dut.u_ccl.op_label, dut.u_ccl.g_flush.u_combine.record_b);
            ccl_joins++;
        end
    end

    // Case files
    logic [27:0] stim [0:STIM_MAX-1];
    int          stim_words;

    // Pixel port
    task automatic pix_cycle(input logic lval, input logic tag, input logic [23:0] data);
        pix_lval = lval;
        pix_tag  = tag;
        pix_data = data;
        @(posedge pix_clk);
        #(1.0);
    endtask

    function automatic int total(input int counts [4]);
        return counts[0] + counts[1] + counts[2] + counts[3];
    endfunction

    function automatic string uses_line();
        return $sformatf("history %0d (restores %0d), column records %0d (stored %0d, forwarded %0d), labeler %0d (records %0d, holds %0d, joins %0d)",
                         total(hist_uses), hist_restores, colrec_uses[0], colrec_stored,
                         colrec_from_output + colrec_from_first + colrec_from_second,
                         ccl_records + ccl_holds + ccl_joins, ccl_records, ccl_holds, ccl_joins);
    endfunction

    // Drive one case, then let the records drain
    task automatic run_case(input string name);
        string folder;
        case_name = name;
        folder = {case_root, "/", name};
        stim[0] = 28'h8000000;
        $readmemh({folder, "/stim.hex"}, stim);
        stim_words = 0;
        while (stim_words < STIM_MAX && !stim[stim_words][27])
            stim_words++;
        $display("reads: case %s: %0d stim words", name, stim_words);
        if (stim_words == 0)
            fail($sformatf("%s/stim.hex holds no stimulus", folder));

        // Reset before the case when it does not start with one
        @(posedge pix_clk);
        #(1.0);
        if (!stim[0][26]) begin
            rst_n = 1'b0;
            #(30.0);
            rst_n = 1'b1;
        end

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
            end
            pix_cycle(stim[i][25], stim[i][24], stim[i][23:0]);
        end
        for (int c = 0; c < DRAIN_WORDS; c++)
            pix_cycle(1'b0, 1'b0, 24'h0);
        $display("reads: case %s done, uses so far: %s", name, uses_line());
    endtask

    // Main sequence
    initial begin
        string name;
        int    cases;
        bit    never;

        wait (configured);
        name  = "";
        cases = 0;
        for (int i = 0; i <= case_names.len(); i++) begin
            if (i == case_names.len() || case_names[i] == ",") begin
                if (name.len() > 0) begin
                    run_case(name);
                    cases++;
                end
                name = "";
            end else begin
                name = {name, string'(case_names[i])};
            end
        end

        // Report each group and fail on a check that never ran
        $display("reads: %0d cases, %0d errors", cases, errors);
        $display("reads: group history: %0d uses (macros %0d %0d %0d %0d), %0d restores",
                 total(hist_uses), hist_uses[0], hist_uses[1], hist_uses[2], hist_uses[3], hist_restores);
        $display("reads: group column records: %0d uses (macros %0d %0d %0d %0d), %0d stored, forwarded %0d from output, %0d from first, %0d from second",
                 colrec_uses[0], colrec_uses[0], colrec_uses[1], colrec_uses[2], colrec_uses[3],
                 colrec_stored, colrec_from_output, colrec_from_first, colrec_from_second);
        $display("reads: group labeler: %0d uses, %0d records sent, %0d holds, %0d joins",
                 ccl_records + ccl_holds + ccl_joins, ccl_records, ccl_holds, ccl_joins);
        never = 1'b0;
        foreach (hist_uses[m])
            if (hist_uses[m] == 0) begin
                $display("ERROR history macro %0d: no use checked", m);
                never = 1'b1;
            end
        foreach (colrec_uses[m])
            if (colrec_uses[m] == 0) begin
                $display("ERROR column-record macro %0d: no use checked", m);
                never = 1'b1;
            end
        if (hist_restores == 0 || colrec_stored == 0 || colrec_from_first == 0 || colrec_from_second == 0
                || ccl_records == 0 || ccl_holds == 0 || ccl_joins == 0) begin
            $display("ERROR a kind of use was never checked: %s", uses_line());
            never = 1'b1;
        end

        // Note the forward that no case reaches
        // It needs the same pair in stages 1 and 2, so two lines of one pair
        // with no idle cycle between them at the FIFO's read side.
        if (colrec_from_output == 0)
            $display("reads: unchecked: no record was forwarded from the output register");
        if (cases == 0) begin
            $display("ERROR no case named in +names");
            never = 1'b1;
        end
        if (errors == 0 && !never)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors%s)", errors, never ? ", checks that never ran" : "");
        $finish;
    end

endmodule
