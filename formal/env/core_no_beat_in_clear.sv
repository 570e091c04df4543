// No log beat in a clear cycle

// The log unit's proof for mutant 21 assumes that no beat reaches it while
// the memories are cleared. This wrapper states it of the core that feeds
// the unit, from the pixel pins on.
module core_no_beat_in_clear (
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

    bwp_core u_core (.*);

    always_comb assert (!(u_core.u_log.in_valid && u_core.u_log.clearing));

endmodule
