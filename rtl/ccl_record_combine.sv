// Component record combination

module ccl_record_combine (
    input  logic [63:0] record_a,
    input  logic [63:0] record_b,
    input  logic [11:0] line_number,
    output logic [63:0] joined
);

    logic [9:0]  left_a;
    logic [9:0]  left_b;
    logic [9:0]  right_a;
    logic [9:0]  right_b;
    logic [11:0] first_a;
    logic [11:0] first_b;
    logic [11:0] age_a;
    logic [11:0] age_b;
    logic [14:0] area_sum;
    logic [18:0] deficit_sum;
    logic [9:0]  left;
    logic [9:0]  right;
    logic [11:0] first_line;
    logic [13:0] area;
    logic [17:0] deficit;

    assign left_a = record_a[9:0];
    assign left_b = record_b[9:0];
    assign right_a = record_a[19:10];
    assign right_b = record_b[19:10];
    assign first_a = record_a[31:20];
    assign first_b = record_b[31:20];

    // Widen the box
    assign left = (left_a < left_b) ? left_a : left_b;
    assign right = (right_a > right_b) ? right_a : right_b;

    // Keep the first line of the older part, by age modulo 4096
    assign age_a = line_number - first_a;
    assign age_b = line_number - first_b;
    assign first_line = (age_a > age_b) ? first_a : first_b;

    // Add area and deficit, saturating
    assign area_sum = {1'b0, record_a[45:32]} + {1'b0, record_b[45:32]};
    assign deficit_sum = {1'b0, record_a[63:46]} + {1'b0, record_b[63:46]};
    assign area = area_sum[14] ? 14'h3FFF : area_sum[13:0];
    assign deficit = deficit_sum[18] ? 18'h3FFFF : deficit_sum[17:0];

    assign joined = {deficit, area, first_line, right, left};

endmodule
