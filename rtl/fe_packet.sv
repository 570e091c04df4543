// Pixel word classifier

module fe_packet (
    input  logic        pix_clk,
    input  logic        pix_rst_n,
    input  logic        cap_lval,
    input  logic        cap_tag,
    input  logic [23:0] cap_data,
    input  logic        core_ready,
    output logic        wr_valid,
    output logic [25:0] wr_data,
    output logic        busy
);

    localparam logic [1:0] KIND_PAIR    = 2'd0;
    localparam logic [1:0] KIND_LAST    = 2'd1;
    localparam logic [1:0] KIND_HEADER  = 2'd2;
    localparam logic [1:0] KIND_PAYLOAD = 2'd3;

    logic        ready;
    logic        port_open;
    logic        packet_before;
    logic [8:0]  pair_count;
    logic        line_full;
    logic        hold_valid;
    logic [1:0]  hold_kind;
    logic [23:0] hold_data;
    logic        is_pair;
    logic        is_packet;
    logic        is_idle;
    logic        accept;
    logic        line_ends;

    // Classify the captured word
    assign is_pair   = cap_lval;
    assign is_packet = !cap_lval && cap_tag;
    assign is_idle   = !cap_lval && !cap_tag;
    assign accept    = port_open && (is_packet || (is_pair && !line_full));

    // Bring the core ready into the pixel domain
    sync_ff #(.WIDTH(1)) u_ready_sync (
        .clk   (pix_clk),
        .rst_n (pix_rst_n),
        .d     (core_ready),
        .q     (ready)
    );

    // Open the port at the first idle word after ready
    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            port_open <= 1'b0;
        end else if (!ready) begin
            port_open <= 1'b0;
        end else if (is_idle) begin
            port_open <= 1'b1;
        end
    end

    // Track packet starts
    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            packet_before <= 1'b0;
        end else begin
            packet_before <= is_packet;
        end
    end

    // Count the pairs of the line and stop after 512
    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            pair_count <= '0;
            line_full  <= 1'b0;
        end else if (!cap_lval) begin
            pair_count <= '0;
            line_full  <= 1'b0;
        end else if (accept) begin
            pair_count <= pair_count + 9'd1;
            line_full  <= (pair_count == 9'd511);
        end
    end

    // Hold each accepted word for one cycle
    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            hold_valid <= 1'b0;
            hold_kind  <= KIND_PAIR;
            hold_data  <= '0;
        end else begin
            hold_valid <= accept;
            if (accept) begin
                hold_data <= cap_data;
                if (is_pair) begin
                    hold_kind <= (pair_count == 9'd511) ? KIND_LAST : KIND_PAIR;
                end else begin
                    hold_kind <= packet_before ? KIND_PAYLOAD : KIND_HEADER;
                end
            end
        end
    end

    // Mark the held pair as last when the next word ends the line
    assign line_ends = (hold_kind == KIND_PAIR) && !cap_lval;
    assign wr_valid  = hold_valid;
    assign wr_data   = {line_ends ? KIND_LAST : hold_kind, hold_data};
    assign busy      = hold_valid;

endmodule
