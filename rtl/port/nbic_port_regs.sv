// ============================================================================
// nbic_port_regs.sv    Port register block and access handshake
// ============================================================================

module nbic_port_regs
    import nbic_pkg::*;
(
    input  logic                              clk,
    input  logic                              rst_n,

    // Access handshake from clk_core
    input  logic                              acc_req,
    input  logic                              acc_write,
    input  logic [7:0]                        acc_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    // Bits 15:14 belong to no register field
    input  logic [31:0]                       acc_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic                              acc_ack,
    output logic [31:0]                       acc_rdata,

    // Capture
    input  logic                              cap_done,
    input  logic                              cap_seq,
    input  logic                              capturing,
    output logic                              capture_arm,
    output logic                              capture_seq,

    // Slot status
    input  logic [SLOTS-1:0]                  slot_active,
    input  logic [SLOTS-1:0]                  slot_self_release,
    input  logic [SLOTS-1:0][4:0]             slot_step,
    input  logic [SLOTS-1:0][PHASE_W-1:0]     slot_freq,
    input  logic [SLOTS-1:0][OPERAND_W-1:0]   slot_operand_i,
    input  logic [SLOTS-1:0][OPERAND_W-1:0]   slot_operand_q,
    input  logic [SLOTS-1:0][AMP_W-1:0]       slot_magnitude,
    input  logic [SLOTS-1:0][AMP_W-1:0]       slot_reference,
    input  logic [SLOTS-1:0][PHASE_W-1:0]     slot_phase,

    // Slot control
    output logic [SLOTS-1:0]                  slot_start,
    output logic [SLOTS-1:0]                  slot_release,
    output logic [PHASE_W-1:0]                start_freq,
    output logic [15:0]                       start_phase,
    output logic [AMP_W-1:0]                  start_amp,

    // Configuration
    output logic                              bypass,
    output logic [4:0]                        step_acq,
    output logic [4:0]                        step_track,
    output logic [3:0]                        lock_interval,
    output logic [3:0]                        lock_tol,
    output logic [3:0]                        release_shift,
    output logic [3:0]                        release_count,
    output logic [AMP_W-1:0]                  release_min,
    output logic [4:0]                        kp,
    output logic [4:0]                        ki
);

    logic                  req_sync;
    logic                  execute;
    logic                  write_exec;
    logic [PHASE_W-1:0]    pick_freq;
    logic [15:0]           pick_phase;
    logic [AMP_W-1:0]      pick_amp;
    logic [PHASE_W-1:0]    cfg_freq;
    logic [15:0]           cfg_phase;
    logic [AMP_W-1:0]      cfg_amp;
    logic                  offer_result;
    logic                  offer_write;
    logic [3:0]            offer_slot;
    logic                  offer_set;
    logic                  offer_accept;
    logic [SLOTS-1:0]      slot_select;
    logic [4:0]            slot_group;
    logic [2:0]            slot_offset;
    logic [31:0]           read_value;
    logic [31:0]           reply;

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------
    nbic_sync #(
        .RESET_VALUE (1'b0)
    ) u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (acc_req),
        .q     (req_sync)
    );

    // acc_write, acc_addr and acc_wdata are held by clk_core from request to
    // acknowledge, so they are sampled only in the execute cycle.
    assign execute    = req_sync && !acc_ack;
    assign write_exec = execute && acc_write;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            acc_ack <= 1'b0;
        end else if (execute) begin
            acc_ack <= 1'b1;
        end else if (!req_sync) begin
            acc_ack <= 1'b0;
        end
    end

    // Read data has no reset: a read that executed just before a port reset
    // is still answered with its data while the core sees the old ack.
    always_ff @(posedge clk) begin
        if (execute) begin
            acc_rdata <= acc_write ? reply : read_value;
        end
    end

    // ------------------------------------------------------------------------
    // Offer
    // ------------------------------------------------------------------------
    assign offer_write = write_exec && (acc_addr == PORT_OFFER);
    assign offer_slot  = acc_wdata[3:0];
    assign offer_set   = acc_wdata[4];

    // A slot that releases itself in this cycle counts as free
    always_comb begin
        offer_accept = 1'b0;
        for (int s = 0; s < SLOTS; s++) begin
            slot_select[s] = (offer_slot == 4'(s));
            if (slot_select[s] && (!slot_active[s] || slot_self_release[s])) begin
                offer_accept = 1'b1;
            end
        end
    end

    assign slot_start  = (offer_write && offer_accept) ? slot_select : '0;
    assign start_freq  = offer_set ? cfg_freq : pick_freq;
    assign start_phase = offer_set ? cfg_phase : pick_phase;
    assign start_amp   = offer_set ? cfg_amp : pick_amp;

    assign reply = {31'd0, offer_write && offer_accept};

    // ------------------------------------------------------------------------
    // Strobes
    // ------------------------------------------------------------------------
    assign capture_arm = write_exec && (acc_addr == PORT_CAPTURE_ARM);
    assign capture_seq = acc_wdata[0];

    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            slot_release[s] = write_exec && (acc_addr == PORT_SLOT_BASE + PORT_SLOT_STRIDE * 8'(s) + 8'(SLOT_RELEASE));
        end
    end

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bypass        <= 1'b0;
            pick_freq     <= '0;
            pick_phase    <= '0;
            pick_amp      <= '0;
            cfg_freq      <= '0;
            cfg_phase     <= '0;
            cfg_amp       <= '0;
            offer_result  <= 1'b0;
            step_acq      <= STEP_RESET[4:0];
            step_track    <= STEP_RESET[12:8];
            lock_interval <= LOCK_RESET[3:0];
            lock_tol      <= LOCK_RESET[11:8];
            release_shift <= LOCK_RESET[19:16];
            release_count <= LOCK_RESET[27:24];
            release_min   <= RELEASE_MIN_RESET;
            kp            <= LOOP_RESET[4:0];
            ki            <= LOOP_RESET[12:8];
        end else if (write_exec) begin
            case (acc_addr)
                PORT_CONTROL: begin
                    bypass <= acc_wdata[0];
                end
                PORT_PICK_FREQ: begin
                    pick_freq <= acc_wdata[23:0];
                end
                PORT_PICK_AMPPH: begin
                    pick_amp   <= acc_wdata[13:0];
                    pick_phase <= acc_wdata[31:16];
                end
                PORT_CFG_FREQ: begin
                    cfg_freq <= acc_wdata[23:0];
                end
                PORT_CFG_AMPPH: begin
                    cfg_amp   <= acc_wdata[13:0];
                    cfg_phase <= acc_wdata[31:16];
                end
                PORT_OFFER: begin
                    offer_result <= offer_accept;
                end
                PORT_STEP: begin
                    step_acq   <= acc_wdata[4:0];
                    step_track <= acc_wdata[12:8];
                end
                PORT_LOCK: begin
                    lock_interval <= acc_wdata[3:0];
                    lock_tol      <= acc_wdata[11:8];
                    release_shift <= acc_wdata[19:16];
                    release_count <= acc_wdata[27:24];
                end
                PORT_RELEASE_MIN: begin
                    release_min <= acc_wdata[13:0];
                end
                PORT_LOOP: begin
                    kp <= acc_wdata[4:0];
                    ki <= acc_wdata[12:8];
                end
                default: begin
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Read multiplexer
    // ------------------------------------------------------------------------
    // Slot registers sit in groups of eight addresses
    assign slot_group  = acc_addr[7:3];
    assign slot_offset = acc_addr[2:0];

    always_comb begin
        read_value = '0;
        case (acc_addr)
            PORT_INFO: begin
                read_value[3:0]  = 4'(SLOTS);
                read_value[15:8] = PORT_VERSION;
            end
            PORT_CAPTURE_STATUS: begin
                read_value[2:0] = {capturing, cap_seq, cap_done};
            end
            PORT_CONTROL: begin
                read_value[0] = bypass;
            end
            PORT_PICK_FREQ: begin
                read_value[23:0] = pick_freq;
            end
            PORT_PICK_AMPPH: begin
                read_value[13:0]  = pick_amp;
                read_value[31:16] = pick_phase;
            end
            PORT_CFG_FREQ: begin
                read_value[23:0] = cfg_freq;
            end
            PORT_CFG_AMPPH: begin
                read_value[13:0]  = cfg_amp;
                read_value[31:16] = cfg_phase;
            end
            PORT_OFFER: begin
                read_value[0] = offer_result;
            end
            PORT_STEP: begin
                read_value[4:0]  = step_acq;
                read_value[12:8] = step_track;
            end
            PORT_LOCK: begin
                read_value[3:0]   = lock_interval;
                read_value[11:8]  = lock_tol;
                read_value[19:16] = release_shift;
                read_value[27:24] = release_count;
            end
            PORT_RELEASE_MIN: begin
                read_value[13:0] = release_min;
            end
            PORT_LOOP: begin
                read_value[4:0]  = kp;
                read_value[12:8] = ki;
            end
            default: begin
            end
        endcase

        for (int s = 0; s < SLOTS; s++) begin
            if (slot_group == 5'((PORT_SLOT_BASE >> 3) + 8'(s))) begin
                case (slot_offset)
                    SLOT_STATUS: begin
                        read_value[0]   = slot_active[s];
                        read_value[8:4] = slot_step[s];
                        read_value[9]   = (slot_step[s] == step_track);
                    end
                    SLOT_FREQ: begin
                        read_value[23:0] = slot_freq[s];
                    end
                    SLOT_WEIGHT: begin
                        read_value[15:0]  = 16'($signed(slot_operand_i[s]));
                        read_value[31:16] = 16'($signed(slot_operand_q[s]));
                    end
                    SLOT_AMP: begin
                        read_value[13:0]  = slot_magnitude[s];
                        read_value[29:16] = slot_reference[s];
                    end
                    SLOT_PHASE: begin
                        read_value[23:0] = slot_phase[s];
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

endmodule
