// ============================================================================
// nbic_subtract_slice.sv    Residual register, PAM4 slicer and error
// ============================================================================

module nbic_subtract_slice
    import nbic_pkg::*;
(
    input  logic                                                 clk,
    input  logic                                                 bypass,
    input  logic [LANES-1:0][SYM_W-1:0]                          symbol,
    input  logic [SLOTS-1:0][LANES-1:0][EST_W-1:0]               estimate,
    input  logic [SLOTS-1:0]                                     half_decision,
    output logic [LANES-1:0][SYM_W-1:0]                          residual,
    output logic [SLOTS-1:0][LANES-1:0][(ERROR_W+1)/2-1:0][2:0]  error_digits
);

    localparam int DIFF_W       = EST_W + 2;
    localparam int SLICE_W      = SYM_W + 1;
    localparam int ERROR_DIGITS = (ERROR_W + 1) / 2;

    localparam logic signed [DIFF_W-1:0] SYMBOL_MAX = DIFF_W'((1 << (SYM_W - 1)) - 1);
    localparam logic signed [DIFF_W-1:0] SYMBOL_MIN = DIFF_W'(-(1 << (SYM_W - 1)));
    localparam logic signed [SYM_W-1:0]  EDGE_HIGH  = SYM_W'(SLICE_EDGE);
    localparam logic signed [SYM_W-1:0]  EDGE_LOW   = SYM_W'(-SLICE_EDGE);
    localparam logic signed [SYM_W-1:0]  EDGE_ZERO  = '0;

    logic        [LANES-1:0][EST_W-1:0]   slot_estimate;
    logic        [DIFF_W-1:0]             difference  [LANES];
    logic        [SLICE_W-1:0]            decision    [LANES];
    logic        [2*ERROR_DIGITS-1:0]     slot_decision;
    logic        [2*ERROR_DIGITS-1:0]     slice_error;
    logic        [2*ERROR_DIGITS:0]       error_bits  [SLOTS][LANES];

    // ------------------------------------------------------------------------
    // Subtract
    // ------------------------------------------------------------------------
    always_comb begin
        for (int k = 0; k < LANES; k++) begin
            difference[k] = DIFF_W'($signed(symbol[k]));
        end
        for (int s = 0; s < SLOTS; s++) begin
            slot_estimate = estimate[s];
            for (int k = 0; k < LANES; k++) begin
                difference[k] = difference[k] - DIFF_W'($signed(slot_estimate[k]));
            end
        end
    end

    // The symbol path has no reset, because symbols pass uncancelled while
    // the estimates are held at zero. The difference fits the residual when
    // its bits above the residual's sign bit all equal that sign bit, which
    // keeps a second carry chain off this path from the input port.
    always_ff @(posedge clk) begin
        for (int k = 0; k < LANES; k++) begin
            if (bypass) begin
                residual[k] <= symbol[k];
            end else if (difference[k][DIFF_W-1:SYM_W-1] == '0 || difference[k][DIFF_W-1:SYM_W-1] == '1) begin
                residual[k] <= difference[k][SYM_W-1:0];
            end else if (difference[k][DIFF_W-1]) begin
                residual[k] <= SYMBOL_MIN[SYM_W-1:0];
            end else begin
                residual[k] <= SYMBOL_MAX[SYM_W-1:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Slice
    // ------------------------------------------------------------------------
    always_comb begin
        for (int k = 0; k < LANES; k++) begin
            if ($signed(residual[k]) < EDGE_LOW) begin
                decision[k] = SLICE_W'(-SLICE_OUTER);
            end else if ($signed(residual[k]) < EDGE_ZERO) begin
                decision[k] = SLICE_W'(-SLICE_INNER);
            end else if ($signed(residual[k]) < EDGE_HIGH) begin
                decision[k] = SLICE_W'(SLICE_INNER);
            end else begin
                decision[k] = SLICE_W'(SLICE_OUTER);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Error
    // ------------------------------------------------------------------------
    // A slot in large-tone acquisition subtracts half the decision. The
    // select sits on the decision constant and not on the residual. The error
    // then spans -368 to +367 and needs all five Booth digits.
    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            for (int k = 0; k < LANES; k++) begin
                slot_decision    = half_decision[s] ? decision[k][2*ERROR_DIGITS:1] : decision[k][2*ERROR_DIGITS-1:0];
                slice_error      = (2*ERROR_DIGITS)'($signed(residual[k])) - slot_decision;
                error_bits[s][k] = {slice_error, 1'b0};
            end
        end
    end

    // The error is registered as radix-4 Booth digits {negate, two, one},
    // which takes the digit decode off the gradient products.
    always_ff @(posedge clk) begin
        for (int s = 0; s < SLOTS; s++) begin
            for (int k = 0; k < LANES; k++) begin
                for (int i = 0; i < ERROR_DIGITS; i++) begin
                    error_digits[s][k][i] <= booth_digit(error_bits[s][k][2*i +: 3]);
                end
            end
        end
    end

    function automatic logic [2:0] booth_digit(input logic [2:0] bits);
        booth_digit[0] = bits[1] ^ bits[0];
        booth_digit[1] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
        booth_digit[2] = bits[2];
    endfunction

endmodule
