// ============================================================================
// nbic_sweep_ctrl.sv    Grid load, capture arms and pass scheduling
// ============================================================================

module nbic_sweep_ctrl
    import nbic_pkg::*;
(
    input  logic                         clk,
    input  logic                         rst_n,

    input  logic                         run,
    input  logic                         single,
    input  logic                         load_pending,
    output logic                         load_take,
    output logic                         sweep_start,
    input  logic [PHASE_W-1:0]           grid_base,
    input  logic [PHASE_W-1:0]           grid_step,
    input  logic [PORTS-1:0]             port_enable,
    output logic                         sweeping,
    output logic                         loading,
    output logic [15:0]                  sweep_count,
    output logic [31:0]                  sweep_cycles,
    output logic [PORTS-1:0]             average_valid,
    output logic [PORTS-1:0]             skipped,

    output logic                         cordic_start,
    output logic [15:0]                  cordic_theta,
    input  logic                         cordic_done,
    input  logic signed [17:0]           cordic_cosine,
    output logic                         load_write,
    output logic [7:0]                   load_address,
    output logic [COEF_W-1:0]            load_coef,

    input  logic                         picker_busy,
    input  logic [1:0]                   list_valid,

    input  logic [PORTS-1:0]             port_in_reset,
    input  logic [PORTS-1:0]             port_lost,
    input  logic [PORTS-1:0]             capture_done,
    input  logic [PORTS-1:0]             capture_seq,
    output logic [PORTS-1:0]             arm_request,
    output logic [PORTS-1:0]             arm_seq,
    input  logic [PORTS-1:0]             arm_done,
    input  logic [PORTS-1:0][3:0]        arm_status,
    output logic [PORTS-1:0]             mark_lost,

    output logic                         pass_start,
    output logic [1:0]                   pass_index,
    output logic [1:0]                   pass_valid,
    output logic [1:0]                   pass_average_valid,
    input  logic                         engine_busy,
    input  logic                         pass_done
);

    typedef enum logic [1:0] {
        IDLE,
        LOAD,
        SWEEP
    } mode_t;

    typedef enum logic [2:0] {
        ARM_IDLE,
        ARM_REQUEST,
        ARM_WAIT,
        ARM_CAPTURED,
        ARM_SKIPPED
    } arm_t;

    mode_t       mode;
    logic        single_pending;
    logic        boundary;
    logic        begin_load;
    logic        begin_sweep;

    assign boundary    = (mode == IDLE) && !picker_busy && (list_valid == '0);
    assign begin_load  = boundary && load_pending;
    assign begin_sweep = boundary && !load_pending && (run || single_pending);
    assign load_take   = begin_load;
    assign sweep_start = begin_sweep;
    assign sweeping    = (mode == SWEEP);
    assign loading     = (mode == LOAD);

    // single is registered after its write, so a request that arrives in a
    // start cycle was written in the cycle before and is taken by that start.
    // One written in the start cycle arrives a cycle later and is kept.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            single_pending <= 1'b0;
        end else if (begin_sweep) begin
            single_pending <= 1'b0;
        end else if (single) begin
            single_pending <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Coefficient load
    // ------------------------------------------------------------------------
    logic                load_launched;
    logic                load_init;
    logic [7:0]          load_bin;
    logic [PHASE_W-1:0]  load_frequency;
    logic                load_end;
    logic signed [18:0]  cosine_rounded;

    assign load_end     = (mode == LOAD) && cordic_done && (load_bin == 8'(BINS - 1));
    assign cordic_start = (mode == LOAD) && !load_launched && !load_init;
    assign cordic_theta = load_frequency[PHASE_W-1:8];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            load_launched <= 1'b0;
        end else if (cordic_done) begin
            load_launched <= 1'b0;
        end else if (cordic_start) begin
            load_launched <= 1'b1;
        end
    end

    // The active grid is copied on the edge that ends the take cycle, so the
    // first bin frequency is taken one cycle later.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            load_init <= 1'b0;
        end else begin
            load_init <= begin_load;
        end
    end

    always_ff @(posedge clk) begin
        if (load_init) begin
            load_bin       <= '0;
            load_frequency <= grid_base;
        end else if ((mode == LOAD) && cordic_done) begin
            load_bin       <= load_bin + 8'd1;
            load_frequency <= load_frequency + grid_step;
        end
    end

    assign cosine_rounded = (19'(cordic_cosine) + 19'sd1) >>> 1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            load_write <= 1'b0;
        end else begin
            load_write <= (mode == LOAD) && cordic_done;
        end
    end

    always_ff @(posedge clk) begin
        if ((mode == LOAD) && cordic_done) begin
            load_address <= load_bin;
            if (cosine_rounded > 19'sd32767) begin
                load_coef <= 16'sh7FFF;
            end else if (cosine_rounded < -19'sd32768) begin
                load_coef <= 16'sh8000;
            end else begin
                load_coef <= cosine_rounded[15:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Capture arms, one unit per engine
    // ------------------------------------------------------------------------
    logic             arm_begin;
    logic [1:0]       arm_pass;
    logic             arming;
    arm_t [1:0]       arm_state;
    logic [1:0]       saw_low;
    logic [1:0][9:0]  wait_count;
    logic [PORTS-1:0] sequence_bit;
    logic [1:0][2:0]  arm_port;
    logic [1:0]       arm_finished;
    logic [1:0]       arm_captured;

    always_comb begin
        arm_request = '0;
        for (int e = 0; e < 2; e++) begin
            arm_port[e]     = {e[0], arm_pass};
            arm_finished[e] = (arm_state[e] == ARM_CAPTURED) || (arm_state[e] == ARM_SKIPPED);
            arm_captured[e] = (arm_state[e] == ARM_CAPTURED);
            arm_request[arm_port[e]] = (arm_state[e] == ARM_REQUEST);
        end
    end

    assign arm_seq = ~sequence_bit;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            arm_state    <= {ARM_IDLE, ARM_IDLE};
            sequence_bit <= '0;
            mark_lost    <= '0;
        end else begin
            mark_lost <= '0;
            for (int e = 0; e < 2; e++) begin
                case (arm_state[e])
                    ARM_REQUEST: begin
                        if (arm_done[arm_port[e]]) begin
                            if (arm_status[arm_port[e]] == STATUS_OK) begin
                                arm_state[e] <= ARM_WAIT;
                                sequence_bit[arm_port[e]] <= !sequence_bit[arm_port[e]];
                            end else begin
                                arm_state[e] <= ARM_SKIPPED;
                            end
                        end
                    end
                    ARM_WAIT: begin
                        if (port_in_reset[arm_port[e]]) begin
                            arm_state[e] <= ARM_SKIPPED;
                        end else if (wait_count[e] == 10'(CAPTURE_TIMEOUT)) begin
                            arm_state[e] <= ARM_SKIPPED;
                            mark_lost[arm_port[e]] <= 1'b1;
                        end else if (saw_low[e] && capture_done[arm_port[e]]
                                     && (capture_seq[arm_port[e]] == sequence_bit[arm_port[e]])) begin
                            arm_state[e] <= ARM_CAPTURED;
                        end
                    end
                    default: begin
                        if (pass_start) begin
                            arm_state[e] <= ARM_IDLE;
                        end
                    end
                endcase
                if (arm_begin) begin
                    if (port_enable[arm_port[e]] && !port_lost[arm_port[e]]) begin
                        arm_state[e] <= ARM_REQUEST;
                    end else begin
                        arm_state[e] <= ARM_SKIPPED;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < 2; e++) begin
            if (arm_state[e] != ARM_WAIT) begin
                saw_low[e]    <= 1'b0;
                wait_count[e] <= '0;
            end else begin
                wait_count[e] <= wait_count[e] + 10'd1;
                if (!capture_done[arm_port[e]]) begin
                    saw_low[e] <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Passes
    // ------------------------------------------------------------------------
    logic             pass_ready;
    logic [1:0]       run_pass;
    logic             sweep_end;
    logic [31:0]      cycle_count;

    assign pass_ready = (mode == SWEEP) && arming && (arm_finished == 2'b11)
                        && !engine_busy && !pass_start && (list_valid == '0);
    assign sweep_end  = (mode == SWEEP) && pass_done && (run_pass == 2'd3);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mode        <= IDLE;
            arm_begin   <= 1'b0;
            arming      <= 1'b0;
            pass_start  <= 1'b0;
            sweep_count <= '0;
        end else begin
            arm_begin  <= 1'b0;
            pass_start <= pass_ready;
            if (begin_load) begin
                mode <= LOAD;
            end else if (load_end) begin
                mode <= IDLE;
            end else if (begin_sweep) begin
                mode      <= SWEEP;
                arm_begin <= 1'b1;
                arming    <= 1'b1;
            end else if (pass_ready && (arm_pass != 2'd3)) begin
                arm_begin <= 1'b1;
            end else if (pass_ready) begin
                arming <= 1'b0;
            end else if (sweep_end) begin
                mode        <= IDLE;
                sweep_count <= sweep_count + 16'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (begin_sweep) begin
            arm_pass <= '0;
        end else if (pass_ready) begin
            run_pass           <= arm_pass;
            pass_index         <= arm_pass;
            pass_valid         <= arm_captured;
            pass_average_valid <= {average_valid[{1'b1, arm_pass}], average_valid[{1'b0, arm_pass}]};
            if (arm_pass != 2'd3) begin
                arm_pass <= arm_pass + 2'd1;
            end
        end
    end

    // Average-valid and skip flags
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            average_valid <= '0;
            skipped       <= '0;
        end else if (begin_load) begin
            average_valid <= '0;
        end else begin
            if (pass_ready) begin
                skipped[{1'b0, arm_pass}] <= !arm_captured[0];
                skipped[{1'b1, arm_pass}] <= !arm_captured[1];
            end
            if (pass_done) begin
                average_valid[{1'b0, run_pass}] <= average_valid[{1'b0, run_pass}] || pass_valid[0];
                average_valid[{1'b1, run_pass}] <= average_valid[{1'b1, run_pass}] || pass_valid[1];
            end
        end
    end

    // Sweep cycles, counted from the first arm request
    always_ff @(posedge clk) begin
        if (arm_begin && (arm_pass == '0)) begin
            cycle_count <= '0;
        end else if (mode == SWEEP) begin
            cycle_count <= cycle_count + 32'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sweep_cycles <= '0;
        end else if (sweep_end) begin
            sweep_cycles <= cycle_count + 32'd1;
        end
    end

endmodule
