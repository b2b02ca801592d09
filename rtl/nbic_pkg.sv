// ============================================================================
// nbic_pkg.sv    Sizes, register map and arithmetic functions
// ============================================================================

package nbic_pkg;

    // Each level uses only part of the shared map
    /* verilator lint_off UNUSEDPARAM */

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------
    localparam int SLOTS         = 1;
    localparam int PORTS         = 8;
    localparam int LANES         = 5;
    localparam int SYM_W         = 10;
    localparam int BUS_W         = LANES * SYM_W;
    localparam int SCAN_CHAINS   = 4;
    localparam int CAP_WORDS     = 128;
    localparam int BINS          = 256;

    localparam int PHASE_W       = 24;
    localparam int WEIGHT_W      = 24;
    localparam int OPERAND_W     = 14;
    localparam int TRIG_W        = 12;
    localparam int EST_W         = 12;
    localparam int ERROR_W       = 9;
    localparam int AMP_W         = 14;
    localparam int STATE_W       = 24;
    localparam int COEF_W        = 16;
    localparam int POWER_W       = 32;

    // ------------------------------------------------------------------------
    // Port access status
    // ------------------------------------------------------------------------
    localparam logic [3:0] STATUS_OK        = 4'd0;
    localparam logic [3:0] STATUS_RESET     = 4'd1;
    localparam logic [3:0] STATUS_TIMEOUT   = 4'd2;
    localparam logic [3:0] STATUS_READONLY  = 4'd3;
    localparam logic [3:0] STATUS_BADTARGET = 4'd4;

    localparam int ACCESS_TIMEOUT  = 255;
    localparam int CAPTURE_TIMEOUT = 1023;

    // ------------------------------------------------------------------------
    // Configuration packets
    // ------------------------------------------------------------------------
    localparam logic [7:0] HEADER_SYNC = 8'hA5;
    localparam logic [7:0] REPLY_SYNC  = 8'h5A;
    localparam logic [3:0] TARGET_CORE = 4'd8;

    // ------------------------------------------------------------------------
    // Core registers
    // ------------------------------------------------------------------------
    localparam logic [7:0] CORE_ID             = 8'h00;
    localparam logic [7:0] CORE_SWEEP_CTRL     = 8'h01;
    localparam logic [7:0] CORE_SWEEP_STATUS   = 8'h02;
    localparam logic [7:0] CORE_SWEEP_CYCLES   = 8'h03;
    localparam logic [7:0] CORE_GRID_BASE      = 8'h04;
    localparam logic [7:0] CORE_GRID_STEP      = 8'h05;
    localparam logic [7:0] CORE_PASS_WORDS     = 8'h06;
    localparam logic [7:0] CORE_BIN_COUNT      = 8'h07;
    localparam logic [7:0] CORE_AVG_SHIFT      = 8'h08;
    localparam logic [7:0] CORE_PEAK_THRESHOLD = 8'h09;
    localparam logic [7:0] CORE_PEAK_DISTANCE  = 8'h0A;
    localparam logic [7:0] CORE_AMP_SCALE      = 8'h0B;
    localparam logic [7:0] CORE_PORT_ENABLE    = 8'h0C;
    localparam logic [7:0] CORE_PORT_STATE     = 8'h0D;
    localparam logic [7:0] CORE_HEADER_ERRORS  = 8'h0E;
    localparam logic [7:0] CORE_OFFERS         = 8'h0F;
    localparam logic [7:0] CORE_BIN_SELECT     = 8'h10;
    localparam logic [7:0] CORE_BIN_POWER      = 8'h11;

    localparam logic [31:0] ID_VALUE               = 32'h4E42_4943;
    localparam logic [23:0] GRID_BASE_RESET        = 24'd0;
    localparam logic [23:0] GRID_STEP_RESET        = 24'd26214;
    localparam logic [7:0]  PASS_WORDS_RESET       = 8'd128;
    localparam logic [7:0]  BIN_COUNT_RESET        = 8'd255;
    localparam logic [7:0]  BIN_COUNT_MIN          = 8'd15;
    localparam logic [2:0]  AVG_SHIFT_RESET        = 3'd1;
    localparam logic [31:0] PEAK_THRESHOLD_RESET   = 32'd4096;
    localparam logic [23:0] PEAK_DISTANCE_RESET    = 24'd52429;
    localparam logic [15:0] AMP_SCALE_RESET        = 16'd31838;
    localparam logic [7:0]  PORT_ENABLE_RESET      = 8'hFF;

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------
    localparam logic [7:0] PORT_INFO           = 8'h00;
    localparam logic [7:0] PORT_CAPTURE_ARM    = 8'h01;
    localparam logic [7:0] PORT_CAPTURE_STATUS = 8'h02;
    localparam logic [7:0] PORT_CONTROL        = 8'h03;
    localparam logic [7:0] PORT_PICK_FREQ      = 8'h04;
    localparam logic [7:0] PORT_PICK_AMPPH     = 8'h05;
    localparam logic [7:0] PORT_CFG_FREQ       = 8'h06;
    localparam logic [7:0] PORT_CFG_AMPPH      = 8'h07;
    localparam logic [7:0] PORT_OFFER          = 8'h08;
    localparam logic [7:0] PORT_STEP           = 8'h09;
    localparam logic [7:0] PORT_LOCK           = 8'h0A;
    localparam logic [7:0] PORT_RELEASE_MIN    = 8'h0B;
    localparam logic [7:0] PORT_LOOP           = 8'h0C;
    localparam logic [7:0] PORT_SLOT_BASE      = 8'h10;
    localparam logic [7:0] PORT_SLOT_STRIDE    = 8'h08;

    localparam logic [2:0] SLOT_STATUS  = 3'd0;
    localparam logic [2:0] SLOT_FREQ    = 3'd1;
    localparam logic [2:0] SLOT_WEIGHT  = 3'd2;
    localparam logic [2:0] SLOT_AMP     = 3'd3;
    localparam logic [2:0] SLOT_RELEASE = 3'd4;
    localparam logic [2:0] SLOT_PHASE   = 3'd5;

    localparam logic [7:0]  PORT_VERSION       = 8'd1;
    localparam logic [31:0] STEP_RESET         = 32'h0000_0402;
    localparam logic [31:0] LOCK_RESET         = 32'h0402_0304;
    localparam logic [13:0] RELEASE_MIN_RESET  = 14'd32;
    localparam logic [31:0] LOOP_RESET         = 32'h0000_1106;

    // ------------------------------------------------------------------------
    // PAM4 slicer
    // ------------------------------------------------------------------------
    localparam int SLICE_OUTER = 288;
    localparam int SLICE_INNER = 96;
    localparam int SLICE_EDGE  = 192;

    // ------------------------------------------------------------------------
    // CORDIC
    // ------------------------------------------------------------------------
    localparam int CORDIC_STEPS  = 16;
    localparam int CORDIC_START  = 39797;

    // atan(2^-i) / (2 pi) * 2^18, rounded
    function automatic logic signed [19:0] cordic_angle(input int unsigned index);
        case (index)
            0:       cordic_angle = 20'sd32768;
            1:       cordic_angle = 20'sd19344;
            2:       cordic_angle = 20'sd10221;
            3:       cordic_angle = 20'sd5188;
            4:       cordic_angle = 20'sd2604;
            5:       cordic_angle = 20'sd1303;
            6:       cordic_angle = 20'sd652;
            7:       cordic_angle = 20'sd326;
            8:       cordic_angle = 20'sd163;
            9:       cordic_angle = 20'sd81;
            10:      cordic_angle = 20'sd41;
            11:      cordic_angle = 20'sd20;
            12:      cordic_angle = 20'sd10;
            13:      cordic_angle = 20'sd5;
            14:      cordic_angle = 20'sd3;
            default: cordic_angle = 20'sd1;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Sine lookup
    // ------------------------------------------------------------------------
`include "nbic_sine_table.svh"

    function automatic logic signed [TRIG_W-1:0] sine_lookup(input logic [9:0] phase);
        logic [7:0]  index;
        logic [10:0] magnitude;
        index     = phase[8] ? ~phase[7:0] : phase[7:0];
        magnitude = sine_quarter(index);
        sine_lookup = phase[9] ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
    endfunction

    function automatic logic signed [TRIG_W-1:0] cosine_lookup(input logic [9:0] phase);
        cosine_lookup = sine_lookup(phase + 10'd256);
    endfunction

    /* verilator lint_on UNUSEDPARAM */

endpackage
