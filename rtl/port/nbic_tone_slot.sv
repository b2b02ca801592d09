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
    input  logic        [LANES-1:0][ERROR_W-1:0] error,
    output logic        [LANES-1:0][EST_W-1:0]   estimate,
    output logic                              active,
    output logic                              self_release,
    output logic        [4:0]                 step,
    output logic        [PHASE_W-1:0]         freq_sum,
    output logic        [PHASE_W-1:0]         phase,
    output logic        [OPERAND_W-1:0]       operand_i,
    output logic        [OPERAND_W-1:0]       operand_q,
    output logic        [AMP_W-1:0]           magnitude,
    output logic        [AMP_W-1:0]           reference
);

    localparam int PRODUCT_W  = OPERAND_W + TRIG_W;
    localparam int GRADIENT_W = ERROR_W + TRIG_W;
    localparam int DELAY      = 4;

    localparam logic [PRODUCT_W:0] ROUNDING = (PRODUCT_W+1)'(1 << 14);

    logic                                   clear;
    logic        [LANES-1:0][9:0]           table_phase;
    logic        [LANES-1:0][TRIG_W-1:0]    cosine;
    logic        [LANES-1:0][TRIG_W-1:0]    sine;
    logic        [LANES-1:0][PRODUCT_W-1:0] product_i;
    logic        [LANES-1:0][PRODUCT_W-1:0] product_q;
    logic        [PRODUCT_W:0]              estimate_sum [LANES];
    logic        [DELAY-1:0][LANES-1:0][TRIG_W-1:0] cosine_ref;
    logic        [DELAY-1:0][LANES-1:0][TRIG_W-1:0] sine_ref;
    logic        [LANES-1:0][GRADIENT_W-1:0] gradient_i;
    logic        [LANES-1:0][GRADIENT_W-1:0] gradient_q;
    logic signed [WEIGHT_W-1:0]             gradient_sum_i;
    logic signed [WEIGHT_W-1:0]             gradient_sum_q;
    logic signed [WEIGHT_W-1:0]             weight_i;
    logic signed [WEIGHT_W-1:0]             weight_q;
    logic signed [WEIGHT_W:0]               update_i;
    logic signed [WEIGHT_W:0]               update_q;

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
        .self_release  (self_release)
    );

    // ------------------------------------------------------------------------
    // Estimate synthesizer
    // ------------------------------------------------------------------------
    always_comb begin
        for (int k = 0; k < LANES; k++) begin
            estimate_sum[k] = (PRODUCT_W+1)'($signed(product_i[k])) + (PRODUCT_W+1)'($signed(product_q[k])) + ROUNDING;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cosine    <= '0;
            sine      <= '0;
            product_i <= '0;
            product_q <= '0;
            estimate  <= '0;
        end else begin
            for (int k = 0; k < LANES; k++) begin
                cosine[k]    <= cosine_lookup(table_phase[k]);
                sine[k]      <= sine_lookup(table_phase[k]);
                product_i[k] <= PRODUCT_W'($signed(operand_i)) * PRODUCT_W'($signed(cosine[k]));
                product_q[k] <= PRODUCT_W'($signed(operand_q)) * PRODUCT_W'($signed(sine[k]));
                estimate[k]  <= estimate_sum[k][PRODUCT_W -: EST_W];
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
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            gradient_i     <= '0;
            gradient_q     <= '0;
            gradient_sum_i <= '0;
            gradient_sum_q <= '0;
        end else begin
            for (int k = 0; k < LANES; k++) begin
                gradient_i[k] <= GRADIENT_W'($signed(error[k])) * GRADIENT_W'($signed(cosine_ref[DELAY-1][k]));
                gradient_q[k] <= GRADIENT_W'($signed(error[k])) * GRADIENT_W'($signed(sine_ref[DELAY-1][k]));
            end
            gradient_sum_i <= lane_sum(gradient_i);
            gradient_sum_q <= lane_sum(gradient_q);
        end
    end

    function automatic logic signed [WEIGHT_W-1:0] lane_sum(input logic [LANES-1:0][GRADIENT_W-1:0] term);
        lane_sum = '0;
        for (int k = 0; k < LANES; k++) begin
            lane_sum = lane_sum + WEIGHT_W'($signed(term[k]));
        end
    endfunction

    // ------------------------------------------------------------------------
    // Weight update
    // ------------------------------------------------------------------------
    assign update_i = (WEIGHT_W+1)'(weight_i) + (WEIGHT_W+1)'(gradient_sum_i >>> step);
    assign update_q = (WEIGHT_W+1)'(weight_q) + (WEIGHT_W+1)'(gradient_sum_q >>> step);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            weight_i <= '0;
            weight_q <= '0;
        end else if (start || clear) begin
            weight_i <= '0;
            weight_q <= '0;
        end else if (active) begin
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
