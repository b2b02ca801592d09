// ============================================================================
// nbic_rx_io.sv    Equalizer input and FEC output registers
// ============================================================================

module nbic_rx_io
    import nbic_pkg::*;
(
    input  logic             clk_rx,
    input  logic [BUS_W-1:0] eq_sym_pin,
    output logic [BUS_W-1:0] eq_sym,
    input  logic [BUS_W-1:0] fec_sym,
    output logic [BUS_W-1:0] fec_sym_pin
);

    // Symbol path registers carry no reset
    always_ff @(posedge clk_rx) begin
        eq_sym      <= eq_sym_pin;
        fec_sym_pin <= fec_sym;
    end

endmodule
