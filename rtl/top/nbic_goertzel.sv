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
    // Multiplier arithmetic
    // ------------------------------------------------------------------------
    // Every product is a radix-4 Booth array reduced by carry-save adders, and
    // a carry-propagate add never follows more than one adder level. Rows are
    // built at the widest result and cut to each result's own width at its
    // register, which is exact in two's complement.
    localparam int ROW_W       = 43;
    localparam int RECURSION_W = 38;

    typedef logic [ROW_W-1:0] row_t;

    // Booth row before its shift. Its negate bit is added in a row of its
    // own, and negate turns every digit round so that the array sums -A*B.
    function automatic row_t booth_row(input row_t multiplicand, input logic [2:0] bits, input logic negate);
        logic one;
        logic two;
        row_t magnitude;
        one       = bits[1] ^ bits[0];
        two       = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
        magnitude = ({ROW_W{one}} & multiplicand) | ({ROW_W{two}} & (multiplicand << 1));
        return magnitude ^ {ROW_W{bits[2] ^ negate}};
    endfunction

    // Three rows to two
    function automatic logic [1:0][ROW_W-1:0] add3(input row_t a, input row_t b, input row_t c);
        logic [1:0][ROW_W-1:0] result;
        result[0] = a ^ b ^ c;
        result[1] = ((a & b) | (a & c) | (b & c)) << 1;
        return result;
    endfunction

    // Four rows to two in two levels
    function automatic logic [1:0][ROW_W-1:0] reduce_four(input logic [3:0][ROW_W-1:0] rows);
        logic [1:0][ROW_W-1:0] first;
        first = add3(rows[0], rows[1], rows[2]);
        return add3(first[0], first[1], rows[3]);
    endfunction

    // Five rows to two in three levels
    function automatic logic [1:0][ROW_W-1:0] reduce_five(input logic [4:0][ROW_W-1:0] rows);
        logic [1:0][ROW_W-1:0] first;
        first = add3(rows[0], rows[1], rows[2]);
        return reduce_four({rows[4], rows[3], first});
    endfunction

    // Nine rows to two in four levels
    function automatic logic [1:0][ROW_W-1:0] reduce_nine(input logic [8:0][ROW_W-1:0] rows);
        logic [2:0][1:0][ROW_W-1:0] first;
        logic [1:0][1:0][ROW_W-1:0] second;
        logic [1:0][ROW_W-1:0]      third;
        first[0]  = add3(rows[0], rows[1], rows[2]);
        first[1]  = add3(rows[3], rows[4], rows[5]);
        first[2]  = add3(rows[6], rows[7], rows[8]);
        second[0] = add3(first[0][0], first[0][1], first[1][0]);
        second[1] = add3(first[1][1], first[2][0], first[2][1]);
        third     = add3(second[0][0], second[0][1], second[1][0]);
        return add3(third[0], third[1], second[1][1]);
    endfunction

    // Eleven rows to four in three levels
    function automatic logic [3:0][ROW_W-1:0] reduce_eleven(input logic [10:0][ROW_W-1:0] rows);
        logic [2:0][1:0][ROW_W-1:0] first;
        logic [1:0][1:0][ROW_W-1:0] second;
        logic [1:0][1:0][ROW_W-1:0] third;
        first[0]  = add3(rows[0], rows[1], rows[2]);
        first[1]  = add3(rows[3], rows[4], rows[5]);
        first[2]  = add3(rows[6], rows[7], rows[8]);
        second[0] = add3(first[0][0], first[0][1], first[1][0]);
        second[1] = add3(first[1][1], first[2][0], first[2][1]);
        third[0]  = add3(second[0][0], second[0][1], rows[9]);
        third[1]  = add3(second[1][0], second[1][1], rows[10]);
        return {third[1], third[0]};
    endfunction

    // Booth rows of a 20-bit multiplier, the negate bits in the last row
    function automatic logic [10:0][ROW_W-1:0] booth_rows(input row_t multiplicand, input logic [19:0] multiplier,
                                                           input logic negate);
        logic [20:0]               digits;
        logic [10:0][ROW_W-1:0]    rows;
        digits   = {multiplier, 1'b0};
        rows[10] = '0;
        for (int i = 0; i < 10; i++) begin
            rows[i]         = booth_row(multiplicand, digits[2*i +: 3], negate) << (2 * i);
            rows[10][2 * i] = digits[2*i + 2] ^ negate;
        end
        return rows;
    endfunction

    // ------------------------------------------------------------------------
    // Stage tags
    // ------------------------------------------------------------------------
    // Bins arrive every second cycle, so each tag register holds for two
    // cycles and is refreshed from the one before at half rate.
    logic [14:0]        valid;
    tag_t               tag_read;
    tag_t               tag_product;
    tag_t               tag_state;
    tag_t               tag_square;
    tag_t               tag_coupling;
    tag_t               tag_power;
    tag_t               tag_average;
    tag_t               tag_result;
    logic               first_read;
    logic signed [5:0]  sample_read;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid <= '0;
        end else begin
            valid <= {valid[13:0], read_now};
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
            tag_product <= tag_read;
        end
        if (valid[3]) begin
            tag_state <= tag_product;
        end
        if (valid[5]) begin
            tag_square <= tag_state;
        end
        if (valid[7]) begin
            tag_coupling <= tag_square;
        end
        if (valid[9]) begin
            tag_power <= tag_coupling;
        end
        if (valid[11]) begin
            tag_average <= tag_power;
        end
        if (valid[13]) begin
            tag_result <= tag_average;
        end
    end

    // ------------------------------------------------------------------------
    // Bin recursion
    // ------------------------------------------------------------------------
    logic signed [COEF_W-1:0]           coef_1;
    logic signed [STATE_W-1:0]          s1_1;
    logic signed [STATE_W-1:0]          s2_1;
    logic signed [5:0]                  sample_1;
    logic        [COEF_W:0]             coef_digits;
    logic        [8:0][ROW_W-1:0]       recursion_rows;
    logic        [1:0][ROW_W-1:0]       recursion_partial;
    logic        [1:0][RECURSION_W-1:0] product;
    logic signed [STATE_W-1:0]          offset;
    logic        [1:0][ROW_W-1:0]       recursion_pair;
    logic signed [STATE_W-1:0]          recursion;
    logic signed [COEF_W-1:0]           coef_3;
    logic signed [STATE_W-1:0]          s0_3;
    logic signed [STATE_W-1:0]          s1_3;

    // Only the first-visit clear sits between the macro and these registers
    always_ff @(posedge clk) begin
        if (valid[1]) begin
            coef_1   <= state_read_data[63:48];
            s1_1     <= first_read ? '0 : state_read_data[47:24];
            s2_1     <= first_read ? '0 : state_read_data[23:0];
            sample_1 <= sample_read;
        end
    end

    // coef * s1, Booth digits taken from the coefficient
    always_comb begin
        coef_digits       = {coef_1, 1'b0};
        recursion_rows[8] = '0;
        for (int i = 0; i < COEF_W / 2; i++) begin
            recursion_rows[i]        = booth_row(ROW_W'(s1_1), coef_digits[2*i +: 3], 1'b0) << (2 * i);
            recursion_rows[8][2 * i] = coef_digits[2*i + 2];
        end
    end

    assign recursion_partial = reduce_nine(recursion_rows);

    always_ff @(posedge clk) begin
        if (valid[2]) begin
            product[0] <= RECURSION_W'(recursion_partial[0]);
            product[1] <= RECURSION_W'(recursion_partial[1]);
            offset     <= STATE_W'(sample_1) - s2_1;
        end
    end

    // s0 is bits 37:14 of coef * s1 + (offset << 14)
    assign recursion_pair = add3(ROW_W'({offset, 14'd0}), ROW_W'(product[1]), ROW_W'(product[0]));
    assign recursion      = STATE_W'(RECURSION_W'(recursion_pair[0] + recursion_pair[1]) >> 14);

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
            state_address <= tag_state.bin;
        end
    end

    // ------------------------------------------------------------------------
    // Last-symbol power
    // ------------------------------------------------------------------------
    // Step k is the k-th cycle after the last-symbol state is ready. Bins
    // arrive every second cycle, so each multiplier serves two products per
    // bin: the square unit takes u*u at step 0 and v*v at step 1, the
    // coupling unit takes coef*u at step 0 and w*v at step 3. The sum
    // u*u + v*v - w*v stays in carry-save form up to the power register.
    logic [10:0]                        step;
    logic signed [19:0]                 u;
    logic signed [19:0]                 v;
    logic signed [19:0]                 v_held;

    assign step[0]  = valid[4] && tag_state.last;
    assign step[1]  = valid[5] && tag_state.last;
    assign step[2]  = valid[6] && tag_square.last;
    assign step[3]  = valid[7] && tag_square.last;
    assign step[4]  = valid[8] && tag_coupling.last;
    assign step[5]  = valid[9] && tag_coupling.last;
    assign step[6]  = valid[10] && tag_power.last;
    assign step[7]  = valid[11] && tag_power.last;
    assign step[8]  = valid[12] && tag_average.last;
    assign step[9]  = valid[13] && tag_average.last;
    assign step[10] = valid[14] && tag_result.last;

    assign u = s0_3[23:4];
    assign v = s1_3[23:4];

    always_ff @(posedge clk) begin
        if (step[1]) begin
            v_held <= v;
        end
    end

    // Square unit
    logic signed [19:0]                 square_operand;
    logic        [3:0][ROW_W-1:0]       square_partial;
    logic        [1:0][ROW_W-1:0]       square;
    logic        [1:0][ROW_W-1:0]       square_u;
    logic        [1:0][ROW_W-1:0]       square_sum;

    always_ff @(posedge clk) begin
        if (step[0] || step[1]) begin
            square_operand <= step[0] ? u : v;
        end
    end

    always_ff @(posedge clk) begin
        if (step[1] || step[2]) begin
            square_partial <= reduce_eleven(booth_rows(ROW_W'(square_operand), square_operand, 1'b0));
        end
        if (step[2] || step[3]) begin
            square <= reduce_four(square_partial);
        end
        if (step[3]) begin
            square_u <= square;
        end
        if (step[4]) begin
            square_sum <= reduce_four({square_u, square});
        end
    end

    // Coupling unit, with w*v taken negative
    logic signed [21:0]                 coupling_multiplicand;
    logic signed [19:0]                 coupling_multiplier;
    logic                               coupling_negate;
    logic        [3:0][ROW_W-1:0]       coupling_rows;
    logic        [1:0][ROW_W-1:0]       coupling_rows_pair;
    logic        [2:0][ROW_W-1:0]       coupling_partial;
    logic        [1:0][ROW_W-1:0]       coupling_pair;
    logic signed [21:0]                 w;
    logic        [1:0][ROW_W-1:0]       power_pair;

    always_ff @(posedge clk) begin
        if (step[0]) begin
            coupling_multiplicand <= 22'(coef_3);
            coupling_multiplier   <= u;
            coupling_negate       <= 1'b0;
        end else if (step[3]) begin
            coupling_multiplicand <= w;
            coupling_multiplier   <= v_held;
            coupling_negate       <= 1'b1;
        end
    end

    assign coupling_rows      = reduce_eleven(booth_rows(ROW_W'(coupling_multiplicand), coupling_multiplier,
                                                         coupling_negate));
    assign coupling_rows_pair = add3(coupling_rows[0], coupling_rows[1], coupling_rows[2]);

    always_ff @(posedge clk) begin
        if (step[1] || step[4]) begin
            coupling_partial <= {coupling_rows[3], coupling_rows_pair};
        end
    end

    assign coupling_pair = add3(coupling_partial[0], coupling_partial[1], coupling_partial[2]);

    always_ff @(posedge clk) begin
        if (step[2]) begin
            w <= 22'(36'(coupling_pair[0] + coupling_pair[1]) >> 14);
        end
        if (step[5]) begin
            power_pair <= reduce_five({square_sum, coupling_partial});
        end
    end

    // Power
    logic signed [ROW_W-1:0]            power_full;
    logic        [POWER_W-1:0]          power_clamped;
    logic        [POWER_W-1:0]          power;
    logic        [POWER_W-1:0]          old_average;
    logic signed [POWER_W:0]            difference;
    logic        [POWER_W-1:0]          average;

    always_ff @(posedge clk) begin
        if (step[6]) begin
            power_full <= power_pair[0] + power_pair[1];
        end
    end

    // Old word and clamp
    always_ff @(posedge clk) begin
        if (step[7]) begin
            old_average   <= power_read_data[port];
            power_clamped <= power_full[ROW_W-1] ? '0 : (power_full[ROW_W-2:POWER_W] != '0) ? '1 : power_full[POWER_W-1:0];
        end
    end

    // Average
    always_ff @(posedge clk) begin
        if (step[8]) begin
            power      <= power_clamped;
            difference <= $signed({1'b0, power_clamped}) - $signed({1'b0, old_average});
        end
    end

    always_ff @(posedge clk) begin
        if (step[9]) begin
            if (!average_ok || (shift == '0)) begin
                average <= power;
            end else begin
                average <= POWER_W'($signed({1'b0, old_average}) + (difference >>> shift));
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
    logic [2*STATE_W-1:0] stream_hold_5;

    always_ff @(posedge clk) begin
        if (step[0]) begin
            stream_hold_1 <= {s0_3, s1_3};
        end
        if (step[2]) begin
            stream_hold_2 <= stream_hold_1;
        end
        if (step[4]) begin
            stream_hold_3 <= stream_hold_2;
        end
        if (step[6]) begin
            stream_hold_4 <= stream_hold_3;
        end
        if (step[8]) begin
            stream_hold_5 <= stream_hold_4;
        end
    end

    assign stream_valid   = step[10];
    assign stream_enable  = port_ok && average_ok;
    assign stream_last    = tag_result.final_bin;
    assign stream_bin     = tag_result.bin;
    assign stream_power   = power;
    assign stream_average = average;
    assign stream_s0      = stream_hold_5[2*STATE_W-1:STATE_W];
    assign stream_s1      = stream_hold_5[STATE_W-1:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pass_done <= 1'b0;
        end else begin
            pass_done <= valid[14] && tag_result.final_bin;
        end
    end

    // ------------------------------------------------------------------------
    // Bin power macro access
    // ------------------------------------------------------------------------
    // The old word is read at step 5 and the new one written at step 10, so
    // engine reads and writes keep to opposite cycles.
    logic power_read_now;
    logic power_write_now;
    logic host_issue;
    logic host_reading;
    logic host_capture;

    assign power_read_now  = step[5];
    assign power_write_now = step[10];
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
            power_address <= tag_coupling.bin;
        end else if (power_write_now) begin
            power_address <= tag_result.bin;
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
