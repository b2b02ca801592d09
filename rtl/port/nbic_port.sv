// ============================================================================
// nbic_port.sv    Port partition with tone slots and capture
// ============================================================================

module nbic_port
    import nbic_pkg::*;
(
    input  logic                          clk_rx,
    input  logic                          rst_rx_n,

    // Symbols
    input  logic [BUS_W-1:0]              eq_sym,
    output logic [BUS_W-1:0]              fec_sym,

    // Capture buffer write
    output logic                          cap_wen,
    output logic [$clog2(CAP_WORDS)-1:0]  cap_waddr,
    output logic [BUS_W-1:0]              cap_wdata,

    // Register access
    input  logic                          acc_req,
    input  logic                          acc_write,
    input  logic [7:0]                    acc_addr,
    input  logic [31:0]                   acc_wdata,
    output logic                          acc_ack,
    output logic [31:0]                   acc_rdata,
    output logic                          cap_done,
    output logic                          cap_seq,

    // Test
    input  logic                          test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    // Scan enable and chain inputs are connected when the flow stitches the chains
    input  logic                          scan_en,
    input  logic [SCAN_CHAINS-1:0]        scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [SCAN_CHAINS-1:0]        scan_out
);

    localparam int ERROR_DIGITS = (ERROR_W + 1) / 2;

    logic                                   rst_n;
    logic                                   capture_arm;
    logic                                   capture_seq;
    logic                                   capturing;
    logic                                   bypass;
    logic [LANES-1:0][SYM_W-1:0]            residual;
    logic [SLOTS-1:0][LANES-1:0][ERROR_DIGITS-1:0][2:0] error_digits;
    logic [SLOTS-1:0][LANES-1:0][EST_W-1:0] estimate;

    logic [SLOTS-1:0]                       slot_start;
    logic [SLOTS-1:0]                       slot_release;
    logic [SLOTS-1:0]                       slot_active;
    logic [SLOTS-1:0]                       slot_self_release;
    logic [SLOTS-1:0][4:0]                  slot_step;
    logic [SLOTS-1:0][PHASE_W-1:0]          slot_freq;
    logic [SLOTS-1:0][OPERAND_W-1:0]        slot_operand_i;
    logic [SLOTS-1:0][OPERAND_W-1:0]        slot_operand_q;
    logic [SLOTS-1:0][AMP_W-1:0]            slot_magnitude;
    logic [SLOTS-1:0][AMP_W-1:0]            slot_reference;
    logic [SLOTS-1:0][PHASE_W-1:0]          slot_phase;
    logic [SLOTS-1:0]                       slot_half_decision;

    logic [PHASE_W-1:0]                     start_freq;
    logic [15:0]                            start_phase;
    logic [AMP_W-1:0]                       start_amp;
    logic [4:0]                             step_acq;
    logic [4:0]                             step_track;
    logic [3:0]                             lock_interval;
    logic [3:0]                             lock_tol;
    logic [3:0]                             release_shift;
    logic [3:0]                             release_count;
    logic [AMP_W-1:0]                       release_min;
    logic [4:0]                             kp;
    logic [4:0]                             ki;

    assign scan_out = '0;
    assign fec_sym  = residual;

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------
    nbic_reset_sync u_reset_sync (
        .clk         (clk_rx),
        .rst_n_async (rst_rx_n),
        .test_mode   (test_mode),
        .rst_n       (rst_n)
    );

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    nbic_port_regs u_regs (
        .clk               (clk_rx),
        .rst_n             (rst_n),
        .acc_req           (acc_req),
        .acc_write         (acc_write),
        .acc_addr          (acc_addr),
        .acc_wdata         (acc_wdata),
        .acc_ack           (acc_ack),
        .acc_rdata         (acc_rdata),
        .cap_done          (cap_done),
        .cap_seq           (cap_seq),
        .capturing         (capturing),
        .capture_arm       (capture_arm),
        .capture_seq       (capture_seq),
        .slot_active       (slot_active),
        .slot_self_release (slot_self_release),
        .slot_step         (slot_step),
        .slot_freq         (slot_freq),
        .slot_operand_i    (slot_operand_i),
        .slot_operand_q    (slot_operand_q),
        .slot_magnitude    (slot_magnitude),
        .slot_reference    (slot_reference),
        .slot_phase        (slot_phase),
        .slot_start        (slot_start),
        .slot_release      (slot_release),
        .start_freq        (start_freq),
        .start_phase       (start_phase),
        .start_amp         (start_amp),
        .bypass            (bypass),
        .step_acq          (step_acq),
        .step_track        (step_track),
        .lock_interval     (lock_interval),
        .lock_tol          (lock_tol),
        .release_shift     (release_shift),
        .release_count     (release_count),
        .release_min       (release_min),
        .kp                (kp),
        .ki                (ki)
    );

    // ------------------------------------------------------------------------
    // Tone slots
    // ------------------------------------------------------------------------
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        nbic_tone_slot u_slot (
            .clk           (clk_rx),
            .rst_n         (rst_n),
            .start         (slot_start[s]),
            .release_write (slot_release[s]),
            .start_freq    (start_freq),
            .start_phase   (start_phase),
            .start_amp     (start_amp),
            .kp            (kp),
            .ki            (ki),
            .step_acq      (step_acq),
            .step_track    (step_track),
            .lock_interval (lock_interval),
            .lock_tol      (lock_tol),
            .release_shift (release_shift),
            .release_count (release_count),
            .release_min   (release_min),
            .error_digits  (error_digits[s]),
            .estimate      (estimate[s]),
            .active        (slot_active[s]),
            .self_release  (slot_self_release[s]),
            .step          (slot_step[s]),
            .freq_sum      (slot_freq[s]),
            .phase         (slot_phase[s]),
            .operand_i     (slot_operand_i[s]),
            .operand_q     (slot_operand_q[s]),
            .magnitude     (slot_magnitude[s]),
            .reference     (slot_reference[s]),
            .half_decision (slot_half_decision[s])
        );
    end

    // ------------------------------------------------------------------------
    // Subtract and slice
    // ------------------------------------------------------------------------
    nbic_subtract_slice u_subtract (
        .clk           (clk_rx),
        .bypass        (bypass),
        .symbol        (eq_sym),
        .estimate      (estimate),
        .half_decision (slot_half_decision),
        .residual      (residual),
        .error_digits  (error_digits)
    );

    // ------------------------------------------------------------------------
    // Capture
    // ------------------------------------------------------------------------
    nbic_capture_writer u_capture (
        .clk       (clk_rx),
        .rst_n     (rst_n),
        .arm       (capture_arm),
        .arm_seq   (capture_seq),
        .residual  (residual),
        .cap_wen   (cap_wen),
        .cap_waddr (cap_waddr),
        .cap_wdata (cap_wdata),
        .cap_done  (cap_done),
        .cap_seq   (cap_seq),
        .capturing (capturing)
    );

endmodule
