// ============================================================================
// nbic_lock_detector.sv    Step schedule and slot release
// ============================================================================

module nbic_lock_detector
    import nbic_pkg::*;
(
    input  logic                              clk,
    input  logic                              rst_n,
    input  logic                              active,
    input  logic                              start,
    input  logic                              release_write,
    input  logic signed [OPERAND_W-1:0]       operand_i,
    input  logic signed [OPERAND_W-1:0]       operand_q,
    input  logic        [AMP_W-1:0]           start_amp,
    input  logic        [4:0]                 step_acq,
    input  logic        [4:0]                 step_track,
    input  logic        [3:0]                 lock_interval,
    input  logic        [3:0]                 lock_tol,
    input  logic        [3:0]                 release_shift,
    input  logic        [3:0]                 release_count,
    input  logic        [AMP_W-1:0]           release_min,
    output logic        [4:0]                 step,
    output logic        [AMP_W-1:0]           magnitude,
    output logic        [AMP_W-1:0]           reference,
    output logic                              half_decision,
    output logic                              weight_hold,
    output logic                              self_release
);

    localparam int COUNT_W = 21;

    // An offered amplitude of 80 LSB or more starts a large-tone acquisition.
    // The value lies between the tones that need the half decision and the
    // tones whose acquisition its data power would disturb.
    localparam logic [AMP_W-1:0] HALF_DECISION_REF = AMP_W'(1280);

    logic [AMP_W-1:0]    abs_i;
    logic [AMP_W-1:0]    abs_q;
    logic [AMP_W-1:0]    abs_i_q;
    logic [AMP_W-1:0]    abs_q_q;
    logic [AMP_W-1:0]    sum_i_major;
    logic [AMP_W-1:0]    sum_q_major;
    logic [AMP_W-1:0]    magnitude_prev;
    logic [COUNT_W-1:0]  interval_count;
    logic [COUNT_W-1:0]  interval_mask;
    logic [3:0]          low_count;
    logic [AMP_W-1:0]    change;
    logic [AMP_W-1:0]    scaled_ref;
    logic [AMP_W-1:0]    threshold;
    logic                interval_end;
    logic                settled;
    logic                below;
    logic                low_limit;
    logic                clear;

    // ------------------------------------------------------------------------
    // Amplitude estimate
    // ------------------------------------------------------------------------
    assign abs_i = operand_i[OPERAND_W-1] ? AMP_W'(-operand_i) : AMP_W'(operand_i);
    assign abs_q = operand_q[OPERAND_W-1] ? AMP_W'(-operand_q) : AMP_W'(operand_q);

    // Both sums are formed beside the compare to keep one adder on the path.
    // They stay below 12289 for 14-bit operands, so no saturation is needed.
    assign sum_i_major = abs_i_q + (abs_q_q >> 1);
    assign sum_q_major = abs_q_q + (abs_i_q >> 1);

    // The magnitudes have a register of their own, because the weights also
    // drive every estimate product. m follows the weights two cycles later.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            abs_i_q   <= '0;
            abs_q_q   <= '0;
            magnitude <= '0;
        end else if (start || clear) begin
            abs_i_q   <= '0;
            abs_q_q   <= '0;
            magnitude <= '0;
        end else if (active) begin
            abs_i_q   <= abs_i;
            abs_q_q   <= abs_q;
            magnitude <= (abs_i_q > abs_q_q) ? sum_i_major : sum_q_major;
        end
    end

    // ------------------------------------------------------------------------
    // Interval decision
    // ------------------------------------------------------------------------
    // An interval ends when the low lock_interval + 6 count bits are all ones
    assign interval_mask = ~({COUNT_W{1'b1}} << ({1'b0, lock_interval} + 5'd6));
    assign interval_end  = active && ((interval_count & interval_mask) == interval_mask);

    assign change     = (magnitude > magnitude_prev) ? magnitude - magnitude_prev : magnitude_prev - magnitude;
    assign settled    = (change <= (magnitude >> lock_tol)) && (magnitude >= (reference >> 2));
    assign scaled_ref = reference >> release_shift;
    assign below      = magnitude < threshold;
    assign low_limit  = ({1'b0, low_count} + 5'd1) >= {1'b0, release_count};

    assign self_release = interval_end && below && low_limit;
    assign clear        = release_write || self_release;

    // The release threshold is registered, because the release clears every
    // slot register. It follows a change of its fields one cycle later.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            threshold <= '0;
        end else begin
            threshold <= (scaled_ref > release_min) ? scaled_ref : release_min;
        end
    end

    // ------------------------------------------------------------------------
    // Lock state
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            step           <= '0;
            reference      <= '0;
            magnitude_prev <= '0;
            interval_count <= '0;
            low_count      <= '0;
        end else if (start) begin
            step           <= step_acq;
            reference      <= start_amp;
            magnitude_prev <= '0;
            interval_count <= '0;
            low_count      <= '0;
        end else if (clear) begin
            step           <= '0;
            reference      <= '0;
            magnitude_prev <= '0;
            interval_count <= '0;
            low_count      <= '0;
        end else if (active) begin
            interval_count <= interval_count + 1'b1;
            if (interval_end) begin
                if (settled && step < step_track) begin
                    step <= step + 1'b1;
                end
                low_count      <= below ? low_count + 1'b1 : 4'd0;
                magnitude_prev <= magnitude;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Acquisition flags
    // ------------------------------------------------------------------------
    // The weights hold for the first nine active cycles, until the products
    // of the new reference reach the update. The hold only ever ends at
    // count 8, so the low count bits are enough.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            half_decision <= 1'b0;
            weight_hold   <= 1'b0;
        end else if (start) begin
            half_decision <= start_amp >= HALF_DECISION_REF;
            weight_hold   <= 1'b1;
        end else if (clear) begin
            half_decision <= 1'b0;
            weight_hold   <= 1'b0;
        end else if (active) begin
            if (interval_end) begin
                half_decision <= 1'b0;
            end
            if (interval_count[3:0] == 4'd8) begin
                weight_hold <= 1'b0;
            end
        end
    end

endmodule
