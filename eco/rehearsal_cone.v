// ============================================================================
// rehearsal_cone.v    Header error flag logic, mapped onto spare cells
// ============================================================================

// The flops of the layout give QN only, so each register input is taken
// inverted. read_data_n is the net that the fix cuts: rdata[16]'s QN at
// the gate of the reply path, which then reads the fixed value instead.
module rehearsal_cone (
    input  wire [7:0] address_n,
    input  wire       write_n,
    input  wire       error_seen_n,
    input  wire       reset_stable_n,
    input  wire       flag_n,
    input  wire       read_data_n,
    output wire       flag_next,
    output wire       read_data_fixed_n
);

    wire reading_errors;

    // HEADER_ERRORS read (0x0E)
    assign reading_errors = (~address_n == 8'h0E) & write_n;

    // Set by a counted header error, cleared by the core reset
    assign flag_next = ~reset_stable_n & (~flag_n | ~error_seen_n);

    // Bit 16 of the read data ORed with the flag
    assign read_data_fixed_n = read_data_n & ~(reading_errors & ~flag_n);

endmodule
