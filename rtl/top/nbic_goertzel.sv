// ============================================================================
// nbic_goertzel.sv    Goertzel engine, bin power and averaging
// ============================================================================

module nbic_goertzel
    import nbic_pkg::*;
(
    input  logic                         clk,
    input  logic                         rst_n,

    input  logic                         pass_start,
    input  logic [1:0]                   pass_port,
    input  logic                         port_valid,
    input  logic                         average_valid,
    input  logic [7:0]                   pass_words,
    input  logic [7:0]                   bin_last,
    input  logic [2:0]                   average_shift,
    output logic                         pass_busy,
    output logic                         pass_done,

    input  logic                         load_write,
    input  logic [7:0]                   load_address,
    input  logic [COEF_W-1:0]            load_coef,

    output logic                         state_enable,
    output logic                         state_write,
    output logic [7:0]                   state_address,
    output logic [63:0]                  state_write_data,
    input  logic [63:0]                  state_read_data,

    output logic [3:0]                   capture_enable,
    output logic [6:0]                   capture_address,
    input  logic [3:0][BUS_W-1:0]        capture_data,

    output logic [3:0]                   power_enable,
    output logic                         power_write,
    output logic [7:0]                   power_address,
    output logic [POWER_W-1:0]           power_write_data,
    input  logic [3:0][POWER_W-1:0]      power_read_data,

    input  logic                         host_request,
    input  logic [1:0]                   host_port,
    input  logic [7:0]                   host_bin,
    output logic                         host_done,
    output logic [POWER_W-1:0]           host_data,

    output logic                         stream_valid,
    output logic                         stream_enable,
    output logic                         stream_last,
    output logic [7:0]                   stream_bin,
    output logic [POWER_W-1:0]           stream_power,
    output logic [POWER_W-1:0]           stream_average,
    output logic [STATE_W-1:0]           stream_s0,
    output logic [STATE_W-1:0]           stream_s1
);

    typedef enum logic [1:0] {
        IDLE,
        FETCH_READ,
        FETCH_LOAD,
        RUN
    } schedule_t;

    typedef struct packed {
        logic [7:0] bin;
        logic       last;
        logic       final_bin;
    } tag_t;

    // ------------------------------------------------------------------------
    // Scheduler
    // ------------------------------------------------------------------------
    schedule_t          schedule;
    logic               issuing;
    logic               prepare_read;
    logic [1:0]         port;
    logic               port_ok;
    logic               average_ok;
    logic [2:0]         shift;
    logic [9:0]         symbol;
    logic [9:0]         symbol_last;
    logic [7:0]         bin;
    logic [2:0]         lane;
    logic [6:0]         word;
    logic [BUS_W-1:0]   word_data;
    logic signed [5:0]  sample;
    logic               read_now;
    logic               bin_wrap;
    logic               symbol_wrap;

    assign pass_busy   = (schedule != IDLE);
    assign read_now    = issuing && prepare_read;
    assign bin_wrap    = (bin == bin_last);
    assign symbol_wrap = (symbol == symbol_last);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            schedule     <= IDLE;
            issuing      <= 1'b0;
            prepare_read <= 1'b0;
        end else begin
            prepare_read <= !prepare_read;
            case (schedule)
                IDLE: begin
                    if (pass_start) begin
                        schedule <= FETCH_READ;
                    end
                end
                FETCH_READ: begin
                    schedule <= FETCH_LOAD;
                end
                FETCH_LOAD: begin
                    schedule     <= RUN;
                    issuing      <= 1'b1;
                    prepare_read <= 1'b1;
                end
                default: begin
                    if (read_now && bin_wrap && symbol_wrap) begin
                        issuing <= 1'b0;
                    end
                    if (pass_done) begin
                        schedule <= IDLE;
                    end
                end
            endcase
        end
    end

    // Pass settings
    always_ff @(posedge clk) begin
        if (pass_start && (schedule == IDLE)) begin
            port        <= pass_port;
            port_ok     <= port_valid;
            average_ok  <= average_valid;
            shift       <= average_shift;
            symbol_last <= 10'({pass_words, 2'b00}) + 10'(pass_words) - 10'd1;
        end
    end

    // Symbol and bin counters
    always_ff @(posedge clk) begin
        if (schedule == FETCH_LOAD) begin
            symbol <= '0;
            bin    <= '0;
            lane   <= '0;
            word   <= '0;
        end else if (read_now) begin
            if (!bin_wrap) begin
                bin <= bin + 8'd1;
            end else begin
                bin    <= '0;
                symbol <= symbol + 10'd1;
                if (lane == 3'd4) begin
                    lane <= '0;
                    word <= word + 7'd1;
                end else begin
                    lane <= lane + 3'd1;
                end
            end
        end
    end

    // Capture word fetch
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            capture_enable <= '0;
        end else if (pass_start && (schedule == IDLE)) begin
            capture_enable <= 4'(1) << pass_port;
        end else if (read_now && (lane == 3'd4) && (bin == '0)) begin
            capture_enable <= 4'(1) << port;
        end else begin
            capture_enable <= '0;
        end
    end

    always_ff @(posedge clk) begin
        if (pass_start && (schedule == IDLE)) begin
            capture_address <= '0;
        end else if (read_now && (lane == 3'd4) && (bin == '0)) begin
            capture_address <= word + 7'd1;
        end
    end

    // The next word was read at least 30 cycles earlier and rdata_out holds it
    always_ff @(posedge clk) begin
        if ((schedule == FETCH_LOAD) || (read_now && bin_wrap && (lane == 3'd4))) begin
            word_data <= capture_data[port];
        end
    end

    assign sample = port_ok ? $signed(word_data[SYM_W*lane + 4 +: 6]) : 6'sd0;

    // ------------------------------------------------------------------------
    // Stage tags
    // ------------------------------------------------------------------------
    // Bins arrive every second cycle, so each tag register holds for two
    // cycles and is refreshed from the one before at half rate.
    logic [12:0]        valid;
    tag_t               tag_read;
    tag_t               tag_sum;
    tag_t               tag_write;
    tag_t               tag_square;
    tag_t               tag_clamp;
    tag_t               tag_stream;
    tag_t               tag_out;
    logic               first_read;
    logic signed [5:0]  sample_read;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid <= '0;
        end else begin
            valid <= {valid[11:0], read_now};
        end
    end

    always_ff @(posedge clk) begin
        if (read_now) begin
            tag_read.bin       <= bin;
            tag_read.last      <= symbol_wrap;
            tag_read.final_bin <= symbol_wrap && bin_wrap;
            first_read         <= (symbol == '0);
            sample_read        <= sample;
        end
    end

    always_ff @(posedge clk) begin
        if (valid[1]) begin
            tag_sum <= tag_read;
        end
        if (valid[3]) begin
            tag_write <= tag_sum;
        end
        if (valid[5]) begin
            tag_square <= tag_write;
        end
        if (valid[7]) begin
            tag_clamp <= tag_square;
        end
        if (valid[9]) begin
            tag_stream <= tag_clamp;
        end
        if (valid[11]) begin
            tag_out <= tag_stream;
        end
    end

    // ------------------------------------------------------------------------
    // Bin recursion
    // ------------------------------------------------------------------------
    logic signed [COEF_W-1:0]  coef_1;
    logic signed [STATE_W-1:0] s1_1;
    logic signed [STATE_W-1:0] s2_1;
    logic signed [5:0]         sample_1;
    logic signed [28:0]        product_low;
    logic signed [27:0]        product_high;
    logic signed [STATE_W-1:0] offset;
    logic signed [STATE_W-1:0] recursion;
    logic signed [COEF_W-1:0]  coef_3;
    logic signed [STATE_W-1:0] s0_3;
    logic signed [STATE_W-1:0] s1_3;

    // Only the first-visit clear sits between the macro and these registers
    always_ff @(posedge clk) begin
        if (valid[1]) begin
            coef_1   <= state_read_data[63:48];
            s1_1     <= first_read ? '0 : state_read_data[47:24];
            s2_1     <= first_read ? '0 : state_read_data[23:0];
            sample_1 <= sample_read;
        end
    end

    always_ff @(posedge clk) begin
        if (valid[2]) begin
            product_low  <= 29'(coef_1) * 29'($signed({1'b0, s1_1[11:0]}));
            product_high <= 28'(coef_1) * 28'($signed(s1_1[23:12]));
            offset       <= STATE_W'(sample_1) - s2_1;
        end
    end

    assign recursion = STATE_W'((38'({product_high, 12'd0}) + 38'(product_low) + 38'({offset, 14'd0})) >> 14);

    // Coefficient load shares the write-back registers
    always_ff @(posedge clk) begin
        if (load_write) begin
            coef_3 <= load_coef;
            s0_3   <= '0;
            s1_3   <= '0;
        end else if (valid[3]) begin
            coef_3 <= coef_1;
            s0_3   <= recursion;
            s1_3   <= s1_1;
        end
    end

    // ------------------------------------------------------------------------
    // State macro access
    // ------------------------------------------------------------------------
    assign state_write_data = {coef_3, s0_3, s1_3};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state_enable <= 1'b0;
            state_write  <= 1'b0;
        end else begin
            state_enable <= load_write || read_now || valid[4];
            state_write  <= load_write || valid[4];
        end
    end

    always_ff @(posedge clk) begin
        if (load_write) begin
            state_address <= load_address;
        end else if (read_now) begin
            state_address <= bin;
        end else if (valid[4]) begin
            state_address <= tag_write.bin;
        end
    end

    // ------------------------------------------------------------------------
    // Last-symbol power
    // ------------------------------------------------------------------------
    // Bins arrive every second cycle, so each multiplier serves two products
    // per bin: the square unit takes u*u then v*v, the coupling unit takes
    // coef*u then w*v.
    logic                      u_step;
    logic                      v_step;
    logic                      v_sum_step;
    logic                      wv_step;
    logic                      full_step;
    logic                      old_step;
    logic                      clamp_step;
    logic                      average_step;
    logic signed [19:0]        u;
    logic signed [19:0]        v;
    logic signed [19:0]        v_held;
    logic signed [19:0]        square_operand;
    logic signed [21:0]        coupling_operand;
    logic signed [19:0]        coupling_factor;
    logic signed [30:0]        square_low;
    logic signed [29:0]        square_high;
    logic signed [39:0]        square_next;
    logic signed [39:0]        square_u;
    logic signed [39:0]        square_v;
    logic signed [32:0]        coupling_low;
    logic signed [31:0]        coupling_high;
    logic signed [21:0]        w_next;
    logic signed [21:0]        w;
    logic signed [40:0]        square_sum;
    logic signed [42:0]        power_full;
    logic        [POWER_W-1:0] power_clamped;
    logic        [POWER_W-1:0] power;
    logic        [POWER_W-1:0] old_average;
    logic signed [POWER_W:0]   difference;
    logic        [POWER_W-1:0] blended;
    logic        [POWER_W-1:0] average;

    assign u_step       = valid[4] && tag_write.last;
    assign v_step       = valid[5] && tag_write.last;
    assign v_sum_step   = valid[6] && tag_square.last;
    assign wv_step      = valid[7] && tag_square.last;
    assign full_step    = valid[8] && tag_clamp.last;
    assign old_step     = valid[9] && tag_clamp.last;
    assign clamp_step   = valid[10] && tag_stream.last;
    assign average_step = valid[11] && tag_stream.last;

    assign u = s0_3[23:4];
    assign v = s1_3[23:4];

    // Square unit
    assign square_operand = valid[4] ? u : v;

    always_ff @(posedge clk) begin
        if (u_step || v_step) begin
            square_low  <= 31'(square_operand) * 31'($signed({1'b0, square_operand[9:0]}));
            square_high <= 30'(square_operand) * 30'($signed(square_operand[19:10]));
        end
    end

    assign square_next = 40'({square_high, 10'd0}) + 40'(square_low);

    always_ff @(posedge clk) begin
        if (v_step) begin
            square_u <= square_next;
            v_held   <= v;
        end
        if (v_sum_step) begin
            square_v <= square_next;
        end
    end

    // Coupling unit
    assign coupling_operand = valid[4] ? 22'(coef_3) : w;
    assign coupling_factor  = valid[4] ? u : v_held;

    always_ff @(posedge clk) begin
        if (u_step || wv_step) begin
            coupling_low  <= 33'(coupling_operand) * 33'($signed({1'b0, coupling_factor[9:0]}));
            coupling_high <= 32'(coupling_operand) * 32'($signed(coupling_factor[19:10]));
        end
    end

    assign w_next = 22'((36'({coupling_high, 10'd0}) + 36'(coupling_low)) >> 14);

    always_ff @(posedge clk) begin
        if (v_step) begin
            w <= w_next;
        end
    end

    // Power
    always_ff @(posedge clk) begin
        if (wv_step) begin
            square_sum <= 41'(square_u) + 41'(square_v);
        end
    end

    always_ff @(posedge clk) begin
        if (full_step) begin
            power_full <= 43'(square_sum) - 43'($signed({coupling_high, 10'd0})) - 43'(coupling_low);
        end
    end

    always_ff @(posedge clk) begin
        if (old_step) begin
            old_average <= power_read_data[port];
        end
    end

    // Clamp and average
    always_comb begin
        if (power_full[42]) begin
            power_clamped = '0;
        end else if (power_full[41:32] != '0) begin
            power_clamped = '1;
        end else begin
            power_clamped = power_full[31:0];
        end
    end

    always_ff @(posedge clk) begin
        if (clamp_step) begin
            power      <= power_clamped;
            difference <= $signed({1'b0, power_clamped}) - $signed({1'b0, old_average});
        end
    end

    // The old word has moved on by now, so it is rebuilt as power - difference
    assign blended = POWER_W'($signed({1'b0, power}) - difference + (difference >>> shift));

    always_ff @(posedge clk) begin
        if (average_step) begin
            if (!average_ok || (shift == '0)) begin
                average <= power;
            end else begin
                average <= blended;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Picker stream
    // ------------------------------------------------------------------------
    logic [2*STATE_W-1:0] stream_hold_1;
    logic [2*STATE_W-1:0] stream_hold_2;
    logic [2*STATE_W-1:0] stream_hold_3;
    logic [2*STATE_W-1:0] stream_hold_4;

    always_ff @(posedge clk) begin
        if (u_step) begin
            stream_hold_1 <= {s0_3, s1_3};
        end
        if (v_sum_step) begin
            stream_hold_2 <= stream_hold_1;
        end
        if (full_step) begin
            stream_hold_3 <= stream_hold_2;
        end
        if (clamp_step) begin
            stream_hold_4 <= stream_hold_3;
        end
    end

    assign stream_valid   = valid[12] && tag_out.last;
    assign stream_enable  = port_ok && average_ok;
    assign stream_last    = tag_out.final_bin;
    assign stream_bin     = tag_out.bin;
    assign stream_power   = power;
    assign stream_average = average;
    assign stream_s0      = stream_hold_4[2*STATE_W-1:STATE_W];
    assign stream_s1      = stream_hold_4[STATE_W-1:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pass_done <= 1'b0;
        end else begin
            pass_done <= valid[12] && tag_out.final_bin;
        end
    end

    // ------------------------------------------------------------------------
    // Bin power macro access
    // ------------------------------------------------------------------------
    logic power_read_now;
    logic power_write_now;
    logic host_issue;
    logic host_reading;
    logic host_capture;

    assign power_read_now  = valid[7] && tag_square.last;
    assign power_write_now = valid[12] && tag_out.last;
    assign host_issue      = host_request && !power_read_now && !power_write_now
                             && !host_reading && !host_capture && !host_done;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            power_enable <= '0;
            power_write  <= 1'b0;
            host_reading <= 1'b0;
            host_capture <= 1'b0;
            host_done    <= 1'b0;
        end else begin
            host_reading <= host_issue;
            host_capture <= host_reading;
            host_done    <= host_capture;
            if (power_read_now) begin
                power_enable <= 4'(1) << port;
                power_write  <= 1'b0;
            end else if (power_write_now) begin
                power_enable <= 4'(port_ok) << port;
                power_write  <= 1'b1;
            end else if (host_issue) begin
                power_enable <= 4'(1) << host_port;
                power_write  <= 1'b0;
            end else begin
                power_enable <= '0;
                power_write  <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (power_read_now) begin
            power_address <= tag_square.bin;
        end else if (power_write_now) begin
            power_address <= tag_out.bin;
        end else if (host_issue) begin
            power_address <= host_bin;
        end
    end

    assign power_write_data = average;

    always_ff @(posedge clk) begin
        if (host_capture) begin
            host_data <= power_read_data[host_port];
        end
    end

endmodule
