// Chip top with pad ring

module bwp_chip (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pix_clk,
    input  logic        pix_lval,
    input  logic        pix_tag,
    input  logic [23:0] pix_data,
    output logic        out_clk,
    output logic        out_valid,
    output logic [15:0] out_data,
    output logic        alarm,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    logic        core_clk;
    logic        core_rst_n;
    logic        core_pix_clk;
    logic        core_pix_lval;
    logic        core_pix_tag;
    logic [23:0] core_pix_data;
    logic        core_out_clk;
    logic        core_out_valid;
    logic [15:0] core_out_data;
    logic        core_alarm;
    logic        core_test_mode;
    logic        core_scan_en;
    logic [3:0]  core_scan_in;
    logic [3:0]  core_scan_out;

    // Input port nets, kept apart from the ports because the pads' pins are inout
    wire        pad_clk;
    wire        pad_rst_n;
    wire        pad_pix_clk;
    wire        pad_pix_lval;
    wire        pad_pix_tag;
    wire [23:0] pad_pix_data;
    wire        pad_test_mode;
    wire        pad_scan_en;
    wire [3:0]  pad_scan_in;

    assign pad_clk       = clk;
    assign pad_rst_n     = rst_n;
    assign pad_pix_clk   = pix_clk;
    assign pad_pix_lval  = pix_lval;
    assign pad_pix_tag   = pix_tag;
    assign pad_pix_data  = pix_data;
    assign pad_test_mode = test_mode;
    assign pad_scan_en   = scan_en;
    assign pad_scan_in   = scan_in;

    // Input pads
    sg13g2_IOPadIn u_pad_clk (.pad(pad_clk), .p2c(core_clk));
    sg13g2_IOPadIn u_pad_rst_n (.pad(pad_rst_n), .p2c(core_rst_n));
    sg13g2_IOPadIn u_pad_pix_clk (.pad(pad_pix_clk), .p2c(core_pix_clk));
    sg13g2_IOPadIn u_pad_pix_lval (.pad(pad_pix_lval), .p2c(core_pix_lval));
    sg13g2_IOPadIn u_pad_pix_tag (.pad(pad_pix_tag), .p2c(core_pix_tag));
    sg13g2_IOPadIn u_pad_test_mode (.pad(pad_test_mode), .p2c(core_test_mode));
    sg13g2_IOPadIn u_pad_scan_en (.pad(pad_scan_en), .p2c(core_scan_en));
    sg13g2_IOPadIn u_pad_pix_data_0 (.pad(pad_pix_data[0]), .p2c(core_pix_data[0]));
    sg13g2_IOPadIn u_pad_pix_data_1 (.pad(pad_pix_data[1]), .p2c(core_pix_data[1]));
    sg13g2_IOPadIn u_pad_pix_data_2 (.pad(pad_pix_data[2]), .p2c(core_pix_data[2]));
    sg13g2_IOPadIn u_pad_pix_data_3 (.pad(pad_pix_data[3]), .p2c(core_pix_data[3]));
    sg13g2_IOPadIn u_pad_pix_data_4 (.pad(pad_pix_data[4]), .p2c(core_pix_data[4]));
    sg13g2_IOPadIn u_pad_pix_data_5 (.pad(pad_pix_data[5]), .p2c(core_pix_data[5]));
    sg13g2_IOPadIn u_pad_pix_data_6 (.pad(pad_pix_data[6]), .p2c(core_pix_data[6]));
    sg13g2_IOPadIn u_pad_pix_data_7 (.pad(pad_pix_data[7]), .p2c(core_pix_data[7]));
    sg13g2_IOPadIn u_pad_pix_data_8 (.pad(pad_pix_data[8]), .p2c(core_pix_data[8]));
    sg13g2_IOPadIn u_pad_pix_data_9 (.pad(pad_pix_data[9]), .p2c(core_pix_data[9]));
    sg13g2_IOPadIn u_pad_pix_data_10 (.pad(pad_pix_data[10]), .p2c(core_pix_data[10]));
    sg13g2_IOPadIn u_pad_pix_data_11 (.pad(pad_pix_data[11]), .p2c(core_pix_data[11]));
    sg13g2_IOPadIn u_pad_pix_data_12 (.pad(pad_pix_data[12]), .p2c(core_pix_data[12]));
    sg13g2_IOPadIn u_pad_pix_data_13 (.pad(pad_pix_data[13]), .p2c(core_pix_data[13]));
    sg13g2_IOPadIn u_pad_pix_data_14 (.pad(pad_pix_data[14]), .p2c(core_pix_data[14]));
    sg13g2_IOPadIn u_pad_pix_data_15 (.pad(pad_pix_data[15]), .p2c(core_pix_data[15]));
    sg13g2_IOPadIn u_pad_pix_data_16 (.pad(pad_pix_data[16]), .p2c(core_pix_data[16]));
    sg13g2_IOPadIn u_pad_pix_data_17 (.pad(pad_pix_data[17]), .p2c(core_pix_data[17]));
    sg13g2_IOPadIn u_pad_pix_data_18 (.pad(pad_pix_data[18]), .p2c(core_pix_data[18]));
    sg13g2_IOPadIn u_pad_pix_data_19 (.pad(pad_pix_data[19]), .p2c(core_pix_data[19]));
    sg13g2_IOPadIn u_pad_pix_data_20 (.pad(pad_pix_data[20]), .p2c(core_pix_data[20]));
    sg13g2_IOPadIn u_pad_pix_data_21 (.pad(pad_pix_data[21]), .p2c(core_pix_data[21]));
    sg13g2_IOPadIn u_pad_pix_data_22 (.pad(pad_pix_data[22]), .p2c(core_pix_data[22]));
    sg13g2_IOPadIn u_pad_pix_data_23 (.pad(pad_pix_data[23]), .p2c(core_pix_data[23]));
    sg13g2_IOPadIn u_pad_scan_in_0 (.pad(pad_scan_in[0]), .p2c(core_scan_in[0]));
    sg13g2_IOPadIn u_pad_scan_in_1 (.pad(pad_scan_in[1]), .p2c(core_scan_in[1]));
    sg13g2_IOPadIn u_pad_scan_in_2 (.pad(pad_scan_in[2]), .p2c(core_scan_in[2]));
    sg13g2_IOPadIn u_pad_scan_in_3 (.pad(pad_scan_in[3]), .p2c(core_scan_in[3]));

    // Output pads
    sg13g2_IOPadOut16mA u_pad_out_clk (.pad(out_clk), .c2p(core_out_clk));
    sg13g2_IOPadOut16mA u_pad_out_valid (.pad(out_valid), .c2p(core_out_valid));
    sg13g2_IOPadOut16mA u_pad_alarm (.pad(alarm), .c2p(core_alarm));
    sg13g2_IOPadOut16mA u_pad_out_data_0 (.pad(out_data[0]), .c2p(core_out_data[0]));
    sg13g2_IOPadOut16mA u_pad_out_data_1 (.pad(out_data[1]), .c2p(core_out_data[1]));
    sg13g2_IOPadOut16mA u_pad_out_data_2 (.pad(out_data[2]), .c2p(core_out_data[2]));
    sg13g2_IOPadOut16mA u_pad_out_data_3 (.pad(out_data[3]), .c2p(core_out_data[3]));
    sg13g2_IOPadOut16mA u_pad_out_data_4 (.pad(out_data[4]), .c2p(core_out_data[4]));
    sg13g2_IOPadOut16mA u_pad_out_data_5 (.pad(out_data[5]), .c2p(core_out_data[5]));
    sg13g2_IOPadOut16mA u_pad_out_data_6 (.pad(out_data[6]), .c2p(core_out_data[6]));
    sg13g2_IOPadOut16mA u_pad_out_data_7 (.pad(out_data[7]), .c2p(core_out_data[7]));
    sg13g2_IOPadOut16mA u_pad_out_data_8 (.pad(out_data[8]), .c2p(core_out_data[8]));
    sg13g2_IOPadOut16mA u_pad_out_data_9 (.pad(out_data[9]), .c2p(core_out_data[9]));
    sg13g2_IOPadOut16mA u_pad_out_data_10 (.pad(out_data[10]), .c2p(core_out_data[10]));
    sg13g2_IOPadOut16mA u_pad_out_data_11 (.pad(out_data[11]), .c2p(core_out_data[11]));
    sg13g2_IOPadOut16mA u_pad_out_data_12 (.pad(out_data[12]), .c2p(core_out_data[12]));
    sg13g2_IOPadOut16mA u_pad_out_data_13 (.pad(out_data[13]), .c2p(core_out_data[13]));
    sg13g2_IOPadOut16mA u_pad_out_data_14 (.pad(out_data[14]), .c2p(core_out_data[14]));
    sg13g2_IOPadOut16mA u_pad_out_data_15 (.pad(out_data[15]), .c2p(core_out_data[15]));
    sg13g2_IOPadOut16mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(core_scan_out[0]));
    sg13g2_IOPadOut16mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(core_scan_out[1]));
    sg13g2_IOPadOut16mA u_pad_scan_out_2 (.pad(scan_out[2]), .c2p(core_scan_out[2]));
    sg13g2_IOPadOut16mA u_pad_scan_out_3 (.pad(scan_out[3]), .c2p(core_scan_out[3]));

    // Supply pads
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south_1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();

    bwp_core u_core (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .pix_clk   (core_pix_clk),
        .pix_lval  (core_pix_lval),
        .pix_tag   (core_pix_tag),
        .pix_data  (core_pix_data),
        .out_clk   (core_out_clk),
        .out_valid (core_out_valid),
        .out_data  (core_out_data),
        .alarm     (core_alarm),
        .test_mode (core_test_mode),
        .scan_en   (core_scan_en),
        .scan_in   (core_scan_in),
        .scan_out  (core_scan_out)
    );

endmodule
