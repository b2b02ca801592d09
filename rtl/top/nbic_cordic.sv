// ============================================================================
// nbic_cordic.sv    Iterative CORDIC, rotation and vectoring
// ============================================================================

module nbic_cordic
    import nbic_pkg::*;
(
    input  logic               clk,
    input  logic               rst_n,
    input  logic               start,
    input  logic               vector_mode,
    input  logic        [15:0] angle,
    input  logic signed [27:0] vector_re,
    input  logic signed [27:0] vector_im,
    output logic               done,
    output logic signed [17:0] cosine,
    output logic signed [17:0] sine,
    output logic signed [27:0] magnitude,
    output logic        [15:0] phase
);

    localparam logic signed [19:0] HALF_TURN  = 20'sd131072;

    logic               busy;
    logic               shifting;
    logic               folding;
    logic               vectoring;
    logic        [1:0]  quadrant;
    logic        [3:0]  step;
    logic signed [27:0] x;
    logic signed [27:0] y;
    logic signed [19:0] z;
    logic signed [27:0] x_shifted;
    logic signed [27:0] y_shifted;
    logic signed [27:0] x_operand;
    logic signed [27:0] y_operand;
    logic        [9:0]  z_operand;
    logic               z_carry;
    logic signed [19:0] step_angle;
    logic               turn_up;
    logic               rotate_up;
    logic signed [17:0] x_short;
    logic signed [17:0] y_short;

    // Control
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy     <= 1'b0;
            shifting <= 1'b0;
            folding  <= 1'b0;
            done     <= 1'b0;
            step     <= '0;
        end else begin
            folding <= busy && !shifting && (step == 4'(CORDIC_STEPS - 1));
            done    <= folding;
            if (start) begin
                busy     <= 1'b1;
                shifting <= 1'b1;
                step     <= '0;
            end else if (busy) begin
                shifting <= !shifting;
                if (!shifting) begin
                    busy <= (step != 4'(CORDIC_STEPS - 1));
                    step <= step + 4'd1;
                end
            end
        end
    end

    // Each micro-rotation takes two cycles, so that the barrel shifter and
    // the 28-bit adders never share one. The first shifts the operands,
    // inverts those to be subtracted and adds the low half of the angle. The
    // second only adds, with the carry in completing each subtraction.
    assign x_shifted  = x >>> step;
    assign y_shifted  = y >>> step;
    assign turn_up    = vectoring ? y[27] : !z[19];
    assign step_angle = turn_up ? ~cordic_angle(32'(step)) : cordic_angle(32'(step));

    always_ff @(posedge clk) begin
        if (busy && shifting) begin
            rotate_up <= turn_up;
            x_operand <= turn_up ? ~y_shifted : y_shifted;
            y_operand <= turn_up ? x_shifted : ~x_shifted;
            z_operand <= step_angle[19:10];
        end
    end

    // Micro-rotation
    always_ff @(posedge clk) begin
        if (start) begin
            vectoring <= vector_mode;
            quadrant  <= angle[15:14];
            if (!vector_mode) begin
                x <= 28'(CORDIC_START);
                y <= '0;
                z <= {4'b0000, angle[13:0], 2'b00};
            end else if (vector_re < 0) begin
                x <= -vector_re;
                y <= -vector_im;
                z <= HALF_TURN;
            end else begin
                x <= vector_re;
                y <= vector_im;
                z <= '0;
            end
        end else if (busy && shifting) begin
            {z_carry, z[9:0]} <= {1'b0, z[9:0]} + {1'b0, step_angle[9:0]} + 11'(turn_up);
        end else if (busy) begin
            x        <= x + x_operand + 28'(rotate_up);
            y        <= y + y_operand + 28'(!rotate_up);
            z[19:10] <= z[19:10] + z_operand + 10'(z_carry);
        end
    end

    // Quadrant fold
    assign x_short = x[17:0];
    assign y_short = y[17:0];

    always_ff @(posedge clk) begin
        if (folding) begin
            case (quadrant)
                2'd0: begin
                    cosine <= x_short;
                    sine   <= y_short;
                end
                2'd1: begin
                    cosine <= -y_short;
                    sine   <= x_short;
                end
                2'd2: begin
                    cosine <= -x_short;
                    sine   <= -y_short;
                end
                default: begin
                    cosine <= y_short;
                    sine   <= -x_short;
                end
            endcase
        end
    end

    assign magnitude = x;
    assign phase     = z[17:2];

endmodule
