// ============================================================================
// nbic_nco.sv    Tone slot NCO with PI phase loop
// ============================================================================

module nbic_nco
    import nbic_pkg::*;
(
    input  logic                              clk,
    input  logic                              rst_n,
    input  logic                              active,
    input  logic                              start,
    input  logic                              clear,
    input  logic        [PHASE_W-1:0]         start_freq,
    input  logic        [15:0]                start_phase,
    input  logic signed [WEIGHT_W-1:0]        weight_q,
    input  logic        [4:0]                 kp,
    input  logic        [4:0]                 ki,
    output logic        [PHASE_W-1:0]         freq_sum,
    output logic        [PHASE_W-1:0]         phase,
    output logic        [LANES-1:0][9:0]      table_phase
);

    logic        [PHASE_W-1:0]    freq;
    logic signed [PHASE_W-1:0]    integrator;
    logic        [PHASE_W-1:0]    freq_eff;
    logic        [PHASE_W-1:0]    freq_eff5;
    logic        [LANES-1:1][PHASE_W-1:0] offset;
    logic        [PHASE_W-1:0]    lane_phase [LANES];
    logic signed [WEIGHT_W-1:0]   phase_correction;
    logic signed [WEIGHT_W-1:0]   integrator_shift;
    logic        [31:0]           integrator_bits;
    logic                         integrator_round;

    assign freq_sum         = freq + integrator;
    assign phase_correction = weight_q >>> kp;

    // The integrator step is rounded, not floored: a floor drifts I by half
    // an LSB each cycle, which beats the pull-in of small tones. The rounded
    // shift (WQ + 2^(ki-1)) >>> ki is taken as (WQ >>> ki) + WQ[ki-1], which
    // is exact for every ki and saves an adder ahead of the subtract.
    assign integrator_shift = weight_q >>> ki;
    assign integrator_bits  = {{(31-WEIGHT_W){weight_q[WEIGHT_W-1]}}, weight_q, 1'b0};
    assign integrator_round = integrator_bits[ki];

    // ------------------------------------------------------------------------
    // Phase loop
    // ------------------------------------------------------------------------
    // These registers are zero while the slot is inactive, so their enable is
    // start, clear or active and an idle slot is clock gated.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            freq       <= '0;
            integrator <= '0;
            phase      <= '0;
        end else if (start) begin
            freq       <= start_freq;
            integrator <= '0;
            phase      <= {start_phase, 8'h00};
        end else if (clear) begin
            freq       <= '0;
            integrator <= '0;
            phase      <= '0;
        end else if (active) begin
            integrator <= integrator - integrator_shift - PHASE_W'(integrator_round);
            phase      <= phase + freq_eff5 - phase_correction;
        end
    end

    // ------------------------------------------------------------------------
    // Effective frequency and lane offsets
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            freq_eff  <= '0;
            freq_eff5 <= '0;
            offset    <= '0;
        end else if (start || clear) begin
            freq_eff  <= '0;
            freq_eff5 <= '0;
            offset    <= '0;
        end else if (active) begin
            freq_eff  <= freq_sum;
            freq_eff5 <= freq_eff + (freq_eff << 2);
            offset[1] <= freq_eff;
            offset[2] <= freq_eff << 1;
            offset[3] <= freq_eff + (freq_eff << 1);
            offset[4] <= freq_eff << 2;
        end
    end

    // ------------------------------------------------------------------------
    // Table phases
    // ------------------------------------------------------------------------
    always_comb begin
        lane_phase[0] = phase;
        for (int k = 1; k < LANES; k++) begin
            lane_phase[k] = phase + offset[k];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            table_phase <= '0;
        end else begin
            for (int k = 0; k < LANES; k++) begin
                table_phase[k] <= lane_phase[k][PHASE_W-1 -: 10];
            end
        end
    end

endmodule
