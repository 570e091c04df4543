// Log unit with its beats kept out of the memory clear

// The clear writes both tables, so a read beat in a clear cycle would read
// nothing. The decoder holds core_ready low until the clear ends, so no
// pixel word enters the FIFO and no beat reaches this unit before then.
//
// The proof compares every register of the two designs but the read data of
// u_log_ram1 and entry_odd. These two are compared through the observed
// outputs, each only in the cycle that uses it.
module log_unit_env (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clearing,
    input  logic [8:0]  clear_addr,
    input  logic        in_valid,
    input  logic        in_cfg,
    input  logic        in_last,
    input  logic [8:0]  in_pair,
    input  logic [1:0]  in_op,
    input  logic [8:0]  in_addr,
    input  logic [1:0]  in_word,
    input  logic [31:0] in_data,
    output logic        out_valid,
    output logic        out_cfg,
    output logic        out_last,
    output logic [8:0]  out_pair,
    output logic [1:0]  out_op,
    output logic [8:0]  out_addr,
    output logic [1:0]  out_word,
    output logic [31:0] out_data,
    output logic        busy,
    output logic [31:0] observed_read_odd,
    output logic [31:0] observed_entry_odd
);

    log_unit u_log (.*);

    always_comb assume (!(in_valid && clearing));

    // Observe the read data where it is used
    assign observed_read_odd  = (u_log.valid_1 && !u_log.beat_1[23]) ? u_log.ram_read_data_odd : '0;
    assign observed_entry_odd = (u_log.valid_2 && !u_log.beat_2[23]) ? u_log.entry_odd : '0;

endmodule
