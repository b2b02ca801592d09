// ============================================================================
// nbic_reset_sync.sv    Reset synchronizer, asynchronous assert
// ============================================================================

module nbic_reset_sync (
    input  logic clk,
    input  logic rst_n_async,
    input  logic test_mode,
    output logic rst_n
);

    logic meta;
    logic stable;

    always_ff @(posedge clk or negedge rst_n_async) begin
        if (!rst_n_async) begin
            meta   <= 1'b0;
            stable <= 1'b0;
        end else begin
            meta   <= 1'b1;
            stable <= meta;
        end
    end

    // Scan shift drives the reset straight from the pin
    assign rst_n = test_mode ? rst_n_async : stable;

endmodule
