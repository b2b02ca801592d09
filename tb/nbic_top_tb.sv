// ============================================================================
// nbic_top_tb.sv    Self-checking testbench of nbic_top
// ============================================================================

module nbic_top_tb;

    import nbic_pkg::*;
    import nbic_model_pkg::*;

    timeunit 1ns;
    timeprecision 1fs;

    // ------------------------------------------------------------------------
    // Pins
    // ------------------------------------------------------------------------
    logic              clk_core   = 1'b0;
    logic              rst_core_n = 1'b0;
    wire               clk_rx     [PORTS];
    logic              rst_rx_n   [PORTS];
    wire  [BUS_W-1:0]  eq_sym     [PORTS];
    logic [BUS_W-1:0]  fec_sym    [PORTS];

    logic [31:0]       cfg_in_data   = '0;
    logic              cfg_in_valid  = 1'b0;
    logic              cfg_in_ready;
    logic [31:0]       cfg_out_data;
    logic              cfg_out_valid;
    logic              cfg_out_ready = 1'b1;

    logic              scan_clk     = 1'b0;
    logic              scan_en      = 1'b0;
    logic              test_mode    = 1'b0;
    logic [3:0]        scan_core_in = '0;
    logic [3:0]        scan_core_out;
    logic [3:0]        scan_rx_in   [PORTS];
    logic [3:0]        scan_rx_out  [PORTS];

    initial begin
        for (int p = 0; p < PORTS; p++) begin
            rst_rx_n[p]   = 1'b0;
            scan_rx_in[p] = '0;
        end
    end

    nbic_top dut (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .clk_rx0       (clk_rx[0]),
        .clk_rx1       (clk_rx[1]),
        .clk_rx2       (clk_rx[2]),
        .clk_rx3       (clk_rx[3]),
        .clk_rx4       (clk_rx[4]),
        .clk_rx5       (clk_rx[5]),
        .clk_rx6       (clk_rx[6]),
        .clk_rx7       (clk_rx[7]),
        .rst_rx0_n     (rst_rx_n[0]),
        .rst_rx1_n     (rst_rx_n[1]),
        .rst_rx2_n     (rst_rx_n[2]),
        .rst_rx3_n     (rst_rx_n[3]),
        .rst_rx4_n     (rst_rx_n[4]),
        .rst_rx5_n     (rst_rx_n[5]),
        .rst_rx6_n     (rst_rx_n[6]),
        .rst_rx7_n     (rst_rx_n[7]),
        .eq0_sym       (eq_sym[0]),
        .eq1_sym       (eq_sym[1]),
        .eq2_sym       (eq_sym[2]),
        .eq3_sym       (eq_sym[3]),
        .eq4_sym       (eq_sym[4]),
        .eq5_sym       (eq_sym[5]),
        .eq6_sym       (eq_sym[6]),
        .eq7_sym       (eq_sym[7]),
        .fec0_sym      (fec_sym[0]),
        .fec1_sym      (fec_sym[1]),
        .fec2_sym      (fec_sym[2]),
        .fec3_sym      (fec_sym[3]),
        .fec4_sym      (fec_sym[4]),
        .fec5_sym      (fec_sym[5]),
        .fec6_sym      (fec_sym[6]),
        .fec7_sym      (fec_sym[7]),
        .cfg_in_data   (cfg_in_data),
        .cfg_in_valid  (cfg_in_valid),
        .cfg_in_ready  (cfg_in_ready),
        .cfg_out_data  (cfg_out_data),
        .cfg_out_valid (cfg_out_valid),
        .cfg_out_ready (cfg_out_ready),
        .scan_clk      (scan_clk),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_core_in  (scan_core_in),
        .scan_core_out (scan_core_out),
        .scan_rx0_in   (scan_rx_in[0]),
        .scan_rx1_in   (scan_rx_in[1]),
        .scan_rx2_in   (scan_rx_in[2]),
        .scan_rx3_in   (scan_rx_in[3]),
        .scan_rx4_in   (scan_rx_in[4]),
        .scan_rx5_in   (scan_rx_in[5]),
        .scan_rx6_in   (scan_rx_in[6]),
        .scan_rx7_in   (scan_rx_in[7]),
        .scan_rx0_out  (scan_rx_out[0]),
        .scan_rx1_out  (scan_rx_out[1]),
        .scan_rx2_out  (scan_rx_out[2]),
        .scan_rx3_out  (scan_rx_out[3]),
        .scan_rx4_out  (scan_rx_out[4]),
        .scan_rx5_out  (scan_rx_out[5]),
        .scan_rx6_out  (scan_rx_out[6]),
        .scan_rx7_out  (scan_rx_out[7])
    );

    // ------------------------------------------------------------------------
    // Run settings
    // ------------------------------------------------------------------------
    string       test_name = "workload";
    int unsigned seed      = 1;
    real         core_period_ns = 0.941;
    real         rx_nominal_ns  = 0.9409;
    real         rx_period_ns [PORTS];
    real         rx_phase_ns  [PORTS];
    bit          clocks_in_phase = 1'b0;
    bit          clocks_started  = 1'b0;
    bit          start_tests     = 1'b0;
    int          test_index      = 0;
    bit          rx_running [PORTS];

    longint unsigned core_cycle = 0;
    realtime         core_edge_time = 0.0;

    task automatic fail(input string reason);
        $display("BENCH FAIL %s (test %s, core cycle %0d, %.1f ns)", reason, test_name, core_cycle, $realtime);
        $finish;
    endtask

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    // Edge times are accumulated in real time and rounded per edge, so the
    // ppm offsets hold on average whatever the time precision of the build.
    initial begin : core_clock
        realtime edge_time;
        wait (clocks_started);
        edge_time = $realtime;
        forever begin
            edge_time = edge_time + core_period_ns / 2.0;
            #(edge_time - $realtime);
            core_edge_time = $realtime;
            clk_core = ~clk_core;
        end
    end

    // Every time step costs a pass over the design, so ports share clock
    // sources. The workload runs all clocks in phase with clk_core, and the
    // other runs use one to eight asynchronous sources.
    logic rx_source [PORTS];
    int   rx_group  [PORTS];

    for (genvar p = 0; p < PORTS; p++) begin : rx_clock
        assign clk_rx[p] = clocks_in_phase ? clk_core : rx_source[rx_group[p]];

        initial begin
            realtime edge_time;
            rx_source[p] = 1'b0;
            wait (clocks_started);
            if (!clocks_in_phase && rx_group.sum() with (int'(item == p)) > 0) begin
                edge_time = $realtime + rx_phase_ns[p];
                forever begin
                    #(edge_time - $realtime);
                    if (rx_running[p]) begin
                        rx_source[p] = ~rx_source[p];
                    end
                    edge_time = edge_time + rx_period_ns[p] / 2.0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Symbol sources and the pass-through check
    // ------------------------------------------------------------------------
    localparam int PATTERN_MAX = 128;

    typedef enum int {SOURCE_PATTERN, SOURCE_RANDOM, SOURCE_TONE} source_t;

    source_t           source_mode    [PORTS];
    logic [BUS_W-1:0]  pattern        [PORTS][PATTERN_MAX];
    int unsigned       pattern_length [PORTS];
    int unsigned       pattern_index  [PORTS];

    bit                check_fec      [PORTS];
    logic [BUS_W-1:0]  sent_history   [PORTS][3];
    int unsigned       sent_count     [PORTS];

    initial begin
        for (int p = 0; p < PORTS; p++) begin
            source_mode[p]    = SOURCE_PATTERN;
            pattern_length[p] = 1;
            pattern_index[p]  = 0;
            check_fec[p]      = 1'b0;
            sent_count[p]     = 0;
            rx_running[p]     = 1'b1;
            for (int i = 0; i < PATTERN_MAX; i++) begin
                pattern[p][i] = '0;
            end
            for (int i = 0; i < 3; i++) begin
                sent_history[p][i] = '0;
            end
        end
    end

    function automatic logic [BUS_W-1:0] random_symbols();
        logic [BUS_W-1:0] word;
        for (int k = 0; k < LANES; k++) begin
            word[k*SYM_W +: SYM_W] = SYM_W'($urandom);
        end
        return word;
    endfunction

    // Random PAM4 symbols plus one tone, in cycles per symbol
    real    tone_frequency [PORTS];
    real    tone_amplitude [PORTS];
    real    tone_phase     [PORTS];
    longint tone_symbol    [PORTS];

    function automatic logic [BUS_W-1:0] tone_symbols(input int p);
        int               level [4] = '{-288, -96, 96, 288};
        logic [BUS_W-1:0] word;
        real              turns;
        int               value;
        for (int k = 0; k < LANES; k++) begin
            turns = tone_frequency[p] * real'(tone_symbol[p]) + tone_phase[p];
            turns = turns - $floor(turns);
            value = level[$urandom_range(3)] + int'(tone_amplitude[p] * $cos(2.0 * 3.14159265358979 * turns));
            value = value > 511 ? 511 : (value < -512 ? -512 : value);
            word[k*SYM_W +: SYM_W] = SYM_W'(value);
            tone_symbol[p] = tone_symbol[p] + 1;
        end
        return word;
    endfunction

    // The residual register copies the input while no estimate is applied,
    // so fec must equal the symbols driven three cycles earlier.
    for (genvar p = 0; p < PORTS; p++) begin : source
        logic [BUS_W-1:0] word = '0;

        assign eq_sym[p] = word;

        always @(negedge clk_rx[p]) begin
            logic [BUS_W-1:0] next_word;

            if (check_fec[p] && sent_count[p] >= 3 && fec_sym[p] !== sent_history[p][2]) begin
                fail($sformatf("port %0d fec %h, expected %h", p, fec_sym[p], sent_history[p][2]));
            end

            track_cycle(p, fec_sym[p], sent_history[p][1]);

            if (source_mode[p] == SOURCE_RANDOM) begin
                next_word = random_symbols();
            end else if (source_mode[p] == SOURCE_TONE) begin
                next_word = tone_symbols(p);
            end else begin
                next_word = pattern[p][pattern_index[p]];
                pattern_index[p] = (pattern_index[p] + 1 >= pattern_length[p]) ? 0 : pattern_index[p] + 1;
            end
            word <= next_word;

            sent_history[p][2] = sent_history[p][1];
            sent_history[p][1] = sent_history[p][0];
            sent_history[p][0] = next_word;
            if (sent_count[p] < 3) begin
                sent_count[p] = sent_count[p] + 1;
            end
        end
    end

    // Checks start again only after three fresh words
    task automatic watch_fec(input int p, input bit enable);
        if (enable && !check_fec[p]) begin
            sent_count[p] = 0;
        end
        check_fec[p] = enable;
    endtask

    // ------------------------------------------------------------------------
    // Partition models
    // ------------------------------------------------------------------------
    // The bench cannot see in which clk_rx cycle an access executes behind
    // the crossing, so a timed write (OFFER, SLOT_RELEASE) forks one model
    // copy for every cycle of its packet. Copies whose fec_sym leaves the pin
    // are dropped, which soon leaves the copy of the right cycle.
    class tracked_model extends port_model;
        bit executed = 1'b0;
    endclass

    localparam int TRACK_COPIES = 400;

    int              track_most = 0;

    tracked_model    tracks          [PORTS][$];
    bit              track_on        [PORTS];
    int unsigned     track_warmup    [PORTS];
    longint unsigned track_adapting  [PORTS];
    bit              timed_open      [PORTS];
    bit              timed_seen      [PORTS];
    logic [7:0]      timed_address   [PORTS];
    logic [31:0]     timed_data      [PORTS];
    logic [7:0]      queued_address  [PORTS][$];
    logic [31:0]     queued_data     [PORTS][$];

    initial begin
        for (int p = 0; p < PORTS; p++) begin
            track_on[p]       = 1'b0;
            track_warmup[p]   = 0;
            track_adapting[p] = 0;
            timed_open[p]     = 1'b0;
            timed_seen[p]     = 1'b0;
            tone_frequency[p] = 0.0;
            tone_amplitude[p] = 0.0;
            tone_phase[p]     = 0.0;
            tone_symbol[p]    = 0;
        end
    end

    // One clk_rx edge of port p, run at the falling edge after it: x is the
    // word the partition took at that edge, and fec the residual register
    // as it was before the edge.
    task automatic track_cycle(input int p, input logic [BUS_W-1:0] fec, input logic [BUS_W-1:0] x);
        tracked_model kept [$];
        tracked_model copy;
        logic [7:0]   address;
        logic [31:0]  data;
        bit           adapting;

        if (!track_on[p]) begin
            return;
        end

        // Compare every copy with the pin
        if (track_warmup[p] > 0) begin
            track_warmup[p]--;
        end else begin
            foreach (tracks[p][i]) begin
                if (tracks[p][i].fec_sym() === fec) begin
                    kept.push_back(tracks[p][i]);
                end
            end
            if (kept.size() == 0) begin
                fail($sformatf("port %0d fec %h, model %h (%0d copies)", p, fec, tracks[p][0].fec_sym(), tracks[p].size()));
                return;
            end
            tracks[p] = kept;
        end

        // A finished packet leaves the copies that executed it
        if (timed_seen[p] && !timed_open[p]) begin
            kept = {};
            foreach (tracks[p][i]) begin
                if (tracks[p][i].executed) begin
                    tracks[p][i].executed = 1'b0;
                    kept.push_back(tracks[p][i]);
                end
            end
            if (kept.size() == 0) begin
                fail($sformatf("port %0d: no model copy fits the write to %h", p, timed_address[p]));
                return;
            end
            tracks[p] = kept;
        end
        timed_seen[p] = timed_open[p];

        // Fork, or apply one write whose cycle does not matter
        if (timed_open[p]) begin
            kept = {};
            foreach (tracks[p][i]) begin
                if (!tracks[p][i].executed) begin
                    copy = new tracks[p][i];
                    copy.executed = 1'b1;
                    void'(copy.execute(1'b1, timed_address[p], timed_data[p]));
                    kept.push_back(copy);
                end
            end
            tracks[p] = {tracks[p], kept};
            if (tracks[p].size() > track_most) begin
                track_most = tracks[p].size();
            end
            if (tracks[p].size() > TRACK_COPIES) begin
                fail($sformatf("port %0d: %0d model copies", p, tracks[p].size()));
            end
        end else if (queued_address[p].size() > 0) begin
            address = queued_address[p].pop_front();
            data    = queued_data[p].pop_front();
            foreach (tracks[p][i]) begin
                void'(tracks[p][i].execute(1'b1, address, data));
            end
        end

        foreach (tracks[p][i]) begin
            tracks[p][i].step(x);
        end

        // Cycles in which an estimate reaches the residual
        adapting = 1'b0;
        for (int s = 0; s < SLOTS; s++) begin
            for (int k = 0; k < LANES; k++) begin
                if (tracks[p][0].slot_active(s) && tracks[p][0].slot_est(s, k) != 0) begin
                    adapting = 1'b1;
                end
            end
        end
        track_adapting[p] += adapting;
    endtask

    // ------------------------------------------------------------------------
    // Bench files
    // ------------------------------------------------------------------------
`include "nbic_top_tb_packets.svh"
`include "nbic_top_tb_sweep.svh"
`include "nbic_top_tb_tests.svh"
`include "nbic_top_tb_resets.svh"
`include "nbic_top_tb_collisions.svh"

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    initial begin : run
        real ppm;
        realtime limit_ns;

        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", core_period_ns));
        void'($urandom(seed));
        trace = $test$plusargs("trace");

        clocks_in_phase = (test_name == "workload");
        for (int p = 0; p < PORTS; p++) begin
            case (test_name)
                "access_reset":              rx_group[p] = p;
                "reset_min", "reset_port",
                "reset_cycles":              rx_group[p] = p & 4;
                "clock_loss":                rx_group[p] = (p == 3) ? 3 : 0;
                default:                     rx_group[p] = 0;
            endcase
        end
        for (int p = 0; p < PORTS; p++) begin
            if (clocks_in_phase) begin
                rx_period_ns[p] = core_period_ns;
                rx_phase_ns[p]  = 0.0;
            end else begin
                ppm = real'(int'($urandom_range(400)) - 200);
                if (p == 0) begin
                    ppm = 200.0;
                end else if (p == 4) begin
                    ppm = -200.0;
                end
                rx_period_ns[p] = rx_nominal_ns * (1.0 + ppm * 1.0e-6);
                rx_phase_ns[p]  = rx_period_ns[p] * real'($urandom_range(999)) / 1000.0;
            end
        end

        case (test_name)
            "workload": limit_ns = 3.0e6;
            default:    limit_ns = 4.0e5;
        endcase
        fork
            begin
                #(limit_ns);
                fail("watchdog");
            end
        join_none

        clocks_started = 1'b1;
        #30.0;
        for (int p = 0; p < PORTS; p++) begin
            rst_rx_n[p] = 1'b1;
        end
        #1.3;
        rst_core_n = 1'b1;
        wait_core(4);

        start_tests = 1'b1;
    end

    // One process per run keeps each compiled function small
    task automatic pass();
        $display("%s: %0d core cycles", test_name, core_cycle);
        $display("BENCH PASS");
        $finish;
    endtask

    initial begin
        wait (start_tests);
        case (test_name)
            "workload":     test_index = 1;
            "config":       test_index = 2;
            "reset_core":   test_index = 3;
            "reset_port":   test_index = 4;
            "reset_min":    test_index = 5;
            "capture":      test_index = 6;
            "grid":         test_index = 7;
            "clock_loss":   test_index = 8;
            "picker":       test_index = 9;
            "access_reset": test_index = 10;
            "track":        test_index = 11;
            "reset_cycles": test_index = 12;
            "single_start": test_index = 13;
            default:        fail($sformatf("unknown test %s", test_name));
        endcase
    end

    initial begin
        wait (test_index == 1);
        test_workload();
        pass();
    end

    // Sign-off takes at most 12 runs, so config carries single_start
    initial begin
        wait (test_index == 2);
        test_config();
        test_single_start();
        pass();
    end

    initial begin
        wait (test_index == 3);
        test_reset_core();
        pass();
    end

    initial begin
        wait (test_index == 4);
        test_reset_port();
        pass();
    end

    initial begin
        wait (test_index == 5);
        test_reset_min();
        pass();
    end

    initial begin
        wait (test_index == 6);
        test_capture();
        pass();
    end

    initial begin
        wait (test_index == 7);
        test_grid();
        pass();
    end

    initial begin
        wait (test_index == 8);
        test_clock_loss();
        pass();
    end

    initial begin
        wait (test_index == 9);
        test_picker();
        pass();
    end

    initial begin
        wait (test_index == 10);
        test_access_reset();
        test_collisions();
        pass();
    end

    initial begin
        wait (test_index == 11);
        test_track();
        pass();
    end

    initial begin
        wait (test_index == 12);
        test_reset_cycles();
        pass();
    end

    initial begin
        wait (test_index == 13);
        test_single_start();
        pass();
    end

endmodule
