// Core with the log stage's invariant

// The proof compares every register of the two designs but the log clock
// gate's enable and latch and the log unit's entries. The entries are
// compared through the observed output, only in the cycle that uses them.
// The assertion states why the original design may stop the log clock: the
// unit has no beat in flight and no clear to make whenever the registered
// enable is low.
module bwp_core_env (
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
    output logic [3:0]  scan_out,
    output logic [63:0] observed_entries
);

    bwp_core u_core (.*);

    // Observe the entries where they are used
    assign observed_entries = (u_core.u_log.valid_2 && !u_core.u_log.beat_2[23])
                            ? {u_core.u_log.entry_odd, u_core.u_log.entry_even} : '0;

    always_comb assert (!(u_core.u_log.busy || u_core.clearing) || u_core.u_clk_rst.log_enable);

endmodule
