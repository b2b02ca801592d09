// ============================================================================
// reset_x_tb.sv    Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns / 1fs

module reset_x_tb;

    localparam realtime CORE_PERIOD  = 0.941;
    localparam realtime RX_PERIOD    = 0.9409;
    localparam realtime RESET_LENGTH = 10.0;
    localparam int      CHECK_CYCLES = 400;

    int   failures = 0;
    logic done     = 1'b0;

`ifdef NBIC_TOP
    // ------------------------------------------------------------------------
    // Top
    // ------------------------------------------------------------------------
    // Every domain gets its own reset pulse of the minimum length, the
    // ports staggered after the core and released at different clock phases.
    localparam int PORTS = 8;

    logic              clk_core      = 1'b0;
    logic              rst_core_n    = 1'b1;
    logic              core_released = 1'b0;
    logic [PORTS-1:0]  clk_rx        = '0;
    logic [PORTS-1:0]  rst_rx_n      = '1;
    logic [PORTS-1:0]  rx_released   = '0;
    logic [49:0]       eq_sym        [PORTS];
    wire  [49:0]       fec_sym       [PORTS];
    wire  [3:0]        scan_rx_out   [PORTS];
    logic [31:0]       cfg_in_data   = '0;
    logic              cfg_in_valid  = 1'b0;
    wire               cfg_in_ready;
    wire  [31:0]       cfg_out_data;
    wire               cfg_out_valid;
    wire  [3:0]        scan_core_out;

    always #(CORE_PERIOD / 2) clk_core = ~clk_core;

    for (genvar p = 0; p < PORTS; p++) begin : g_port
        initial begin
            #(0.113 * p);
            forever #(RX_PERIOD / 2) clk_rx[p] = ~clk_rx[p];
        end

        initial begin
            #(3.0 + 0.6 * p) rst_rx_n[p] = 1'b0;
            #(RESET_LENGTH)  rst_rx_n[p] = 1'b1;
            rx_released[p] = 1'b1;
        end

        always @(posedge clk_rx[p]) eq_sym[p] <= {$urandom, $urandom};

        reset_x_probe #(.WIDTH(50), .NAME("fec%0d_sym"), .INDEX(p), .CONTROL(1'b0)) u_fec (
            .clk (clk_rx[p]), .active (rx_released[p]), .qualify (1'b1), .value (fec_sym[p]), .done (done));
        reset_x_probe #(.WIDTH(4), .NAME("scan_rx%0d_out"), .INDEX(p)) u_scan (
            .clk (clk_rx[p]), .active (rx_released[p]), .qualify (1'b1), .value (scan_rx_out[p]), .done (done));
    end

    initial begin
        #2.0 rst_core_n = 1'b0;
        #(RESET_LENGTH) rst_core_n = 1'b1;
        core_released = 1'b1;
    end

    nbic_top dut (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .clk_rx0       (clk_rx[0]),   .clk_rx1   (clk_rx[1]),   .clk_rx2   (clk_rx[2]),   .clk_rx3   (clk_rx[3]),
        .clk_rx4       (clk_rx[4]),   .clk_rx5   (clk_rx[5]),   .clk_rx6   (clk_rx[6]),   .clk_rx7   (clk_rx[7]),
        .rst_rx0_n     (rst_rx_n[0]), .rst_rx1_n (rst_rx_n[1]), .rst_rx2_n (rst_rx_n[2]), .rst_rx3_n (rst_rx_n[3]),
        .rst_rx4_n     (rst_rx_n[4]), .rst_rx5_n (rst_rx_n[5]), .rst_rx6_n (rst_rx_n[6]), .rst_rx7_n (rst_rx_n[7]),
        .eq0_sym       (eq_sym[0]),   .eq1_sym   (eq_sym[1]),   .eq2_sym   (eq_sym[2]),   .eq3_sym   (eq_sym[3]),
        .eq4_sym       (eq_sym[4]),   .eq5_sym   (eq_sym[5]),   .eq6_sym   (eq_sym[6]),   .eq7_sym   (eq_sym[7]),
        .fec0_sym      (fec_sym[0]),  .fec1_sym  (fec_sym[1]),  .fec2_sym  (fec_sym[2]),  .fec3_sym  (fec_sym[3]),
        .fec4_sym      (fec_sym[4]),  .fec5_sym  (fec_sym[5]),  .fec6_sym  (fec_sym[6]),  .fec7_sym  (fec_sym[7]),
        .cfg_in_data   (cfg_in_data),
        .cfg_in_valid  (cfg_in_valid),
        .cfg_in_ready  (cfg_in_ready),
        .cfg_out_data  (cfg_out_data),
        .cfg_out_valid (cfg_out_valid),
        .cfg_out_ready (1'b1),
        .scan_clk      (1'b0),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_core_in  ('0),
        .scan_core_out (scan_core_out),
        .scan_rx0_in   ('0), .scan_rx1_in ('0), .scan_rx2_in ('0), .scan_rx3_in ('0),
        .scan_rx4_in   ('0), .scan_rx5_in ('0), .scan_rx6_in ('0), .scan_rx7_in ('0),
        .scan_rx0_out  (scan_rx_out[0]), .scan_rx1_out (scan_rx_out[1]),
        .scan_rx2_out  (scan_rx_out[2]), .scan_rx3_out (scan_rx_out[3]),
        .scan_rx4_out  (scan_rx_out[4]), .scan_rx5_out (scan_rx_out[5]),
        .scan_rx6_out  (scan_rx_out[6]), .scan_rx7_out (scan_rx_out[7])
    );

    reset_x_probe #(.NAME("cfg_in_ready")) u_in_ready (
        .clk (clk_core), .active (core_released), .qualify (1'b1), .value (cfg_in_ready), .done (done));
    reset_x_probe #(.NAME("cfg_out_valid")) u_out_valid (
        .clk (clk_core), .active (core_released), .qualify (1'b1), .value (cfg_out_valid), .done (done));
    reset_x_probe #(.WIDTH(32), .NAME("cfg_out_data")) u_out_data (
        .clk (clk_core), .active (core_released), .qualify (cfg_out_valid), .value (cfg_out_data), .done (done));
    reset_x_probe #(.WIDTH(4), .NAME("scan_core_out")) u_scan_core (
        .clk (clk_core), .active (core_released), .qualify (1'b1), .value (scan_core_out), .done (done));

    // Reads of ID and of PORT_INFO on port 3 give cfg_out_data a reply to
    // check and take one access through an agent and its partition.
    task automatic send(logic [31:0] word);
        cfg_in_data  <= word;
        cfg_in_valid <= 1'b1;
        do @(posedge clk_core); while (cfg_in_ready !== 1'b1);
        cfg_in_valid <= 1'b0;
    endtask

    initial begin
        wait (core_released && &rx_released);
        repeat (20) @(posedge clk_core);
        send({8'hA5, 1'b0, 4'd8, 3'd0, 8'h01, 8'h00});
        send({8'hA5, 1'b0, 4'd3, 3'd0, 8'h02, 8'h00});
    end

    initial begin
        wait (core_released && &rx_released);
        repeat (CHECK_CYCLES) @(posedge clk_core);
        finish_run("nbic_top");
    end
`else
    // ------------------------------------------------------------------------
    // Partition
    // ------------------------------------------------------------------------
    logic        clk_rx    = 1'b0;
    logic        rst_rx_n  = 1'b1;
    logic        released  = 1'b0;
    logic [49:0] eq_sym;
    logic        acc_req   = 1'b0;
    logic        acc_write = 1'b0;
    logic [7:0]  acc_addr  = '0;
    logic [31:0] acc_wdata = '0;
    wire  [49:0] fec_sym;
    wire         cap_wen;
    wire  [6:0]  cap_waddr;
    wire  [49:0] cap_wdata;
    wire         acc_ack;
    wire  [31:0] acc_rdata;
    wire         cap_done;
    wire         cap_seq;
    wire  [3:0]  scan_out;

    always #(RX_PERIOD / 2) clk_rx = ~clk_rx;
    always @(posedge clk_rx) eq_sym <= {$urandom, $urandom};

    initial begin
        #2.0 rst_rx_n = 1'b0;
        #(RESET_LENGTH) rst_rx_n = 1'b1;
        released = 1'b1;
        repeat (CHECK_CYCLES) @(posedge clk_rx);
        finish_run("nbic_port");
    end

    // A PORT_INFO read and a capture arm take the handshake and a whole
    // snapshot through cap_wen, cap_waddr, cap_done and cap_seq.
    task automatic access(logic write, logic [7:0] address, logic [31:0] data);
        @(posedge clk_rx);
        acc_write <= write;
        acc_addr  <= address;
        acc_wdata <= data;
        acc_req   <= 1'b1;
        do @(posedge clk_rx); while (acc_ack !== 1'b1);
        acc_req <= 1'b0;
        do @(posedge clk_rx); while (acc_ack !== 1'b0);
    endtask

    initial begin
        wait (released);
        repeat (10) @(posedge clk_rx);
        access(1'b0, 8'h00, '0);
        access(1'b1, 8'h01, 32'd1);
    end

    nbic_port dut (
        .clk_rx    (clk_rx),
        .rst_rx_n  (rst_rx_n),
        .eq_sym    (eq_sym),
        .fec_sym   (fec_sym),
        .cap_wen   (cap_wen),
        .cap_waddr (cap_waddr),
        .cap_wdata (cap_wdata),
        .acc_req   (acc_req),
        .acc_write (acc_write),
        .acc_addr  (acc_addr),
        .acc_wdata (acc_wdata),
        .acc_ack   (acc_ack),
        .acc_rdata (acc_rdata),
        .cap_done  (cap_done),
        .cap_seq   (cap_seq),
        .test_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   ('0),
        .scan_out  (scan_out)
    );

    reset_x_probe #(.NAME("acc_ack")) u_acc_ack (
        .clk (clk_rx), .active (released), .qualify (1'b1), .value (acc_ack), .done (done));
    reset_x_probe #(.NAME("cap_done")) u_cap_done (
        .clk (clk_rx), .active (released), .qualify (1'b1), .value (cap_done), .done (done));
    reset_x_probe #(.NAME("cap_seq")) u_cap_seq (
        .clk (clk_rx), .active (released), .qualify (1'b1), .value (cap_seq), .done (done));
    reset_x_probe #(.NAME("cap_wen")) u_cap_wen (
        .clk (clk_rx), .active (released), .qualify (1'b1), .value (cap_wen), .done (done));
    reset_x_probe #(.WIDTH(7), .NAME("cap_waddr")) u_cap_waddr (
        .clk (clk_rx), .active (released), .qualify (1'b1), .value (cap_waddr), .done (done));
    reset_x_probe #(.WIDTH(4), .NAME("scan_out")) u_scan_out (
        .clk (clk_rx), .active (released), .qualify (1'b1), .value (scan_out), .done (done));
    reset_x_probe #(.WIDTH(50), .NAME("fec_sym"), .CONTROL(1'b0)) u_fec_sym (
        .clk (clk_rx), .active (released), .qualify (1'b1), .value (fec_sym), .done (done));
    reset_x_probe #(.WIDTH(32), .NAME("acc_rdata"), .CONTROL(1'b0)) u_acc_rdata (
        .clk (clk_rx), .active (released), .qualify (1'b1), .value (acc_rdata), .done (done));
    reset_x_probe #(.WIDTH(50), .NAME("cap_wdata"), .CONTROL(1'b0)) u_cap_wdata (
        .clk (clk_rx), .active (released), .qualify (1'b1), .value (cap_wdata), .done (done));
`endif

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------
    task automatic finish_run(string level);
        done = 1'b1;
        #1;
        if (failures == 0) $display("reset_x: PASS %s", level);
        else               $display("reset_x: FAIL %s: %0d control outputs failed", level, failures);
        $finish;
    endtask

endmodule
