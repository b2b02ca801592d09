// ============================================================================
// nbic_picker_back.sv    Peak amplitude, phase and slot offers
// ============================================================================

module nbic_picker_back
    import nbic_pkg::*;
(
    input  logic                                  clk,
    input  logic                                  rst_n,
    input  logic [PHASE_W-1:0]                    grid_base,
    input  logic [PHASE_W-1:0]                    grid_step,
    input  logic [PHASE_W-1:0]                    peak_distance,
    input  logic [15:0]                           amp_scale,

    input  logic [1:0]                            list_valid,
    input  logic [1:0][2:0]                       list_port,
    input  logic [1:0][SLOTS-1:0]                 list_entry_valid,
    input  logic [1:0][SLOTS-1:0][7:0]            list_bin,
    input  logic [1:0][SLOTS-1:0][STATE_W-1:0]    list_s0,
    input  logic [1:0][SLOTS-1:0][STATE_W-1:0]    list_s1,
    output logic                                  list_take,
    output logic                                  busy,

    output logic [PORTS-1:0]                      access_request,
    output logic                                  access_write,
    output logic [7:0]                            access_address,
    output logic [31:0]                           access_data,
    input  logic [PORTS-1:0]                      access_done,
    input  logic [PORTS-1:0][3:0]                 access_status,
    input  logic [PORTS-1:0][31:0]                access_rdata,

    output logic                                  cordic_start,
    output logic                                  cordic_vector,
    output logic [15:0]                           cordic_theta,
    output logic signed [27:0]                    cordic_re,
    output logic signed [27:0]                    cordic_im,
    input  logic                                  cordic_done,
    input  logic signed [17:0]                    cordic_cosine,
    input  logic signed [17:0]                    cordic_sine,
    input  logic signed [27:0]                    cordic_magnitude,
    input  logic [15:0]                           cordic_phase,

    output logic                                  offer_made,
    output logic                                  offer_accepted
);

    localparam int CANDIDATES = 2 * SLOTS;
    localparam int INDEX_W    = $clog2(CANDIDATES);

    typedef enum logic [3:0] {
        IDLE,
        SELECT,
        GRID,
        READ_STATUS,
        READ_FREQ,
        COMPARE,
        ROTATE,
        PRODUCT_RE,
        PRODUCT_IM,
        VECTOR,
        PRODUCT_AMP,
        WRITE_FREQ,
        WRITE_AMPPH,
        WRITE_OFFER
    } step_t;

    step_t                          step;
    logic                           launched;

    // ------------------------------------------------------------------------
    // Candidate copies
    // ------------------------------------------------------------------------
    logic [1:0][2:0]                port_copy;
    logic [CANDIDATES-1:0]          candidate_valid;
    logic [CANDIDATES-1:0][7:0]     candidate_bin;
    logic [CANDIDATES-1:0][STATE_W-1:0] candidate_s0;
    logic [CANDIDATES-1:0][STATE_W-1:0] candidate_s1;
    logic [INDEX_W:0]               cursor;
    logic [INDEX_W-1:0]             cursor_index;
    logic                           cursor_engine;
    logic [2:0]                     port;
    logic [7:0]                     bin;
    logic signed [STATE_W-1:0]      s0;
    logic signed [STATE_W-1:0]      s1;

    assign list_take = (step == IDLE) && (list_valid == 2'b11);
    assign busy      = (step != IDLE);

    always_ff @(posedge clk) begin
        if (list_take) begin
            port_copy       <= list_port;
            candidate_valid <= list_entry_valid;
            candidate_bin   <= list_bin;
            candidate_s0    <= list_s0;
            candidate_s1    <= list_s1;
        end
    end

    assign cursor_index  = cursor[INDEX_W-1:0];
    assign cursor_engine = (cursor_index >= INDEX_W'(SLOTS));
    assign bin           = candidate_bin[cursor_index];
    assign s0            = candidate_s0[cursor_index];
    assign s1            = candidate_s1[cursor_index];

    // The candidate's port is held in a register, since it selects the
    // agent replies at the start of the slot survey paths.
    always_ff @(posedge clk) begin
        if (step == SELECT) begin
            port <= port_copy[cursor_engine];
        end
    end

    // ------------------------------------------------------------------------
    // Shift-and-add multiplier
    // ------------------------------------------------------------------------
    logic                           multiply_start;
    logic signed [27:0]             multiplicand;
    logic signed [23:0]             multiplier;
    logic                           multiply_busy;
    logic                           multiply_done;
    logic                           multiply_sign;
    logic [4:0]                     multiply_count;
    logic signed [27:0]             factor;
    logic signed [28:0]             partial;
    logic [23:0]                    partial_low;
    logic signed [28:0]             addend;
    logic                           carry;
    logic signed [28:0]             sum;
    logic signed [51:0]             product;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            multiply_busy <= 1'b0;
            multiply_done <= 1'b0;
        end else begin
            multiply_done <= multiply_busy && (multiply_count == 5'd23);
            if (multiply_start) begin
                multiply_busy <= 1'b1;
            end else if (multiply_count == 5'd23) begin
                multiply_busy <= 1'b0;
            end
        end
    end

    // The partial sum shifts right past a fixed 29-bit adder, and the
    // multiplier bits leave partial_low as the product bits enter it. The
    // addend of each step is prepared in the step before, and the sign bit
    // of the multiplier carries negative weight.
    assign multiply_sign = (multiply_count == 5'd22);
    assign sum           = partial + addend + 29'(carry);

    always_ff @(posedge clk) begin
        if (multiply_start) begin
            multiply_count <= '0;
            factor         <= multiplicand;
            addend         <= multiplier[0] ? 29'(multiplicand) : '0;
            carry          <= 1'b0;
            partial        <= '0;
            partial_low    <= multiplier;
        end else if (multiply_busy) begin
            multiply_count <= multiply_count + 5'd1;
            addend         <= {29{partial_low[1]}} & ({29{multiply_sign}} ^ 29'(factor));
            carry          <= partial_low[1] && multiply_sign;
            partial        <= sum >>> 1;
            partial_low    <= {sum[0], partial_low[23:1]};
        end
    end

    assign product = {partial[27:0], partial_low};

    // ------------------------------------------------------------------------
    // Candidate state
    // ------------------------------------------------------------------------
    logic [PHASE_W-1:0]             frequency;
    logic [3:0]                     slot;
    logic                           slot_active;
    logic                           free_found;
    logic [3:0]                     free_slot;
    logic [PHASE_W-1:0]             distance_forward;
    logic [PHASE_W-1:0]             distance_backward;
    logic [PHASE_W-1:0]             distance_abs;
    logic signed [27:0]             product_scaled;
    logic [AMP_W-1:0]               amplitude;
    logic                           access_step;
    logic                           answer_taken;
    logic                           answered;
    logic                           answer_ok;
    logic [PHASE_W-1:0]             reply;
    logic                           last_slot;

    assign access_step = (step == READ_STATUS) || (step == READ_FREQ)
                         || (step == WRITE_FREQ) || (step == WRITE_AMPPH)
                         || (step == WRITE_OFFER);
    assign last_slot   = (slot == 4'(SLOTS - 1));

    // Agent replies are registered before any decision. The request drops in
    // the cycle after the answer, as the agent expects.
    assign answer_taken = access_step && !answered && access_done[port];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            answered <= 1'b0;
        end else begin
            answered <= answer_taken;
        end
    end

    always_ff @(posedge clk) begin
        if (answer_taken) begin
            answer_ok <= (access_status[port] == STATUS_OK);
            reply     <= access_rdata[port][PHASE_W-1:0];
        end
    end

    // Distance to an active slot, taken while the frequency read is answered
    assign distance_forward  = frequency - reply;
    assign distance_backward = reply - frequency;

    always_ff @(posedge clk) begin
        if ((step == READ_FREQ) && answered) begin
            distance_abs <= distance_forward[PHASE_W-1] ? distance_backward : distance_forward;
        end
    end

    assign product_scaled = product[43:16];

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    step_t next_step;
    logic  conflict;
    logic  multiply_step;
    logic  cordic_step;

    assign conflict      = slot_active && (distance_abs < peak_distance);
    assign multiply_step = (step == GRID) || (step == PRODUCT_RE)
                           || (step == PRODUCT_IM) || (step == PRODUCT_AMP);
    assign cordic_step   = (step == ROTATE) || (step == VECTOR);

    always_comb begin
        next_step = step;
        case (step)
            IDLE: begin
                if (list_take) begin
                    next_step = SELECT;
                end
            end
            SELECT: begin
                if (cursor[INDEX_W]) begin
                    next_step = IDLE;
                end else if (candidate_valid[cursor_index]) begin
                    next_step = GRID;
                end
            end
            GRID, PRODUCT_RE, PRODUCT_IM, PRODUCT_AMP: begin
                if (multiply_done) begin
                    next_step = step_t'(step + 4'd1);
                end
            end
            ROTATE, VECTOR: begin
                if (cordic_done) begin
                    next_step = step_t'(step + 4'd1);
                end
            end
            READ_STATUS: begin
                if (answered) begin
                    next_step = answer_ok ? READ_FREQ : SELECT;
                end
            end
            READ_FREQ: begin
                if (answered) begin
                    next_step = answer_ok ? COMPARE : SELECT;
                end
            end
            COMPARE: begin
                if (conflict) begin
                    next_step = SELECT;
                end else if (!last_slot) begin
                    next_step = READ_STATUS;
                end else if (free_found || !slot_active) begin
                    next_step = ROTATE;
                end else begin
                    next_step = SELECT;
                end
            end
            WRITE_FREQ, WRITE_AMPPH: begin
                if (answered) begin
                    next_step = answer_ok ? step_t'(step + 4'd1) : SELECT;
                end
            end
            default: begin
                if (answered) begin
                    next_step = SELECT;
                end
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            step     <= IDLE;
            launched <= 1'b0;
            cursor   <= '0;
        end else begin
            step     <= next_step;
            launched <= (multiply_step || cordic_step) && (next_step == step);
            if (step == IDLE) begin
                cursor <= '0;
            end else if ((next_step == SELECT) && ((step != SELECT) || !candidate_valid[cursor_index])) begin
                cursor <= cursor + 1'b1;
            end
        end
    end

    // Slot survey
    always_ff @(posedge clk) begin
        if (step == GRID) begin
            slot       <= '0;
            free_found <= 1'b0;
        end else if ((step == READ_STATUS) && answered) begin
            slot_active <= reply[0];
        end else if (step == COMPARE) begin
            slot <= slot + 4'd1;
            if (!free_found && !slot_active) begin
                free_found <= 1'b1;
                free_slot  <= slot;
            end
        end
    end

    // Arithmetic results
    // The grid frequency and the real part are each added in two halves on
    // consecutive cycles. The product holds through the second, because the
    // next multiply starts no earlier than that cycle.
    logic                           frequency_high;
    logic                           real_high;
    logic                           half_carry;
    logic signed [27:0]             s0_wide;

    assign s0_wide = 28'(s0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frequency_high <= 1'b0;
            real_high      <= 1'b0;
        end else begin
            frequency_high <= multiply_done && (step == GRID);
            real_high      <= multiply_done && (step == PRODUCT_RE);
        end
    end

    always_ff @(posedge clk) begin
        if (multiply_done) begin
            case (step)
                GRID: begin
                    {half_carry, frequency[11:0]} <= {1'b0, grid_base[11:0]} + {1'b0, product[11:0]};
                end
                PRODUCT_RE: begin
                    {half_carry, cordic_re[13:0]} <= {1'b0, s0_wide[13:0]} + {1'b0, ~product_scaled[13:0]} + 15'd1;
                end
                PRODUCT_IM: begin
                    cordic_im <= product_scaled;
                end
                default: begin
                    amplitude <= (product[51:30] != '0) ? '1 : product[29:16];
                end
            endcase
        end
        if (frequency_high) begin
            frequency[23:12] <= grid_base[23:12] + product[23:12] + 12'(half_carry);
        end
        if (real_high) begin
            cordic_re[27:14] <= s0_wide[27:14] + ~product_scaled[27:14] + 14'(half_carry);
        end
    end

    // Operands
    assign multiply_start = multiply_step && !launched;

    always_comb begin
        case (step)
            GRID: begin
                multiplicand = 28'({4'd0, grid_step});
                multiplier   = 24'({16'd0, bin});
            end
            PRODUCT_RE: begin
                multiplicand = 28'(cordic_cosine);
                multiplier   = s1;
            end
            PRODUCT_IM: begin
                multiplicand = 28'(cordic_sine);
                multiplier   = s1;
            end
            default: begin
                multiplicand = cordic_magnitude;
                multiplier   = 24'({8'd0, amp_scale});
            end
        endcase
    end

    assign cordic_start  = cordic_step && !launched;
    assign cordic_vector = (step == VECTOR);
    assign cordic_theta  = frequency[PHASE_W-1:8];

    // ------------------------------------------------------------------------
    // Port accesses
    // ------------------------------------------------------------------------
    assign access_request = (access_step && !answered) ? (PORTS'(1) << port) : '0;
    assign access_write   = (step == WRITE_FREQ) || (step == WRITE_AMPPH) || (step == WRITE_OFFER);

    always_comb begin
        case (step)
            READ_STATUS: begin
                access_address = PORT_SLOT_BASE + {slot[3:0], 3'd0} + 8'(SLOT_STATUS);
                access_data    = '0;
            end
            READ_FREQ: begin
                access_address = PORT_SLOT_BASE + {slot[3:0], 3'd0} + 8'(SLOT_FREQ);
                access_data    = '0;
            end
            WRITE_FREQ: begin
                access_address = PORT_PICK_FREQ;
                access_data    = 32'(frequency);
            end
            WRITE_AMPPH: begin
                access_address = PORT_PICK_AMPPH;
                access_data    = {cordic_phase, 2'b00, amplitude};
            end
            default: begin
                access_address = PORT_OFFER;
                access_data    = {27'd0, 1'b0, free_slot};
            end
        endcase
    end

    assign offer_made     = (step == WRITE_OFFER) && answered;
    assign offer_accepted = offer_made && answer_ok && reply[0];

endmodule
