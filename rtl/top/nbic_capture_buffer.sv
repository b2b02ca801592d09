// ============================================================================
// nbic_capture_buffer.sv    Residual snapshot buffer, 128 words
// ============================================================================

module nbic_capture_buffer
    import nbic_pkg::*;
(
    input  logic             write_clk,
    input  logic             write_enable,
    input  logic [6:0]       write_address,
    input  logic [BUS_W-1:0] write_data,
    input  logic             read_clk,
    input  logic             read_enable,
    input  logic [6:0]       read_address,
    output logic [BUS_W-1:0] read_data
);

    localparam int SPARE_W = 64 - BUS_W;

    // The top 14 bits of every word are never read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] macro_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    fakeregfile_128x64 u_macro (
        .wclk      (write_clk),
        .rclk      (read_clk),
        .wen_in    (write_enable),
        .ren_in    (read_enable),
        .waddr_in  (write_address),
        .raddr_in  (read_address),
        .wdata_in  ({{SPARE_W{1'b0}}, write_data}),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (macro_read_data)
    );

    assign read_data = macro_read_data[BUS_W-1:0];

endmodule
