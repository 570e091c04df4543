// Free component labels

module ccl_label_pool (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       take,
    input  logic       give_valid,
    input  logic [5:0] give_label,
    output logic [5:0] offer_label,
    output logic       offer_valid,
    output logic [6:0] free_count
);

    logic [63:0] free;
    logic [63:0] taken;
    logic [63:0] given;
    logic [63:0] offer_mask;
    logic [63:0] search;
    logic [7:0]  group_any;
    logic [2:0]  group;
    logic [7:0]  member;
    logic [2:0]  index;

    // Search past the offered label, which is taken or still valid
    assign offer_mask = offer_valid ? (64'd1 << offer_label) : 64'd0;
    assign search = free & ~offer_mask;

    // Find the lowest free label in two levels of eight
    always_comb begin
        for (int g = 0; g < 8; g++) begin
            group_any[g] = |search[8*g +: 8];
        end
        group = 3'd0;
        for (int g = 7; g >= 0; g--) begin
            if (group_any[g]) begin
                group = 3'(g);
            end
        end
        member = search[8*group +: 8];
        index = 3'd0;
        for (int k = 7; k >= 0; k--) begin
            if (member[k]) begin
                index = 3'(k);
            end
        end
    end

    // Take the offered label and return the given one
    // The flags load as a whole so that synthesis gates them on one enable.
    assign taken = take ? (64'd1 << offer_label) : 64'd0;
    assign given = give_valid ? (64'd1 << give_label) : 64'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free <= '1;
        end else if (take || give_valid) begin
            free <= (free | given) & ~taken;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_count <= 7'd64;
            offer_label <= 6'd0;
            offer_valid <= 1'b1;
        end else begin
            if (take && !give_valid) begin
                free_count <= free_count - 7'd1;
            end else if (give_valid && !take) begin
                free_count <= free_count + 7'd1;
            end

            // Refresh the offer after a take or while none is free
            if (take || !offer_valid) begin
                offer_label <= {group, index};
                offer_valid <= |search;
            end
        end
    end

endmodule
