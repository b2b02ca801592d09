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
    logic               vectoring;
    logic        [1:0]  quadrant;
    logic        [3:0]  step;
    logic signed [27:0] x;
    logic signed [27:0] y;
    logic signed [19:0] z;
    logic signed [27:0] x_shifted;
    logic signed [27:0] y_shifted;
    logic signed [19:0] step_angle;
    logic               rotate_up;
    logic signed [17:0] x_short;
    logic signed [17:0] y_short;

    // Control
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            step <= '0;
        end else begin
            done <= busy && (step == 4'(CORDIC_STEPS - 1));
            if (start) begin
                busy <= 1'b1;
                step <= '0;
            end else if (busy) begin
                busy <= (step != 4'(CORDIC_STEPS - 1));
                step <= step + 4'd1;
            end
        end
    end

    // Micro-rotation
    assign x_shifted  = x >>> step;
    assign y_shifted  = y >>> step;
    assign step_angle = cordic_angle(32'(step));
    assign rotate_up  = vectoring ? y[27] : !z[19];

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
        end else if (busy) begin
            if (rotate_up) begin
                x <= x - y_shifted;
                y <= y + x_shifted;
                z <= z - step_angle;
            end else begin
                x <= x + y_shifted;
                y <= y - x_shifted;
                z <= z + step_angle;
            end
        end
    end

    // Quadrant fold
    assign x_short = x[17:0];
    assign y_short = y[17:0];

    always_comb begin
        case (quadrant)
            2'd0: begin
                cosine = x_short;
                sine   = y_short;
            end
            2'd1: begin
                cosine = -y_short;
                sine   = x_short;
            end
            2'd2: begin
                cosine = -x_short;
                sine   = -y_short;
            end
            default: begin
                cosine = y_short;
                sine   = -x_short;
            end
        endcase
    end

    assign magnitude = x;
    assign phase     = z[17:2];

endmodule
