// ============================================================================
// nbic_top.sv    Eight port partitions, sweep engines and configuration
// ============================================================================

module nbic_top
    import nbic_pkg::*;
(
    input  logic                   clk_core,
    input  logic                   rst_core_n,
    input  logic                   clk_rx0,
    input  logic                   clk_rx1,
    input  logic                   clk_rx2,
    input  logic                   clk_rx3,
    input  logic                   clk_rx4,
    input  logic                   clk_rx5,
    input  logic                   clk_rx6,
    input  logic                   clk_rx7,
    input  logic                   rst_rx0_n,
    input  logic                   rst_rx1_n,
    input  logic                   rst_rx2_n,
    input  logic                   rst_rx3_n,
    input  logic                   rst_rx4_n,
    input  logic                   rst_rx5_n,
    input  logic                   rst_rx6_n,
    input  logic                   rst_rx7_n,
    input  logic [BUS_W-1:0]       eq0_sym,
    input  logic [BUS_W-1:0]       eq1_sym,
    input  logic [BUS_W-1:0]       eq2_sym,
    input  logic [BUS_W-1:0]       eq3_sym,
    input  logic [BUS_W-1:0]       eq4_sym,
    input  logic [BUS_W-1:0]       eq5_sym,
    input  logic [BUS_W-1:0]       eq6_sym,
    input  logic [BUS_W-1:0]       eq7_sym,
    output logic [BUS_W-1:0]       fec0_sym,
    output logic [BUS_W-1:0]       fec1_sym,
    output logic [BUS_W-1:0]       fec2_sym,
    output logic [BUS_W-1:0]       fec3_sym,
    output logic [BUS_W-1:0]       fec4_sym,
    output logic [BUS_W-1:0]       fec5_sym,
    output logic [BUS_W-1:0]       fec6_sym,
    output logic [BUS_W-1:0]       fec7_sym,

    input  logic [31:0]            cfg_in_data,
    input  logic                   cfg_in_valid,
    output logic                   cfg_in_ready,
    output logic [31:0]            cfg_out_data,
    output logic                   cfg_out_valid,
    input  logic                   cfg_out_ready,

    input  logic                   scan_clk,
    input  logic                   scan_en,
    input  logic                   test_mode,
    input  logic [SCAN_CHAINS-1:0] scan_core_in,
    output logic [SCAN_CHAINS-1:0] scan_core_out,
    input  logic [SCAN_CHAINS-1:0] scan_rx0_in,
    input  logic [SCAN_CHAINS-1:0] scan_rx1_in,
    input  logic [SCAN_CHAINS-1:0] scan_rx2_in,
    input  logic [SCAN_CHAINS-1:0] scan_rx3_in,
    input  logic [SCAN_CHAINS-1:0] scan_rx4_in,
    input  logic [SCAN_CHAINS-1:0] scan_rx5_in,
    input  logic [SCAN_CHAINS-1:0] scan_rx6_in,
    input  logic [SCAN_CHAINS-1:0] scan_rx7_in,
    output logic [SCAN_CHAINS-1:0] scan_rx0_out,
    output logic [SCAN_CHAINS-1:0] scan_rx1_out,
    output logic [SCAN_CHAINS-1:0] scan_rx2_out,
    output logic [SCAN_CHAINS-1:0] scan_rx3_out,
    output logic [SCAN_CHAINS-1:0] scan_rx4_out,
    output logic [SCAN_CHAINS-1:0] scan_rx5_out,
    output logic [SCAN_CHAINS-1:0] scan_rx6_out,
    output logic [SCAN_CHAINS-1:0] scan_rx7_out
);

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    logic                          clk;
    logic                          rst_n;
    logic [PORTS-1:0]              clk_rx_pin;
    logic [PORTS-1:0]              clk_rx;
    logic [PORTS-1:0]              rst_rx_pin_n;

    assign clk_rx_pin   = {clk_rx7, clk_rx6, clk_rx5, clk_rx4, clk_rx3, clk_rx2, clk_rx1, clk_rx0};
    assign rst_rx_pin_n = {rst_rx7_n, rst_rx6_n, rst_rx5_n, rst_rx4_n, rst_rx3_n, rst_rx2_n, rst_rx1_n, rst_rx0_n};

    nbic_clock_mux u_core_clock_mux (
        .clk_in    (clk_core),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (clk)
    );

    nbic_reset_sync u_core_reset_sync (
        .clk         (clk),
        .rst_n_async (rst_core_n),
        .test_mode   (test_mode),
        .rst_n       (rst_n)
    );

    // The core-domain scan chains are stitched by the flow
    /* verilator lint_off UNUSEDSIGNAL */
    logic [SCAN_CHAINS-1:0]        scan_core_unused;
    /* verilator lint_on UNUSEDSIGNAL */

    assign scan_core_unused = scan_core_in;
    assign scan_core_out    = '0;

    // ------------------------------------------------------------------------
    // Port side
    // ------------------------------------------------------------------------
    logic [PORTS-1:0][BUS_W-1:0]   eq_pin;
    logic [PORTS-1:0][BUS_W-1:0]   fec_pin;
    logic [PORTS-1:0][BUS_W-1:0]   eq_sym;
    logic [PORTS-1:0][BUS_W-1:0]   fec_sym;
    logic [PORTS-1:0]              cap_wen;
    logic [PORTS-1:0][6:0]         cap_waddr;
    logic [PORTS-1:0][BUS_W-1:0]   cap_wdata;
    logic [PORTS-1:0]              cap_done;
    logic [PORTS-1:0]              cap_seq;
    logic [PORTS-1:0]              acc_req;
    logic [PORTS-1:0]              acc_write;
    logic [PORTS-1:0][7:0]         acc_addr;
    logic [PORTS-1:0][31:0]        acc_wdata;
    logic [PORTS-1:0]              acc_ack;
    logic [PORTS-1:0][31:0]        acc_rdata;

    assign eq_pin = {eq7_sym, eq6_sym, eq5_sym, eq4_sym, eq3_sym, eq2_sym, eq1_sym, eq0_sym};
    assign fec0_sym = fec_pin[0];
    assign fec1_sym = fec_pin[1];
    assign fec2_sym = fec_pin[2];
    assign fec3_sym = fec_pin[3];
    assign fec4_sym = fec_pin[4];
    assign fec5_sym = fec_pin[5];
    assign fec6_sym = fec_pin[6];
    assign fec7_sym = fec_pin[7];

    // ------------------------------------------------------------------------
    // Core side signals
    // ------------------------------------------------------------------------
    logic [PORTS-1:0]              port_in_reset;
    logic [PORTS-1:0]              capture_done;
    logic [PORTS-1:0]              capture_seq;
    logic [PORTS-1:0]              port_lost;
    logic [PORTS-1:0]              mark_lost;

    logic [PORTS-1:0]              arm_request;
    logic [PORTS-1:0]              arm_seq;
    logic [PORTS-1:0]              arm_done;
    logic [PORTS-1:0]              pick_request;
    logic                          pick_write;
    logic [7:0]                    pick_address;
    logic [31:0]                   pick_data;
    logic [PORTS-1:0]              pick_done;
    logic [PORTS-1:0]              config_request;
    logic                          config_write;
    logic [7:0]                    config_address;
    logic [31:0]                   config_data;
    logic [PORTS-1:0]              config_done;
    logic [PORTS-1:0][3:0]         agent_status;
    logic [PORTS-1:0][31:0]        agent_rdata;

    logic [PORTS-1:0]              capture_enable;
    logic [1:0][6:0]               capture_address;
    logic [PORTS-1:0][BUS_W-1:0]   capture_data;
    logic [PORTS-1:0]              power_enable;
    logic [1:0]                    power_write;
    logic [1:0][7:0]               power_address;
    logic [1:0][POWER_W-1:0]       power_write_data;
    logic [PORTS-1:0][POWER_W-1:0] power_read_data;
    logic [1:0]                    state_enable;
    logic [1:0]                    state_write;
    logic [1:0][7:0]               state_address;
    logic [1:0][63:0]              state_write_data;
    logic [1:0][63:0]              state_read_data;

    // ------------------------------------------------------------------------
    // Per-port clocking, I/O registers, synchronizers and agents
    // ------------------------------------------------------------------------
    for (genvar p = 0; p < PORTS; p++) begin : g_port

        nbic_clock_mux u_clock_mux (
            .clk_in    (clk_rx_pin[p]),
            .scan_clk  (scan_clk),
            .test_mode (test_mode),
            .clk_out   (clk_rx[p])
        );

        nbic_rx_io u_rx_io (
            .clk_rx      (clk_rx[p]),
            .eq_sym_pin  (eq_pin[p]),
            .eq_sym      (eq_sym[p]),
            .fec_sym     (fec_sym[p]),
            .fec_sym_pin (fec_pin[p])
        );

        nbic_sync #(
            .RESET_VALUE (1'b1)
        ) u_reset_seen (
            .clk   (clk),
            .rst_n (rst_n),
            .d     (!rst_rx_pin_n[p]),
            .q     (port_in_reset[p])
        );

        nbic_sync u_done_sync (
            .clk   (clk),
            .rst_n (rst_n),
            .d     (cap_done[p]),
            .q     (capture_done[p])
        );

        nbic_sync u_seq_sync (
            .clk   (clk),
            .rst_n (rst_n),
            .d     (cap_seq[p]),
            .q     (capture_seq[p])
        );

        nbic_port_agent u_agent (
            .clk            (clk),
            .rst_n          (rst_n),
            .port_in_reset  (port_in_reset[p]),
            .mark_lost      (mark_lost[p]),
            .lost           (port_lost[p]),
            .arm_request    (arm_request[p]),
            .arm_seq        (arm_seq[p]),
            .arm_done       (arm_done[p]),
            .pick_request   (pick_request[p]),
            .pick_write     (pick_write),
            .pick_address   (pick_address),
            .pick_data      (pick_data),
            .pick_done      (pick_done[p]),
            .config_request (config_request[p]),
            .config_write   (config_write),
            .config_address (config_address),
            .config_data    (config_data),
            .config_done    (config_done[p]),
            .status         (agent_status[p]),
            .rdata          (agent_rdata[p]),
            .acc_req        (acc_req[p]),
            .acc_write      (acc_write[p]),
            .acc_addr       (acc_addr[p]),
            .acc_wdata      (acc_wdata[p]),
            .acc_ack        (acc_ack[p]),
            .acc_rdata      (acc_rdata[p])
        );

    end

    // ------------------------------------------------------------------------
    // Port partitions
    // ------------------------------------------------------------------------
    nbic_port u_port0 (
        .clk_rx    (clk_rx[0]),
        .rst_rx_n  (rst_rx0_n),
        .eq_sym    (eq_sym[0]),
        .fec_sym   (fec_sym[0]),
        .cap_wen   (cap_wen[0]),
        .cap_waddr (cap_waddr[0]),
        .cap_wdata (cap_wdata[0]),
        .acc_req   (acc_req[0]),
        .acc_write (acc_write[0]),
        .acc_addr  (acc_addr[0]),
        .acc_wdata (acc_wdata[0]),
        .acc_ack   (acc_ack[0]),
        .acc_rdata (acc_rdata[0]),
        .cap_done  (cap_done[0]),
        .cap_seq   (cap_seq[0]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_rx0_in),
        .scan_out  (scan_rx0_out)
    );

    nbic_port u_port1 (
        .clk_rx    (clk_rx[1]),
        .rst_rx_n  (rst_rx1_n),
        .eq_sym    (eq_sym[1]),
        .fec_sym   (fec_sym[1]),
        .cap_wen   (cap_wen[1]),
        .cap_waddr (cap_waddr[1]),
        .cap_wdata (cap_wdata[1]),
        .acc_req   (acc_req[1]),
        .acc_write (acc_write[1]),
        .acc_addr  (acc_addr[1]),
        .acc_wdata (acc_wdata[1]),
        .acc_ack   (acc_ack[1]),
        .acc_rdata (acc_rdata[1]),
        .cap_done  (cap_done[1]),
        .cap_seq   (cap_seq[1]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_rx1_in),
        .scan_out  (scan_rx1_out)
    );

    nbic_port u_port2 (
        .clk_rx    (clk_rx[2]),
        .rst_rx_n  (rst_rx2_n),
        .eq_sym    (eq_sym[2]),
        .fec_sym   (fec_sym[2]),
        .cap_wen   (cap_wen[2]),
        .cap_waddr (cap_waddr[2]),
        .cap_wdata (cap_wdata[2]),
        .acc_req   (acc_req[2]),
        .acc_write (acc_write[2]),
        .acc_addr  (acc_addr[2]),
        .acc_wdata (acc_wdata[2]),
        .acc_ack   (acc_ack[2]),
        .acc_rdata (acc_rdata[2]),
        .cap_done  (cap_done[2]),
        .cap_seq   (cap_seq[2]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_rx2_in),
        .scan_out  (scan_rx2_out)
    );

    nbic_port u_port3 (
        .clk_rx    (clk_rx[3]),
        .rst_rx_n  (rst_rx3_n),
        .eq_sym    (eq_sym[3]),
        .fec_sym   (fec_sym[3]),
        .cap_wen   (cap_wen[3]),
        .cap_waddr (cap_waddr[3]),
        .cap_wdata (cap_wdata[3]),
        .acc_req   (acc_req[3]),
        .acc_write (acc_write[3]),
        .acc_addr  (acc_addr[3]),
        .acc_wdata (acc_wdata[3]),
        .acc_ack   (acc_ack[3]),
        .acc_rdata (acc_rdata[3]),
        .cap_done  (cap_done[3]),
        .cap_seq   (cap_seq[3]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_rx3_in),
        .scan_out  (scan_rx3_out)
    );

    nbic_port u_port4 (
        .clk_rx    (clk_rx[4]),
        .rst_rx_n  (rst_rx4_n),
        .eq_sym    (eq_sym[4]),
        .fec_sym   (fec_sym[4]),
        .cap_wen   (cap_wen[4]),
        .cap_waddr (cap_waddr[4]),
        .cap_wdata (cap_wdata[4]),
        .acc_req   (acc_req[4]),
        .acc_write (acc_write[4]),
        .acc_addr  (acc_addr[4]),
        .acc_wdata (acc_wdata[4]),
        .acc_ack   (acc_ack[4]),
        .acc_rdata (acc_rdata[4]),
        .cap_done  (cap_done[4]),
        .cap_seq   (cap_seq[4]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_rx4_in),
        .scan_out  (scan_rx4_out)
    );

    nbic_port u_port5 (
        .clk_rx    (clk_rx[5]),
        .rst_rx_n  (rst_rx5_n),
        .eq_sym    (eq_sym[5]),
        .fec_sym   (fec_sym[5]),
        .cap_wen   (cap_wen[5]),
        .cap_waddr (cap_waddr[5]),
        .cap_wdata (cap_wdata[5]),
        .acc_req   (acc_req[5]),
        .acc_write (acc_write[5]),
        .acc_addr  (acc_addr[5]),
        .acc_wdata (acc_wdata[5]),
        .acc_ack   (acc_ack[5]),
        .acc_rdata (acc_rdata[5]),
        .cap_done  (cap_done[5]),
        .cap_seq   (cap_seq[5]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_rx5_in),
        .scan_out  (scan_rx5_out)
    );

    nbic_port u_port6 (
        .clk_rx    (clk_rx[6]),
        .rst_rx_n  (rst_rx6_n),
        .eq_sym    (eq_sym[6]),
        .fec_sym   (fec_sym[6]),
        .cap_wen   (cap_wen[6]),
        .cap_waddr (cap_waddr[6]),
        .cap_wdata (cap_wdata[6]),
        .acc_req   (acc_req[6]),
        .acc_write (acc_write[6]),
        .acc_addr  (acc_addr[6]),
        .acc_wdata (acc_wdata[6]),
        .acc_ack   (acc_ack[6]),
        .acc_rdata (acc_rdata[6]),
        .cap_done  (cap_done[6]),
        .cap_seq   (cap_seq[6]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_rx6_in),
        .scan_out  (scan_rx6_out)
    );

    nbic_port u_port7 (
        .clk_rx    (clk_rx[7]),
        .rst_rx_n  (rst_rx7_n),
        .eq_sym    (eq_sym[7]),
        .fec_sym   (fec_sym[7]),
        .cap_wen   (cap_wen[7]),
        .cap_waddr (cap_waddr[7]),
        .cap_wdata (cap_wdata[7]),
        .acc_req   (acc_req[7]),
        .acc_write (acc_write[7]),
        .acc_addr  (acc_addr[7]),
        .acc_wdata (acc_wdata[7]),
        .acc_ack   (acc_ack[7]),
        .acc_rdata (acc_rdata[7]),
        .cap_done  (cap_done[7]),
        .cap_seq   (cap_seq[7]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_rx7_in),
        .scan_out  (scan_rx7_out)
    );

    // ------------------------------------------------------------------------
    // Capture buffers
    // ------------------------------------------------------------------------
    nbic_capture_buffer u_capbuf0 (
        .write_clk     (clk_rx[0]),
        .write_enable  (cap_wen[0]),
        .write_address (cap_waddr[0]),
        .write_data    (cap_wdata[0]),
        .read_clk      (clk),
        .read_enable   (capture_enable[0]),
        .read_address  (capture_address[0]),
        .read_data     (capture_data[0])
    );

    nbic_capture_buffer u_capbuf1 (
        .write_clk     (clk_rx[1]),
        .write_enable  (cap_wen[1]),
        .write_address (cap_waddr[1]),
        .write_data    (cap_wdata[1]),
        .read_clk      (clk),
        .read_enable   (capture_enable[1]),
        .read_address  (capture_address[0]),
        .read_data     (capture_data[1])
    );

    nbic_capture_buffer u_capbuf2 (
        .write_clk     (clk_rx[2]),
        .write_enable  (cap_wen[2]),
        .write_address (cap_waddr[2]),
        .write_data    (cap_wdata[2]),
        .read_clk      (clk),
        .read_enable   (capture_enable[2]),
        .read_address  (capture_address[0]),
        .read_data     (capture_data[2])
    );

    nbic_capture_buffer u_capbuf3 (
        .write_clk     (clk_rx[3]),
        .write_enable  (cap_wen[3]),
        .write_address (cap_waddr[3]),
        .write_data    (cap_wdata[3]),
        .read_clk      (clk),
        .read_enable   (capture_enable[3]),
        .read_address  (capture_address[0]),
        .read_data     (capture_data[3])
    );

    nbic_capture_buffer u_capbuf4 (
        .write_clk     (clk_rx[4]),
        .write_enable  (cap_wen[4]),
        .write_address (cap_waddr[4]),
        .write_data    (cap_wdata[4]),
        .read_clk      (clk),
        .read_enable   (capture_enable[4]),
        .read_address  (capture_address[1]),
        .read_data     (capture_data[4])
    );

    nbic_capture_buffer u_capbuf5 (
        .write_clk     (clk_rx[5]),
        .write_enable  (cap_wen[5]),
        .write_address (cap_waddr[5]),
        .write_data    (cap_wdata[5]),
        .read_clk      (clk),
        .read_enable   (capture_enable[5]),
        .read_address  (capture_address[1]),
        .read_data     (capture_data[5])
    );

    nbic_capture_buffer u_capbuf6 (
        .write_clk     (clk_rx[6]),
        .write_enable  (cap_wen[6]),
        .write_address (cap_waddr[6]),
        .write_data    (cap_wdata[6]),
        .read_clk      (clk),
        .read_enable   (capture_enable[6]),
        .read_address  (capture_address[1]),
        .read_data     (capture_data[6])
    );

    nbic_capture_buffer u_capbuf7 (
        .write_clk     (clk_rx[7]),
        .write_enable  (cap_wen[7]),
        .write_address (cap_waddr[7]),
        .write_data    (cap_wdata[7]),
        .read_clk      (clk),
        .read_enable   (capture_enable[7]),
        .read_address  (capture_address[1]),
        .read_data     (capture_data[7])
    );

    // ------------------------------------------------------------------------
    // Engine state and bin power memories
    // ------------------------------------------------------------------------
    nbic_state_ram u_state0 (
        .clk          (clk),
        .chip_enable  (state_enable[0]),
        .write_enable (state_write[0]),
        .address      (state_address[0]),
        .write_data   (state_write_data[0]),
        .read_data    (state_read_data[0])
    );

    nbic_state_ram u_state1 (
        .clk          (clk),
        .chip_enable  (state_enable[1]),
        .write_enable (state_write[1]),
        .address      (state_address[1]),
        .write_data   (state_write_data[1]),
        .read_data    (state_read_data[1])
    );

    nbic_power_ram u_power0 (
        .clk          (clk),
        .chip_enable  (power_enable[0]),
        .write_enable (power_write[0]),
        .address      (power_address[0]),
        .write_data   (power_write_data[0]),
        .read_data    (power_read_data[0])
    );

    nbic_power_ram u_power1 (
        .clk          (clk),
        .chip_enable  (power_enable[1]),
        .write_enable (power_write[0]),
        .address      (power_address[0]),
        .write_data   (power_write_data[0]),
        .read_data    (power_read_data[1])
    );

    nbic_power_ram u_power2 (
        .clk          (clk),
        .chip_enable  (power_enable[2]),
        .write_enable (power_write[0]),
        .address      (power_address[0]),
        .write_data   (power_write_data[0]),
        .read_data    (power_read_data[2])
    );

    nbic_power_ram u_power3 (
        .clk          (clk),
        .chip_enable  (power_enable[3]),
        .write_enable (power_write[0]),
        .address      (power_address[0]),
        .write_data   (power_write_data[0]),
        .read_data    (power_read_data[3])
    );

    nbic_power_ram u_power4 (
        .clk          (clk),
        .chip_enable  (power_enable[4]),
        .write_enable (power_write[1]),
        .address      (power_address[1]),
        .write_data   (power_write_data[1]),
        .read_data    (power_read_data[4])
    );

    nbic_power_ram u_power5 (
        .clk          (clk),
        .chip_enable  (power_enable[5]),
        .write_enable (power_write[1]),
        .address      (power_address[1]),
        .write_data   (power_write_data[1]),
        .read_data    (power_read_data[5])
    );

    nbic_power_ram u_power6 (
        .clk          (clk),
        .chip_enable  (power_enable[6]),
        .write_enable (power_write[1]),
        .address      (power_address[1]),
        .write_data   (power_write_data[1]),
        .read_data    (power_read_data[6])
    );

    nbic_power_ram u_power7 (
        .clk          (clk),
        .chip_enable  (power_enable[7]),
        .write_enable (power_write[1]),
        .address      (power_address[1]),
        .write_data   (power_write_data[1]),
        .read_data    (power_read_data[7])
    );

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------
    logic                          header_error;
    logic                          core_request;
    logic                          core_done;
    logic [31:0]                   core_rdata;
    logic                          offer_made;
    logic                          offer_accepted;

    nbic_cfg_engine u_cfg_engine (
        .clk             (clk),
        .rst_n           (rst_n),
        .rst_core_n      (rst_core_n),
        .cfg_in_data     (cfg_in_data),
        .cfg_in_valid    (cfg_in_valid),
        .cfg_in_ready    (cfg_in_ready),
        .cfg_out_data    (cfg_out_data),
        .cfg_out_valid   (cfg_out_valid),
        .cfg_out_ready   (cfg_out_ready),
        .header_error    (header_error),
        .port_request    (config_request),
        .request_write   (config_write),
        .request_address (config_address),
        .request_data    (config_data),
        .port_done       (config_done),
        .port_status     (agent_status),
        .port_rdata      (agent_rdata),
        .core_request    (core_request),
        .core_done       (core_done),
        .core_rdata      (core_rdata)
    );

    logic                          run;
    logic                          single;
    logic                          load_pending;
    logic                          load_take;
    logic                          sweep_start;
    logic                          sweeping;
    logic                          loading;
    logic [15:0]                   sweep_count;
    logic [31:0]                   sweep_cycles;
    logic [PHASE_W-1:0]            grid_base;
    logic [PHASE_W-1:0]            grid_step;
    logic [7:0]                    pass_words;
    logic [7:0]                    bin_last;
    logic [2:0]                    average_shift;
    logic [POWER_W-1:0]            peak_threshold;
    logic [PHASE_W-1:0]            peak_distance;
    logic [15:0]                   amp_scale;
    logic [PORTS-1:0]              port_enable;
    logic [PORTS-1:0]              port_skipped;
    logic [PORTS-1:0]              average_valid;
    logic                          power_request;
    logic [2:0]                    power_port;
    logic [7:0]                    power_bin;
    logic [1:0]                    host_done;
    logic [1:0][POWER_W-1:0]       host_data;

    nbic_core_regs u_core_regs (
        .clk                (clk),
        .rst_n              (rst_n),
        .request            (core_request),
        .write              (config_write),
        .address            (config_address),
        .data               (config_data),
        .done               (core_done),
        .rdata              (core_rdata),
        .header_error       (header_error),
        .offer_made         (offer_made),
        .offer_accepted     (offer_accepted),
        .run                (run),
        .single             (single),
        .load_pending       (load_pending),
        .load_take          (load_take),
        .sweep_start        (sweep_start),
        .sweeping           (sweeping),
        .loading            (loading),
        .sweep_count        (sweep_count),
        .sweep_cycles       (sweep_cycles),
        .grid_base          (grid_base),
        .grid_step          (grid_step),
        .pass_words         (pass_words),
        .bin_last           (bin_last),
        .average_shift      (average_shift),
        .peak_threshold     (peak_threshold),
        .peak_distance      (peak_distance),
        .amp_scale          (amp_scale),
        .port_enable        (port_enable),
        .port_skipped       (port_skipped),
        .port_average_valid (average_valid),
        .port_lost          (port_lost),
        .port_in_reset      (port_in_reset),
        .power_request      (power_request),
        .power_port         (power_port),
        .power_bin          (power_bin),
        .power_done         (|host_done),
        .power_data         (host_data[power_port[2]])
    );

    // ------------------------------------------------------------------------
    // Sweep control and CORDIC
    // ------------------------------------------------------------------------
    logic                          load_cordic_start;
    logic [15:0]                   load_cordic_theta;
    logic                          pick_cordic_start;
    logic                          pick_cordic_vector;
    logic [15:0]                   pick_cordic_theta;
    logic signed [27:0]            pick_cordic_re;
    logic signed [27:0]            pick_cordic_im;
    logic                          cordic_done;
    logic signed [17:0]            cordic_cosine;
    logic signed [17:0]            cordic_sine;
    logic signed [27:0]            cordic_magnitude;
    logic [15:0]                   cordic_phase;
    logic                          load_write;
    logic [7:0]                    load_address;
    logic [COEF_W-1:0]             load_coef;
    logic                          picker_busy;
    logic [1:0]                    list_valid;
    logic                          list_take;
    logic                          pass_start;
    logic [1:0]                    pass_index;
    logic [1:0]                    pass_valid;
    logic [1:0]                    pass_average_valid;
    logic [1:0]                    pass_busy;
    logic [1:0]                    pass_done;

    nbic_sweep_ctrl u_sweep_ctrl (
        .clk                (clk),
        .rst_n              (rst_n),
        .run                (run),
        .single             (single),
        .load_pending       (load_pending),
        .load_take          (load_take),
        .sweep_start        (sweep_start),
        .grid_base          (grid_base),
        .grid_step          (grid_step),
        .port_enable        (port_enable),
        .sweeping           (sweeping),
        .loading            (loading),
        .sweep_count        (sweep_count),
        .sweep_cycles       (sweep_cycles),
        .average_valid      (average_valid),
        .skipped            (port_skipped),
        .cordic_start       (load_cordic_start),
        .cordic_theta       (load_cordic_theta),
        .cordic_done        (cordic_done),
        .cordic_cosine      (cordic_cosine),
        .load_write         (load_write),
        .load_address       (load_address),
        .load_coef          (load_coef),
        .picker_busy        (picker_busy),
        .list_valid         (list_valid),
        .port_in_reset      (port_in_reset),
        .port_lost          (port_lost),
        .capture_done       (capture_done),
        .capture_seq        (capture_seq),
        .arm_request        (arm_request),
        .arm_seq            (arm_seq),
        .arm_done           (arm_done),
        .arm_status         (agent_status),
        .mark_lost          (mark_lost),
        .pass_start         (pass_start),
        .pass_index         (pass_index),
        .pass_valid         (pass_valid),
        .pass_average_valid (pass_average_valid),
        .engine_busy        (|pass_busy),
        .pass_done          (|pass_done)
    );

    // The load phase runs only while the back end is idle, so the two
    // requesters never overlap.
    nbic_cordic u_cordic (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (load_cordic_start || pick_cordic_start),
        .vector_mode (pick_cordic_vector),
        .angle       (loading ? load_cordic_theta : pick_cordic_theta),
        .vector_re   (pick_cordic_re),
        .vector_im   (pick_cordic_im),
        .done        (cordic_done),
        .cosine      (cordic_cosine),
        .sine        (cordic_sine),
        .magnitude   (cordic_magnitude),
        .phase       (cordic_phase)
    );

    // ------------------------------------------------------------------------
    // Goertzel engines and picker front ends
    // ------------------------------------------------------------------------
    logic [1:0][2:0]                     list_port;
    logic [1:0][SLOTS-1:0]               list_entry_valid;
    logic [1:0][SLOTS-1:0][7:0]          list_bin;
    logic [1:0][SLOTS-1:0][STATE_W-1:0]  list_s0;
    logic [1:0][SLOTS-1:0][STATE_W-1:0]  list_s1;

    for (genvar e = 0; e < 2; e++) begin : g_engine

        logic                  stream_valid;
        logic                  stream_enable;
        logic                  stream_last;
        logic [7:0]            stream_bin;
        logic [POWER_W-1:0]    stream_power;
        logic [POWER_W-1:0]    stream_average;
        logic [STATE_W-1:0]    stream_s0;
        logic [STATE_W-1:0]    stream_s1;

        nbic_goertzel u_goertzel (
            .clk              (clk),
            .rst_n            (rst_n),
            .pass_start       (pass_start),
            .pass_port        (pass_index),
            .port_valid       (pass_valid[e]),
            .average_valid    (pass_average_valid[e]),
            .pass_words       (pass_words),
            .bin_last         (bin_last),
            .average_shift    (average_shift),
            .pass_busy        (pass_busy[e]),
            .pass_done        (pass_done[e]),
            .load_write       (load_write),
            .load_address     (load_address),
            .load_coef        (load_coef),
            .state_enable     (state_enable[e]),
            .state_write      (state_write[e]),
            .state_address    (state_address[e]),
            .state_write_data (state_write_data[e]),
            .state_read_data  (state_read_data[e]),
            .capture_enable   (capture_enable[4*e +: 4]),
            .capture_address  (capture_address[e]),
            .capture_data     (capture_data[4*e +: 4]),
            .power_enable     (power_enable[4*e +: 4]),
            .power_write      (power_write[e]),
            .power_address    (power_address[e]),
            .power_write_data (power_write_data[e]),
            .power_read_data  (power_read_data[4*e +: 4]),
            .host_request     (power_request && (power_port[2] == e[0])),
            .host_port        (power_port[1:0]),
            .host_bin         (power_bin),
            .host_done        (host_done[e]),
            .host_data        (host_data[e]),
            .stream_valid     (stream_valid),
            .stream_enable    (stream_enable),
            .stream_last      (stream_last),
            .stream_bin       (stream_bin),
            .stream_power     (stream_power),
            .stream_average   (stream_average),
            .stream_s0        (stream_s0),
            .stream_s1        (stream_s1)
        );

        nbic_picker_front u_picker_front (
            .clk              (clk),
            .rst_n            (rst_n),
            .threshold        (peak_threshold),
            .pass_start       (pass_start),
            .pass_port        ({e[0], pass_index}),
            .stream_valid     (stream_valid),
            .stream_enable    (stream_enable),
            .stream_last      (stream_last),
            .stream_bin       (stream_bin),
            .stream_power     (stream_power),
            .stream_average   (stream_average),
            .stream_s0        (stream_s0),
            .stream_s1        (stream_s1),
            .list_valid       (list_valid[e]),
            .list_port        (list_port[e]),
            .list_entry_valid (list_entry_valid[e]),
            .list_bin         (list_bin[e]),
            .list_s0          (list_s0[e]),
            .list_s1          (list_s1[e]),
            .list_take        (list_take)
        );

    end

    // ------------------------------------------------------------------------
    // Picker back end
    // ------------------------------------------------------------------------
    nbic_picker_back u_picker_back (
        .clk              (clk),
        .rst_n            (rst_n),
        .grid_base        (grid_base),
        .grid_step        (grid_step),
        .peak_distance    (peak_distance),
        .amp_scale        (amp_scale),
        .list_valid       (list_valid),
        .list_port        (list_port),
        .list_entry_valid (list_entry_valid),
        .list_bin         (list_bin),
        .list_s0          (list_s0),
        .list_s1          (list_s1),
        .list_take        (list_take),
        .busy             (picker_busy),
        .access_request   (pick_request),
        .access_write     (pick_write),
        .access_address   (pick_address),
        .access_data      (pick_data),
        .access_done      (pick_done),
        .access_status    (agent_status),
        .access_rdata     (agent_rdata),
        .cordic_start     (pick_cordic_start),
        .cordic_vector    (pick_cordic_vector),
        .cordic_theta     (pick_cordic_theta),
        .cordic_re        (pick_cordic_re),
        .cordic_im        (pick_cordic_im),
        .cordic_done      (cordic_done),
        .cordic_cosine    (cordic_cosine),
        .cordic_sine      (cordic_sine),
        .cordic_magnitude (cordic_magnitude),
        .cordic_phase     (cordic_phase),
        .offer_made       (offer_made),
        .offer_accepted   (offer_accepted)
    );

endmodule
