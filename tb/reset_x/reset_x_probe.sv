// ============================================================================
// reset_x_probe.sv    Unknown-value count of one output after reset
// ============================================================================

module reset_x_probe #(
    parameter int    WIDTH   = 1,
    parameter string NAME    = "",
    parameter int    INDEX   = -1,
    parameter bit    CONTROL = 1'b1
) (
    input logic             clk,
    input logic             active,
    input logic             qualify,
    input logic [WIDTH-1:0] value,
    input logic             done
);

    string   label;
    int      cycles  = 0;
    int      unknown = 0;
    int      changes = 0;
    logic [WIDTH-1:0] last;
    realtime first   = 0.0;

    // NAME is a format for the port number when INDEX is given. Written as
    // an if, because a conditional expression here crashes Icarus 13.
    initial begin
        if (INDEX < 0) label = NAME;
        else           label = $sformatf(NAME, INDEX);
    end

    // Sampled mid-cycle, away from the edge that updates the output
    always @(negedge clk) begin
        if (active && qualify && !done) begin
            if (cycles > 0 && value !== last) changes++;
            last = value;
            cycles++;
            if ($isunknown(value)) begin
                if (unknown == 0) first = $realtime;
                unknown++;
            end
        end
    end

    always @(posedge done) begin
        if (unknown == 0) begin
            $display("%-16s %-7s known in all %0d cycles, %0d changes", label,
                     CONTROL ? "control" : "data", cycles, changes);
        end else begin
            $display("%-16s %-7s unknown in %0d of %0d cycles, first at %0.3f ns",
                     label, CONTROL ? "control" : "data", unknown, cycles, first);
            if (CONTROL) reset_x_tb.failures++;
        end
        if (CONTROL && cycles == 0) begin
            $display("%-16s never sampled", label);
            reset_x_tb.failures++;
        end
    end

endmodule
