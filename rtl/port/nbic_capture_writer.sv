// ============================================================================
// nbic_capture_writer.sv    Residual snapshot into the capture buffer
// ============================================================================

module nbic_capture_writer
    import nbic_pkg::*;
(
    input  logic                              clk,
    input  logic                              rst_n,
    input  logic                              arm,
    input  logic                              arm_seq,
    input  logic [BUS_W-1:0]                  residual,
    output logic                              cap_wen,
    output logic [$clog2(CAP_WORDS)-1:0]      cap_waddr,
    output logic [BUS_W-1:0]                  cap_wdata,
    output logic                              cap_done,
    output logic                              cap_seq,
    output logic                              capturing
);

    localparam int ADDR_W = $clog2(CAP_WORDS);

    localparam logic [ADDR_W-1:0] LAST_WORD = ADDR_W'(CAP_WORDS - 1);

    logic [ADDR_W-1:0] word_count;
    logic              armed_seq;
    logic              write_word;
    logic              last_word;

    // An arm restarts the snapshot on its own edge and writes nothing there,
    // so a word in flight from the previous snapshot never sets cap_done.
    assign write_word = capturing && !arm;
    assign last_word  = write_word && (word_count == LAST_WORD);

    // ------------------------------------------------------------------------
    // Snapshot sequencing
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            capturing  <= 1'b0;
            word_count <= '0;
        end else if (arm) begin
            capturing  <= 1'b1;
            word_count <= '0;
        end else if (capturing) begin
            capturing  <= !last_word;
            word_count <= word_count + 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (arm) begin
            armed_seq <= arm_seq;
        end
    end

    // ------------------------------------------------------------------------
    // Buffer write port
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cap_wen   <= 1'b0;
            cap_waddr <= '0;
        end else begin
            cap_wen <= write_word;
            if (write_word) begin
                cap_waddr <= word_count;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (write_word) begin
            cap_wdata <= residual;
        end
    end

    // ------------------------------------------------------------------------
    // Completion flags
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cap_done <= 1'b0;
            cap_seq  <= 1'b0;
        end else if (arm) begin
            cap_done <= 1'b0;
        end else if (last_word) begin
            cap_done <= 1'b1;
            cap_seq  <= armed_seq;
        end
    end

endmodule
