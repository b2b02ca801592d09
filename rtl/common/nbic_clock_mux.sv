// ============================================================================
// nbic_clock_mux.sv    Functional or scan clock select
// ============================================================================

module nbic_clock_mux (
    input  logic clk_in,
    input  logic scan_clk,
    input  logic test_mode,
    output logic clk_out
);

    // test_mode is static in both modes, so a plain mux is glitch free
    assign clk_out = test_mode ? scan_clk : clk_in;

endmodule
