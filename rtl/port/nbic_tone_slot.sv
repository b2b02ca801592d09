// ============================================================================
// nbic_tone_slot.sv    NCO, estimate synthesizer and LMS update
// ============================================================================

module nbic_tone_slot
    import nbic_pkg::*;
(
    input  logic                              clk,
    input  logic                              rst_n,
    input  logic                              start,
    input  logic                              release_write,
    input  logic        [PHASE_W-1:0]         start_freq,
    input  logic        [15:0]                start_phase,
    input  logic        [AMP_W-1:0]           start_amp,
    input  logic        [4:0]                 kp,
    input  logic        [4:0]                 ki,
    input  logic        [4:0]                 step_acq,
    input  logic        [4:0]                 step_track,
    input  logic        [3:0]                 lock_interval,
    input  logic        [3:0]                 lock_tol,
    input  logic        [3:0]                 release_shift,
    input  logic        [3:0]                 release_count,
    input  logic        [AMP_W-1:0]           release_min,
    input  logic        [LANES-1:0][(ERROR_W+1)/2-1:0][2:0] error_digits,
    output logic        [LANES-1:0][EST_W-1:0]   estimate,
    output logic                              active,
    output logic                              self_release,
    output logic        [4:0]                 step,
    output logic        [PHASE_W-1:0]         freq_sum,
    output logic        [PHASE_W-1:0]         phase,
    output logic        [OPERAND_W-1:0]       operand_i,
    output logic        [OPERAND_W-1:0]       operand_q,
    output logic        [AMP_W-1:0]           magnitude,
    output logic        [AMP_W-1:0]           reference,
    output logic                              half_decision
);

    localparam int PRODUCT_W    = OPERAND_W + TRIG_W;
    localparam int PAIR_W       = PRODUCT_W + 1;
    localparam int GRADIENT_W   = ERROR_W + TRIG_W;
    localparam int DELAY        = 4;
    localparam int DIGITS       = TRIG_W / 2;
    localparam int ERROR_DIGITS = (ERROR_W + 1) / 2;

    typedef logic [PAIR_W-1:0] row_t;
    typedef logic [1:0][PAIR_W-1:0] pair_t;

    localparam row_t ROUNDING = row_t'(1 << 14);

    logic                                   clear;
    logic        [LANES-1:0][9:0]           table_phase;
    logic        [LANES-1:0][TRIG_W-1:0]    cosine;
    logic        [LANES-1:0][TRIG_W-1:0]    sine;
    logic        [2*DIGITS:0][PAIR_W-1:0]   estimate_rows [LANES];
    pair_t                                  estimate_pair [LANES];
    pair_t                                  estimate_pair_q [LANES];
    row_t                                   estimate_sum [LANES];
    logic        [DELAY-1:0][LANES-1:0][TRIG_W-1:0] cosine_ref;
    logic        [DELAY-1:0][LANES-1:0][TRIG_W-1:0] sine_ref;
    logic        [ERROR_DIGITS:0][PAIR_W-1:0] gradient_rows_i [LANES];
    logic        [ERROR_DIGITS:0][PAIR_W-1:0] gradient_rows_q [LANES];
    row_t                                   gradient_product_i [LANES];
    row_t                                   gradient_product_q [LANES];
    logic        [LANES-1:0][GRADIENT_W-1:0] gradient_i;
    logic        [LANES-1:0][GRADIENT_W-1:0] gradient_q;
    logic signed [WEIGHT_W-1:0]             gradient_sum_i;
    logic signed [WEIGHT_W-1:0]             gradient_sum_q;
    logic signed [WEIGHT_W-1:0]             gradient_step_i;
    logic signed [WEIGHT_W-1:0]             gradient_step_q;
    logic signed [WEIGHT_W-1:0]             weight_i;
    logic signed [WEIGHT_W-1:0]             weight_q;
    logic signed [WEIGHT_W:0]               update_i;
    logic signed [WEIGHT_W:0]               update_q;
    logic                                   weight_hold;

    assign clear     = release_write || self_release;
    assign operand_i = weight_i[WEIGHT_W-1 -: OPERAND_W];
    assign operand_q = weight_q[WEIGHT_W-1 -: OPERAND_W];

    // ------------------------------------------------------------------------
    // Slot state
    // ------------------------------------------------------------------------
    // A start wins over a release in the same cycle, so a slot that releases
    // itself can take an offer on the same edge.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else if (start) begin
            active <= 1'b1;
        end else if (clear) begin
            active <= 1'b0;
        end
    end

    nbic_nco u_nco (
        .clk         (clk),
        .rst_n       (rst_n),
        .active      (active),
        .start       (start),
        .clear       (clear),
        .start_freq  (start_freq),
        .start_phase (start_phase),
        .weight_q    (weight_q),
        .kp          (kp),
        .ki          (ki),
        .freq_sum    (freq_sum),
        .phase       (phase),
        .table_phase (table_phase)
    );

    nbic_lock_detector u_lock (
        .clk           (clk),
        .rst_n         (rst_n),
        .active        (active),
        .start         (start),
        .release_write (release_write),
        .operand_i     (operand_i),
        .operand_q     (operand_q),
        .start_amp     (start_amp),
        .step_acq      (step_acq),
        .step_track    (step_track),
        .lock_interval (lock_interval),
        .lock_tol      (lock_tol),
        .release_shift (release_shift),
        .release_count (release_count),
        .release_min   (release_min),
        .step          (step),
        .magnitude     (magnitude),
        .reference     (reference),
        .half_decision (half_decision),
        .weight_hold   (weight_hold),
        .self_release  (self_release)
    );

    // ------------------------------------------------------------------------
    // Multiplier arithmetic
    // ------------------------------------------------------------------------
    // Products are radix-4 Booth rows reduced by carry-save adders. The negate
    // bit of each row sits in the free low bits of the next row, and the last
    // ones go to an extra row.
    function automatic row_t booth_row(input row_t multiplicand, input logic [2:0] bits);
        logic one;
        logic two;
        one = bits[1] ^ bits[0];
        two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
        return booth_select(multiplicand, {bits[2], two, one});
    endfunction

    // Row of a decoded digit {negate, two, one}
    function automatic row_t booth_select(input row_t multiplicand, input logic [2:0] digit);
        return (({PAIR_W{digit[0]}} & multiplicand) | ({PAIR_W{digit[1]}} & (multiplicand << 1))) ^ {PAIR_W{digit[2]}};
    endfunction

    // Three rows to two
    function automatic pair_t add3(input row_t a, input row_t b, input row_t c);
        pair_t result;
        result[0] = a ^ b ^ c;
        result[1] = ((a & b) | (a & c) | (b & c)) << 1;
        return result;
    endfunction

    // Six rows to two in three levels
    function automatic pair_t reduce_six(input logic [5:0][PAIR_W-1:0] rows);
        logic [3:0][PAIR_W-1:0] four;
        logic [2:0][PAIR_W-1:0] three;
        four[1:0]  = add3(rows[0], rows[1], rows[2]);
        four[3:2]  = add3(rows[3], rows[4], rows[5]);
        three[1:0] = add3(four[0], four[1], four[2]);
        three[2]   = four[3];
        return add3(three[0], three[1], three[2]);
    endfunction

    // Thirteen rows to two in five levels
    function automatic pair_t reduce_thirteen(input logic [12:0][PAIR_W-1:0] rows);
        logic [8:0][PAIR_W-1:0] nine;
        logic [5:0][PAIR_W-1:0] six;
        logic [3:0][PAIR_W-1:0] four;
        logic [2:0][PAIR_W-1:0] three;
        for (int g = 0; g < 4; g++) begin
            nine[2*g +: 2] = add3(rows[3*g], rows[3*g + 1], rows[3*g + 2]);
        end
        nine[8] = rows[12];
        for (int g = 0; g < 3; g++) begin
            six[2*g +: 2] = add3(nine[3*g], nine[3*g + 1], nine[3*g + 2]);
        end
        four[1:0]  = add3(six[0], six[1], six[2]);
        four[3:2]  = add3(six[3], six[4], six[5]);
        three[1:0] = add3(four[0], four[1], four[2]);
        three[2]   = four[3];
        return add3(three[0], three[1], three[2]);
    endfunction

    // ------------------------------------------------------------------------
    // Estimate synthesizer
    // ------------------------------------------------------------------------
    // Both products of a lane and the rounding constant are reduced to one
    // carry-save pair, and the pair is added at the est register.
    always_comb begin
        logic [TRIG_W:0] cosine_digits;
        logic [TRIG_W:0] sine_digits;
        logic            cosine_last;
        logic            sine_last;
        for (int k = 0; k < LANES; k++) begin
            cosine_digits = {cosine[k], 1'b0};
            sine_digits   = {sine[k], 1'b0};
            for (int i = 0; i < DIGITS; i++) begin
                estimate_rows[k][i]          = booth_row(row_t'($signed(operand_i)), cosine_digits[2*i +: 3]) << (2 * i);
                estimate_rows[k][DIGITS + i] = booth_row(row_t'($signed(operand_q)), sine_digits[2*i +: 3]) << (2 * i);
                if (i > 0) begin
                    estimate_rows[k][i][2*i - 2]          = cosine_digits[2*i];
                    estimate_rows[k][DIGITS + i][2*i - 2] = sine_digits[2*i];
                end
            end
            cosine_last = cosine_digits[TRIG_W];
            sine_last   = sine_digits[TRIG_W];
            estimate_rows[k][2*DIGITS] = ROUNDING | (row_t'({cosine_last & sine_last, cosine_last ^ sine_last}) << (TRIG_W - 2));
            estimate_pair[k] = reduce_thirteen(estimate_rows[k]);
            estimate_sum[k]  = estimate_pair_q[k][0] + estimate_pair_q[k][1];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cosine          <= '0;
            sine            <= '0;
            estimate_pair_q <= '{default: '0};
            estimate        <= '0;
        end else begin
            for (int k = 0; k < LANES; k++) begin
                cosine[k]          <= cosine_lookup(table_phase[k]);
                sine[k]            <= sine_lookup(table_phase[k]);
                estimate_pair_q[k] <= estimate_pair[k];
                estimate[k]        <= estimate_sum[k][PAIR_W-1 -: EST_W];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reference delay
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cosine_ref <= '0;
            sine_ref   <= '0;
        end else begin
            cosine_ref[0] <= cosine;
            sine_ref[0]   <= sine;
            for (int d = 1; d < DELAY; d++) begin
                cosine_ref[d] <= cosine_ref[d-1];
                sine_ref[d]   <= sine_ref[d-1];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Error correlation
    // ------------------------------------------------------------------------
    // The error arrives as Booth digits, shared by both products of a lane
    always_comb begin
        for (int k = 0; k < LANES; k++) begin
            for (int i = 0; i < ERROR_DIGITS; i++) begin
                gradient_rows_i[k][i] = booth_select(row_t'($signed(cosine_ref[DELAY-1][k])), error_digits[k][i]) << (2 * i);
                gradient_rows_q[k][i] = booth_select(row_t'($signed(sine_ref[DELAY-1][k])), error_digits[k][i]) << (2 * i);
                if (i > 0) begin
                    gradient_rows_i[k][i][2*i - 2] = error_digits[k][i-1][2];
                    gradient_rows_q[k][i][2*i - 2] = error_digits[k][i-1][2];
                end
            end
            gradient_rows_i[k][ERROR_DIGITS] = row_t'(error_digits[k][ERROR_DIGITS-1][2]) << (2 * ERROR_DIGITS - 2);
            gradient_rows_q[k][ERROR_DIGITS] = row_t'(error_digits[k][ERROR_DIGITS-1][2]) << (2 * ERROR_DIGITS - 2);
            gradient_product_i[k] = pair_add(reduce_six(gradient_rows_i[k]));
            gradient_product_q[k] = pair_add(reduce_six(gradient_rows_q[k]));
        end
    end

    function automatic row_t pair_add(input pair_t pair);
        return pair[0] + pair[1];
    endfunction

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            gradient_i     <= '0;
            gradient_q     <= '0;
            gradient_sum_i <= '0;
            gradient_sum_q <= '0;
        end else begin
            for (int k = 0; k < LANES; k++) begin
                gradient_i[k] <= gradient_product_i[k][GRADIENT_W-1:0];
                gradient_q[k] <= gradient_product_q[k][GRADIENT_W-1:0];
            end
            gradient_sum_i <= lane_sum(gradient_i);
            gradient_sum_q <= lane_sum(gradient_q);
        end
    end

    // Five products to a carry-save pair in three levels, then one add
    function automatic logic signed [WEIGHT_W-1:0] lane_sum(input logic [LANES-1:0][GRADIENT_W-1:0] term);
        logic [LANES-1:0][PAIR_W-1:0] rows;
        pair_t                        first;
        pair_t                        second;
        pair_t                        third;
        for (int k = 0; k < LANES; k++) begin
            rows[k] = row_t'($signed(term[k]));
        end
        first  = add3(rows[0], rows[1], rows[2]);
        second = add3(first[0], first[1], rows[3]);
        third  = add3(second[0], second[1], rows[4]);
        return WEIGHT_W'(pair_add(third));
    endfunction

    // ------------------------------------------------------------------------
    // Weight update
    // ------------------------------------------------------------------------
    // The step shift has a register of its own, so the weight recurrence is
    // one add and the saturation.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            gradient_step_i <= '0;
            gradient_step_q <= '0;
        end else begin
            gradient_step_i <= gradient_sum_i >>> step;
            gradient_step_q <= gradient_sum_q >>> step;
        end
    end

    assign update_i = (WEIGHT_W+1)'(weight_i) + (WEIGHT_W+1)'(gradient_step_i);
    assign update_q = (WEIGHT_W+1)'(weight_q) + (WEIGHT_W+1)'(gradient_step_q);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            weight_i <= '0;
            weight_q <= '0;
        end else if (start || clear) begin
            weight_i <= '0;
            weight_q <= '0;
        end else if (active && !weight_hold) begin
            weight_i <= saturate(update_i);
            weight_q <= saturate(update_q);
        end
    end

    function automatic logic signed [WEIGHT_W-1:0] saturate(input logic signed [WEIGHT_W:0] value);
        if (value[WEIGHT_W] != value[WEIGHT_W-1]) begin
            saturate = value[WEIGHT_W] ? {1'b1, {(WEIGHT_W-1){1'b0}}} : {1'b0, {(WEIGHT_W-1){1'b1}}};
        end else begin
            saturate = value[WEIGHT_W-1:0];
        end
    endfunction

endmodule
