// ============================================================================
// nbic_top_tb_tests.svh    Runs of the top testbench
// ============================================================================

    // ------------------------------------------------------------------------
    // Shared steps
    // ------------------------------------------------------------------------
    localparam logic [23:0] SHORT_STEP = 24'd419430;

    task automatic start_checks();
        stream_checks = 1'b1;
        core_reset_settings();
        wait_load_done();
        core_check(CORE_ID, ID_VALUE);
    endtask

    // Five random symbols repeated every cycle, so every capture window of
    // the port holds the same words.
    task automatic random_pattern(input int p);
        pattern_length[p] = 1;
        pattern[p][0] = random_symbols();
        pattern_index[p] = 0;
        source_mode[p] = SOURCE_PATTERN;
    endtask

    task automatic random_patterns(input logic [7:0] ports);
        for (int p = 0; p < PORTS; p++) begin
            if (ports[p]) begin
                random_pattern(p);
            end
        end
    endtask

    task automatic watch_all_fec(input bit enable);
        for (int p = 0; p < PORTS; p++) begin
            watch_fec(p, enable);
        end
    endtask

    task automatic forget_slots(input int p);
        for (int s = 0; s < SLOTS; s++) begin
            slot_busy[p][s] = 1'b0;
        end
    endtask

    task automatic expect_offers_register(input int offered, input int accepted);
        core_check(CORE_OFFERS, {16'(offered), 16'(accepted)});
    endtask

    // Slots that never adapt, so the bench keeps exact knowledge of the
    // residual: bypass, steps and loop shifts at 31, a lock interval of 2^21
    task automatic inert_slots(input int p);
        port_write(p, PORT_CONTROL, 32'h1);
        port_write(p, PORT_STEP, 32'h1F1F);
        port_write(p, PORT_LOOP, 32'h1F1F);
        port_write(p, PORT_LOCK, 32'h0402_030F);
    endtask

    task automatic read_sweep_count(output int unsigned count);
        logic [31:0] status;
        core_read(CORE_SWEEP_STATUS, status);
        count = status[31:16];
    endtask

    // Stop repeated sweeps and wait until the last one has ended
    task automatic stop_sweeps();
        logic [31:0] status;
        int unsigned polls = 0;
        core_write(CORE_SWEEP_CTRL, 32'h0);
        do begin
            wait_core(poll_gap);
            core_read(CORE_SWEEP_STATUS, status);
            polls = polls + 1;
            if (polls > 5000) begin
                fail("sweeps do not stop after run = 0");
            end
        end while (status[0]);
        sweeps_done = status[31:16];
        wait_core(600);
    endtask

    // Wait for a running sweep and give the count of completed ones
    task automatic wait_sweep_running(output int unsigned count);
        logic [31:0] status;
        int unsigned polls = 0;
        do begin
            wait_core(poll_gap);
            core_read(CORE_SWEEP_STATUS, status);
            polls = polls + 1;
            if (polls > 5000) begin
                fail("no sweep starts with run = 1");
            end
        end while (!status[0]);
        count = status[31:16];
    endtask

    // ------------------------------------------------------------------------
    // workload
    // ------------------------------------------------------------------------
    task automatic test_workload();
        // Single tones below the slicer margin of 96, so slots handed in a
        // second sweep can acquire on decision-directed errors
        int              tone_bins [PORTS] = '{40, 0, 200, 0, 75, 0, 0, 233};
        real             tone_amps [PORTS] = '{80.0, 0.0, 70.0, 0.0, 85.0, 0.0, 0.0, 75.0};
        int unsigned     sweeps = 1;
        longint unsigned start;
        longint unsigned measured;
        logic [31:0]     status;
        logic [31:0]     register_cycles;
        offer_t          offers [$];
        offer_t          all_offers [$];
        int              candidates;

        void'($value$plusargs("sweeps=%d", sweeps));

        for (int p = 0; p < PORTS; p++) begin
            clear_pattern(p, PATTERN_MAX);
            add_data(p);
            if (tone_amps[p] > 0.0) begin
                add_tone(p, real'(tone_bins[p]) / 640.0, tone_amps[p], real'($urandom_range(99)) / 100.0);
            end
            finish_pattern(p);
            watch_fec(p, 1'b1);
        end
        start_checks();

        // Measured sweep
        start_single_sweep();
        start = sweep_start_cycle;

        send_junk(65540);
        wait_core(2000);
        if (reply_words.size() != 0) begin
            fail("reply to a word without header sync");
        end

        // Coarse polls up to 1,300,000 cycles, below the 1,310,720 that four
        // passes take, then back-to-back reads
        do begin
            if (core_cycle - start < 1300000) begin
                wait_core((core_cycle - start < 1280000) ? 20000 : 1300000 - (core_cycle - start));
            end
            core_read(CORE_SWEEP_STATUS, status);
            if (core_cycle - start > 1500000) begin
                fail($sformatf("sweep not done after 1500000 cycles (status %h)", status));
            end
        end while (status[31:16] == 0);
        measured = header_cycle - start;
        if (status[31:16] != 1) begin
            fail($sformatf("sweep count %0d after one sweep", status[31:16]));
        end
        sweeps_done = 1;

        core_read(CORE_SWEEP_CYCLES, register_cycles);
        $display("FIGURE sweep_cycles %0d", measured);
        $display("sweep cycles: measured %0d, SWEEP_CYCLES %0d", measured, register_cycles);
        if (register_cycles < 1310720 || register_cycles > measured + 4 || measured > register_cycles + 64) begin
            fail($sformatf("SWEEP_CYCLES %0d does not agree with the measured %0d", register_cycles, measured));
        end

        core_check(CORE_HEADER_ERRORS, 32'h0000_FFFF);
        wait_core(600);
        expect_offers_register(0, 0);
        check_sweep(8'hFF, 8'h00);

        // The strongest bin of a tone port is the tone's own
        for (int p = 0; p < PORTS; p++) begin
            int strongest = 0;
            for (int b = 1; b < bin_total; b++) begin
                if (pass_new[p][b] > pass_new[p][strongest]) begin
                    strongest = b;
                end
            end
            if (tone_amps[p] > 0.0 && strongest != tone_bins[p]) begin
                fail($sformatf("port %0d peaks at bin %0d, its tone is at bin %0d", p, strongest, tone_bins[p]));
            end
        end
        for (int p = 0; p < PORTS; p++) begin
            read_slots(p);
            for (int slot = 0; slot < SLOTS; slot++) begin
                if (slot_busy[p][slot]) begin
                    fail($sformatf("port %0d has a slot started before its first averaged pass", p));
                end
            end
        end

        // With +sweeps=2 a second, averaged sweep hands every tone to a slot,
        // ports 0 and 4 in its first pass
        if (sweeps > 1) begin
            watch_all_fec(1'b0);
            run_sweep(1400000);
            check_sweep(8'hFF, 8'h00);
            all_offers = {};
            for (int p = 0; p < PORTS; p++) begin
                predict_offers(p, offers, candidates);
                foreach (offers[i]) begin
                    $display("port %0d bin frequency %h offered to slot %0d, amplitude %0d phase %h",
                             p, offers[i].frequency, offers[i].slot, offers[i].amplitude, offers[i].phase);
                    all_offers.push_back(offers[i]);
                end
                if (tone_amps[p] > 0.0 && offers.size() == 0) begin
                    fail($sformatf("port %0d: no offer expected for its tone", p));
                end
            end
            expect_offers_register(all_offers.size(), all_offers.size());
            check_offers(all_offers);
        end
    endtask

    // ------------------------------------------------------------------------
    // config
    // ------------------------------------------------------------------------
    task automatic check_rw_core(input logic [7:0] address, input logic [31:0] mask);
        logic [31:0] value;
        for (int i = 0; i < 3; i++) begin
            value = (i == 0) ? '1 : $urandom;
            core_write(address, value);
            core_check(address, value & mask);
        end
    endtask

    task automatic check_rw_port(input int p, input logic [7:0] address, input logic [31:0] mask,
                                 input logic [31:0] reset_value);
        logic [31:0] value;
        for (int i = 0; i < 2; i++) begin
            value = (i == 0) ? '1 : $urandom;
            port_write(p, address, value);
            port_check(p, address, value & mask);
        end
        port_write(p, address, reset_value);
        port_check(p, address, reset_value);
    endtask

    task automatic test_config();
        logic [31:0] data;
        logic [31:0] reply;
        logic [7:0]  core_unmapped [4] = '{8'h12, 8'h1F, 8'h80, 8'hFF};
        logic [7:0]  port_unmapped [6] = '{8'h0D, 8'h0F, 8'h16, 8'h1E, 8'h20, 8'hFF};
        logic [7:0]  core_read_only [7] = '{CORE_ID, CORE_SWEEP_STATUS, CORE_SWEEP_CYCLES, CORE_PORT_STATE,
                                           CORE_HEADER_ERRORS, CORE_OFFERS, CORE_BIN_POWER};
        bit          accepted;
        int unsigned count;

        random_patterns(8'hFF);
        watch_all_fec(1'b1);
        start_checks();

        // Core register map
        check_core_reset_values();
        core_check(CORE_PORT_STATE, 32'h0);
        check_rw_core(CORE_GRID_BASE, 32'h00FF_FFFF);
        check_rw_core(CORE_GRID_STEP, 32'h00FF_FFFF);
        check_rw_core(CORE_AVG_SHIFT, 32'h0000_0007);
        check_rw_core(CORE_PEAK_THRESHOLD, 32'hFFFF_FFFF);
        check_rw_core(CORE_PEAK_DISTANCE, 32'h00FF_FFFF);
        check_rw_core(CORE_AMP_SCALE, 32'h0000_FFFF);
        check_rw_core(CORE_PORT_ENABLE, 32'h0000_00FF);
        check_rw_core(CORE_BIN_SELECT, 32'h0000_07FF);
        for (int words = 1; words <= 128; words = words * 2 + 1) begin
            core_write(CORE_PASS_WORDS, words);
            core_check(CORE_PASS_WORDS, words);
        end
        core_write(CORE_BIN_COUNT, 32'h0000_0203);
        core_check(CORE_BIN_COUNT, 32'd15);
        core_write(CORE_BIN_COUNT, 32'd14);
        core_check(CORE_BIN_COUNT, 32'd15);
        core_write(CORE_BIN_COUNT, 32'd200);
        core_check(CORE_BIN_COUNT, 32'd200);
        core_write(CORE_SWEEP_CTRL, 32'h0);
        core_check(CORE_SWEEP_CTRL, 32'h0);

        foreach (core_read_only[i]) begin
            core_read(core_read_only[i], data);
            core_write(core_read_only[i], ~data);
            if (core_read_only[i] != CORE_BIN_POWER) begin
                core_check(core_read_only[i], data);
            end
        end
        foreach (core_unmapped[i]) begin
            core_check(core_unmapped[i], 32'h0);
            core_write(core_unmapped[i], '1);
            core_check(core_unmapped[i], 32'h0);
        end

        // Targets without a register block
        for (int target = 9; target < 16; target++) begin
            read_expect_status(4'(target), 8'h00, STATUS_BADTARGET, data);
            if (data !== '0) begin
                fail($sformatf("bad target %0d read data %h", target, data));
            end
            write_expect_status(4'(target), 8'h03, '1, STATUS_BADTARGET, reply);
            if (reply !== '0) begin
                fail($sformatf("bad target %0d write reply %h", target, reply));
            end
        end

        // Port register maps through the agents
        for (int p = 0; p < PORTS; p++) begin
            check_port_reset_values(p);
            check_rw_port(p, PORT_CONTROL, 32'h0000_0001, 32'h0);
            check_rw_port(p, PORT_CFG_FREQ, 32'h00FF_FFFF, 32'h0);
            check_rw_port(p, PORT_CFG_AMPPH, 32'hFFFF_3FFF, 32'h0);
            check_rw_port(p, PORT_STEP, 32'h0000_1F1F, STEP_RESET);
            check_rw_port(p, PORT_LOCK, 32'h0F0F_0F0F, LOCK_RESET);
            check_rw_port(p, PORT_RELEASE_MIN, 32'h0000_3FFF, 32'(RELEASE_MIN_RESET));
            check_rw_port(p, PORT_LOOP, 32'h0000_1F1F, LOOP_RESET);
            write_expect_status(4'(p), PORT_CAPTURE_ARM, 32'h1, STATUS_READONLY, reply);
            write_expect_status(4'(p), PORT_PICK_FREQ, '1, STATUS_READONLY, reply);
            write_expect_status(4'(p), PORT_PICK_AMPPH, '1, STATUS_READONLY, reply);
            port_write(p, PORT_INFO, '1);
            port_write(p, PORT_CAPTURE_STATUS, '1);
            for (int s = 0; s < SLOTS; s++) begin
                port_write(p, slot_address(s, SLOT_STATUS), '1);
                port_write(p, slot_address(s, SLOT_FREQ), '1);
                port_write(p, slot_address(s, SLOT_AMP), '1);
                port_check(p, slot_address(s, SLOT_RELEASE), 32'h0);
            end
            foreach (port_unmapped[i]) begin
                port_write(p, port_unmapped[i], '1);
                port_check(p, port_unmapped[i], 32'h0);
            end
            check_port_reset_values(p);
        end

        // Offers from configuration
        watch_fec(2, 1'b0);
        cfg_offer(2, 0, 24'h123456, 14'd1000, 16'h4000, accepted);
        if (!accepted) begin
            fail("offer to a free slot refused");
        end
        port_check(2, PORT_OFFER, 32'h1);
        port_read(2, slot_address(0, SLOT_STATUS), data);
        if (data[0] !== 1'b1 || data[8:4] !== STEP_RESET[4:0] || data[9] !== (STEP_RESET[4:0] == STEP_RESET[12:8])) begin
            fail($sformatf("slot status %h after an offer", data));
        end
        port_read(2, slot_address(0, SLOT_AMP), data);
        if (data[29:16] !== 14'd1000) begin
            fail($sformatf("slot ref %0d after an offer of amplitude 1000", data[29:16]));
        end
        cfg_offer(2, 0, 24'h222222, 14'd10, 16'h0, accepted);
        if (accepted) begin
            fail("offer to an active slot accepted");
        end
        port_check(2, PORT_OFFER, 32'h0);
        for (int slot = SLOTS; slot < 16; slot += 5) begin
            write_expect_status(4'd2, PORT_OFFER, {27'd0, 1'b1, 4'(slot)}, STATUS_OK, reply);
            if (reply !== 32'h0) begin
                fail($sformatf("offer to slot %0d accepted with %0d slots", slot, SLOTS));
            end
        end
        port_write(2, slot_address(0, SLOT_RELEASE), 32'h5);
        port_check(2, slot_address(0, SLOT_STATUS), 32'h0);
        port_check(2, slot_address(0, SLOT_WEIGHT), 32'h0);
        port_check(2, slot_address(0, SLOT_PHASE), 32'h0);

        // The PICK set is open to configuration too
        write_expect_status(4'd2, PORT_OFFER, {27'd0, 1'b0, 4'(SLOTS - 1)}, STATUS_OK, reply);
        if (reply !== 32'h1) begin
            fail("offer from the PICK set to a free slot refused");
        end
        port_read(2, slot_address(SLOTS - 1, SLOT_AMP), data);
        if (data[29:16] !== 14'd0) begin
            fail("slot ref is not the PICK set amplitude 0");
        end
        port_write(2, slot_address(SLOTS - 1, SLOT_RELEASE), 32'h0);
        port_check(2, slot_address(SLOTS - 1, SLOT_STATUS), 32'h0);
        wait_core(20);
        watch_fec(2, 1'b1);

        // Header sync errors, and a data word that starts with 0xA5
        send_junk(5);
        wait_core(50);
        if (reply_words.size() != 0) begin
            fail("reply to a word without header sync");
        end
        core_check(CORE_HEADER_ERRORS, 32'd5);
        core_write(CORE_GRID_BASE, 32'hA5A0_0001);
        core_check(CORE_GRID_BASE, 32'h00A0_0001);
        core_check(CORE_HEADER_ERRORS, 32'd5);

        // Gaps and back pressure
        word_gaps = 1'b1;
        reply_stall = 1'b1;
        for (int i = 0; i < 40; i++) begin
            case ($urandom_range(3))
                0: core_check(CORE_ID, ID_VALUE);
                1: port_check($urandom_range(7), PORT_INFO, PORT_INFO_VALUE);
                2: check_rw_core(CORE_PEAK_THRESHOLD, '1);
                3: check_rw_port($urandom_range(7), PORT_CFG_FREQ, 32'h00FF_FFFF, 32'h0);
            endcase
        end
        word_gaps = 1'b0;
        reply_stall = 1'b0;

        // Sweep registers, port enable and bin power
        short_settings(2, 24'h0, SHORT_STEP, 0, '1);
        start_single_sweep();
        core_read(CORE_SWEEP_STATUS, data);
        if (data[1:0] === 2'b00) begin
            fail($sformatf("SWEEP_STATUS %h just after a single sweep started", data));
        end
        core_check(CORE_SWEEP_CTRL, 32'h0);
        wait_sweep_count(1, 100000);
        sweeps_done = 1;
        core_check(CORE_SWEEP_STATUS, 32'h0001_0000);
        core_read(CORE_SWEEP_CYCLES, data);
        if (data < 4 * 10 * 32 || data > 20000) begin
            fail($sformatf("SWEEP_CYCLES %0d for four passes of 10 symbols and 16 bins", data));
        end
        wait_core(600);
        check_sweep(8'hFF, 8'h00);

        random_patterns(8'hFF);
        set_options(1, '1, 24'h1000, 16'h8000, 8'b1110_1101);
        run_sweep();
        check_sweep(8'b1110_1101, 8'h00);
        core_read(CORE_PORT_STATE, data);
        if (data[7:4] !== 4'b1100 || data[19:16] !== 4'b1100) begin
            fail($sformatf("PORT_STATE %h with ports 1 and 4 disabled", data));
        end

        // Repeated sweeps and a single request that comes while one runs
        set_options(0, '1, 24'h1000, 16'h8000, 8'hFF);
        core_write(CORE_SWEEP_CTRL, 32'h1);
        latch_options();
        core_check(CORE_SWEEP_CTRL, 32'h1);
        wait_sweep_count(sweeps_done + 2, 100000);

        // The request must be written inside one sweep, which the equal
        // counts before and after show. It is held until the next start, so
        // exactly one more sweep follows the running one after run = 0.
        wait_sweep_running(count);
        core_write(CORE_SWEEP_CTRL, 32'h3);
        core_check(CORE_SWEEP_STATUS, {16'(count), 16'h1});
        core_check(CORE_SWEEP_CTRL, 32'h1);
        stop_sweeps();
        wait_sweep_count(count + 2, 100000);
        sweeps_done = count + 2;
        wait_core(3000);
        core_check(CORE_SWEEP_STATUS, {16'(count + 2), 16'h0});
        check_sweep(8'hFF, 8'h00);
        expect_offers_register(0, 0);
        core_check(CORE_HEADER_ERRORS, 32'd5);
    endtask

    // ------------------------------------------------------------------------
    // reset_core
    // ------------------------------------------------------------------------
    // Background reads that stand a core reset
    bit traffic_on   = 1'b0;
    bit traffic_busy = 1'b0;

    task automatic background_traffic();
        logic [3:0]  status;
        logic [31:0] data;
        int          p;
        traffic_busy = 1'b1;
        while (traffic_on) begin
            p = $urandom_range(8);
            packet(1'b0, 4'(p), (p == 8) ? CORE_ID : PORT_INFO, '0, status, data);
            if (status == STATUS_OK && data !== ((p == 8) ? ID_VALUE : PORT_INFO_VALUE)) begin
                fail($sformatf("background read of target %0d gives %h", p, data));
            end
            wait_core($urandom_range(6));
        end
        traffic_busy = 1'b0;
    endtask

    task automatic start_traffic();
        traffic_on = 1'b1;
        fork
            background_traffic();
        join_none
        wait (traffic_busy);
    endtask

    task automatic stop_traffic();
        traffic_on = 1'b0;
        wait (!traffic_busy);
    endtask

    // Packet with a core reset asserted a number of cycles after it starts
    task automatic packet_under_reset(input bit write, input logic [3:0] target, input logic [7:0] address,
                                      input logic [31:0] wdata, input int unsigned delay, input real fraction,
                                      input realtime length_ns, output logic [3:0] status);
        logic [3:0]  packet_status;
        logic [31:0] rdata;
        fork
            packet(write, target, address, wdata, packet_status, rdata);
            begin
                wait_core(delay);
                #(fraction * core_period_ns);
                assert_core_reset();
            end
        join
        #(length_ns);
        rst_core_n = 1'b1;
        status = packet_status;
    endtask

    // First access after a core reset, then the core settles
    task automatic after_core_reset();
        core_check(CORE_ID, ID_VALUE);
        core_reset_settings();
        wait_load_done();
    endtask

    task automatic test_reset_core();
        logic [31:0] data;
        logic [31:0] prior;
        logic [3:0]  status;
        logic [23:0] value;
        bit          accepted;
        bit          aborted;
        int unsigned count;

        random_patterns(8'hFF);
        watch_all_fec(1'b1);
        start_checks();

        // Port state that a core reset must leave alone
        inert_slots(1);
        cfg_offer(1, 0, 24'h0ABCDE, 14'd321, 16'h1234, accepted);
        if (!accepted) begin
            fail("offer to a free slot refused");
        end
        port_write(3, PORT_CFG_FREQ, 32'h00C0FFEE);
        port_write(3, PORT_RELEASE_MIN, 32'd77);
        port_write(5, PORT_CFG_FREQ, 32'h0);

        // Mid-traffic reset while sweeps repeat
        short_settings(2, 24'h0, SHORT_STEP, 0, '1);
        core_write(CORE_SWEEP_CTRL, 32'h1);
        wait_core(1500 + $urandom_range(1000));
        start_traffic();
        wait_core(200 + $urandom_range(100));
        #(0.37 * core_period_ns);
        pulse_core_reset(20.0);
        stop_traffic();
        after_core_reset();
        check_core_reset_values();
        wait_core(2000);
        core_check(CORE_SWEEP_STATUS, 32'h0);
        port_check(1, slot_address(0, SLOT_STATUS), 32'h0000_03F1);
        port_read(1, slot_address(0, SLOT_AMP), data);
        if (data[29:16] !== 14'd321) begin
            fail("slot ref changed by a core reset");
        end
        port_check(1, PORT_CONTROL, 32'h1);
        port_check(3, PORT_CFG_FREQ, 32'h00C0FFEE);
        port_check(3, PORT_RELEASE_MIN, 32'd77);
        core_check(CORE_PORT_STATE, 32'h0);

        // Reset in each cycle of a core write and of a port write, with and
        // without back pressure on the reply
        for (int variant = 0; variant < 2; variant++) begin
            reply_stall = (variant == 1);
            for (int delay = 0; delay < 26; delay++) begin
                port_read(5, PORT_CFG_FREQ, data);
                prior = data;
                value = 24'($urandom);
                packet_under_reset(1'b1, 4'd5, PORT_CFG_FREQ, {8'h00, value}, delay,
                                   0.1 + 0.8 * real'($urandom_range(100)) / 100.0,
                                   10.0 + real'($urandom_range(10)), status);
                read_expect_status(4'd5, PORT_CFG_FREQ, STATUS_OK, data);
                if (data !== prior && data !== {8'h00, value}) begin
                    fail($sformatf("port write under reset at cycle %0d left %h (prior %h, written %h)",
                                   delay, data, prior, value));
                end
                if (status == STATUS_OK && data !== {8'h00, value}) begin
                    fail($sformatf("port write replied OK at cycle %0d but reads %h", delay, data));
                end
                core_check(CORE_HEADER_ERRORS, 32'h0);

                packet_under_reset(1'b1, TARGET_CORE, CORE_PEAK_THRESHOLD, 32'h1234_5678, delay % 8,
                                   0.1 + 0.8 * real'($urandom_range(100)) / 100.0, 10.0, status);
                core_check(CORE_PEAK_THRESHOLD, PEAK_THRESHOLD_RESET);
                core_check(CORE_HEADER_ERRORS, 32'h0);
            end
        end
        reply_stall = 1'b0;
        core_reset_settings();
        wait_load_done();

        // Header taken and data word pending, then the data word sent late
        for (int late = 0; late < 2; late++) begin
            port_write(6, PORT_CFG_FREQ, 32'h0055AA);
            send_word({HEADER_SYNC, 1'b1, 4'd6, 3'd0, 8'hEE, PORT_CFG_FREQ}, core_resets, aborted);
            wait_core(3 + $urandom_range(5));
            #(0.5 * core_period_ns);
            pulse_core_reset(12.0);
            if (late == 1) begin
                send_word(32'h0000_1234, core_resets, aborted);
                wait_core(10);
                if (reply_words.size() != 0) begin
                    fail("reply to a data word sent after a core reset");
                end
                core_check(CORE_HEADER_ERRORS, 32'd1);
            end else begin
                core_check(CORE_HEADER_ERRORS, 32'd0);
            end
            port_check(6, PORT_CFG_FREQ, 32'h0055AA);
            core_reset_settings();
        end
        wait_load_done();

        // Slots and symbols kept running through every core reset
        port_check(1, slot_address(0, SLOT_STATUS), 32'h0000_03F1);
        core_check(CORE_SWEEP_STATUS, 32'h0);
        short_settings(2, 24'h0, SHORT_STEP, 0, '1);
        random_patterns(8'hFF);
        run_sweep();
        check_sweep(8'hFF, 8'h00);
        read_sweep_count(count);
        if (count != 1) begin
            fail($sformatf("sweep count %0d after the first sweep since reset", count));
        end
    endtask

    // ------------------------------------------------------------------------
    // reset_port
    // ------------------------------------------------------------------------
    task automatic test_reset_port();
        logic [31:0] data;
        logic [3:0]  status;
        bit          accepted;
        realtime     length;
        int unsigned delay;

        read_limit = 4;
        random_patterns(8'hFF);
        watch_all_fec(1'b1);
        start_checks();
        short_settings(2, 24'h0, SHORT_STEP, 0, '1);
        run_sweep();
        check_sweep(8'hFF, 8'h00);

        for (int p = 0; p < PORTS; p++) begin
            inert_slots(p);
            cfg_offer(p, SLOTS - 1, 24'h0F0000, 14'd500, 16'h0, accepted);
            if (!accepted) begin
                fail($sformatf("offer to free slot %0d of port %0d refused", SLOTS - 1, p));
            end
            port_write(p, PORT_CFG_FREQ, 32'h0010_0000 + p);
        end

        for (int p = 0; p < PORTS; p++) begin
            // Reset during a sweep, with traffic to every port
            random_patterns(8'hFF);
            start_single_sweep();
            delay = $urandom_range(400);
            length = 10.0 + real'($urandom_range(20));
            start_traffic();
            wait_core(delay);
            #(0.3 * core_period_ns);
            rst_rx_n[p] = 1'b0;
            #(length);
            rst_rx_n[p] = 1'b1;
            stop_traffic();
            wait_sweep_count(sweeps_done + 1, 100000);
            sweeps_done = sweeps_done + 1;
            wait_core(600);
            check_sweep(~(8'h1 << p), 8'h1 << p);
            forget_slots(p);
            check_port_reset_values(p, 1'b0);
            for (int q = 0; q < PORTS; q++) begin
                if (q > p) begin
                    port_check(q, PORT_CFG_FREQ, 32'h0010_0000 + q);
                    port_check(q, PORT_CONTROL, 32'h1);
                    port_check(q, slot_address(SLOTS - 1, SLOT_STATUS), 32'h0000_03F1);
                end
            end

            // Access during the reset, and in the first cycle after it
            wait_core($urandom_range(20));
            #(0.6 * core_period_ns);
            rst_rx_n[p] = 1'b0;
            wait_core(4);
            read_expect_status(4'(p), PORT_INFO, STATUS_RESET, data);
            write_expect_status(4'(p), PORT_CONTROL, 32'h1, STATUS_RESET, data);
            core_read(CORE_PORT_STATE, data);
            if (data[4*p] !== 1'b1) begin
                fail($sformatf("PORT_STATE %h while port %0d is in reset", data, p));
            end
            port_check((p + 1) % PORTS, PORT_INFO, PORT_INFO_VALUE);
            #(10.0);
            rst_rx_n[p] = 1'b1;
            packet(1'b1, 4'(p), PORT_CFG_FREQ, 32'h00AB_CDEF, status, data);
            if (status != STATUS_OK && status != STATUS_RESET) begin
                fail($sformatf("first write after port %0d reset returns status %0d", p, status));
            end
            port_check(p, PORT_CFG_FREQ, (status == STATUS_OK) ? 32'h00AB_CDEF : 32'h0);
            port_write(p, PORT_CFG_FREQ, 32'h0010_0000 + p);
            port_check(p, PORT_CFG_FREQ, 32'h0010_0000 + p);
            core_read(CORE_PORT_STATE, data);
            if (data[4*p +: 2] !== 2'b00) begin
                fail($sformatf("PORT_STATE %h after port %0d left reset", data, p));
            end
        end
        core_check(CORE_HEADER_ERRORS, 32'h0);
    endtask

    // ------------------------------------------------------------------------
    // reset_min
    // ------------------------------------------------------------------------
    task automatic random_traffic(input int unsigned cycles);
        longint unsigned stop = core_cycle + cycles;
        logic [31:0] data;
        logic [3:0]  status;
        int          p;
        while (core_cycle < stop) begin
            p = $urandom_range(7);
            case ($urandom_range(5))
                0: packet(1'b0, 4'(p), 8'($urandom_range(31)), '0, status, data);
                1: packet(1'b1, 4'(p), PORT_CFG_FREQ, $urandom, status, data);
                2: packet(1'b0, TARGET_CORE, 8'($urandom_range(18)), '0, status, data);
                3: packet(1'b1, 4'(p), PORT_OFFER, {27'd0, 1'b1, 4'($urandom_range(1))}, status, data);
                4: packet(1'b1, TARGET_CORE, CORE_BIN_SELECT, $urandom, status, data);
                5: wait_core($urandom_range(30));
            endcase
        end
    endtask

    task automatic random_start();
        for (int p = 0; p < PORTS; p++) begin
            source_mode[p] = SOURCE_RANDOM;
            watch_fec(p, 1'b0);
        end
        word_gaps = 1'b1;
        reply_stall = 1'b1;
        short_settings(2, 24'($urandom), 24'($urandom), $urandom_range(7), $urandom_range(2000));
        core_write(CORE_SWEEP_CTRL, 32'h1);
        random_traffic(2000 + $urandom_range(2000));
        word_gaps = 1'b0;
        reply_stall = 1'b0;
    endtask

    // Remembered values on every port, to find which domains were reset
    task automatic mark_ports();
        for (int p = 0; p < PORTS; p++) begin
            port_write(p, PORT_CFG_AMPPH, 32'h1000_0000 + p);
        end
    endtask

    task automatic check_marks(input logic [7:0] reset_ports);
        for (int p = 0; p < PORTS; p++) begin
            if (reset_ports[p]) begin
                check_port_reset_values(p, 1'b0);
                forget_slots(p);
            end else begin
                port_check(p, PORT_CFG_AMPPH, 32'h1000_0000 + p);
            end
        end
    endtask

    task automatic min_resets(input bit core, input logic [7:0] ports, input real spread_ns);
        for (int p = 0; p < PORTS; p++) begin
            if (ports[p]) begin
                fork
                    automatic int q = p;
                    automatic real offset = spread_ns * real'($urandom_range(100)) / 100.0;
                    begin
                        #(offset);
                        pulse_port_reset(q, 10.0);
                    end
                join_none
            end
        end
        if (core) begin
            #(spread_ns * real'($urandom_range(100)) / 100.0);
            pulse_core_reset(10.0);
        end
        #(spread_ns + 10.5);
    endtask

    task automatic test_reset_min();
        logic [31:0] data;
        logic [3:0]  status;
        offer_t      offers [$];
        offer_t      all_offers [$];
        int          candidates;

        start_checks();
        random_start();

        // Core alone, each port alone, all together, all staggered
        mark_ports();
        start_traffic();
        wait_core($urandom_range(50));
        #(0.45 * core_period_ns);
        min_resets(1'b1, 8'h00, 0.0);
        stop_traffic();
        core_check(CORE_ID, ID_VALUE);
        core_reset_settings();
        check_core_reset_values();
        check_marks(8'h00);

        for (int p = 0; p < PORTS; p++) begin
            core_write(CORE_SWEEP_CTRL, 32'h1);
            random_traffic(200 + $urandom_range(300));
            mark_ports();
            min_resets(1'b0, 8'h1 << p, 0.0);
            packet(1'b0, 4'(p), PORT_CFG_AMPPH, '0, status, data);
            if (status != STATUS_OK && status != STATUS_RESET) begin
                fail($sformatf("first read after a minimum reset of port %0d returns status %0d", p, status));
            end
            if (status == STATUS_OK && data !== 32'h0) begin
                fail($sformatf("port %0d CFG_AMPPH %h after a minimum reset", p, data));
            end
            check_marks(8'h1 << p);
        end

        for (int spread = 0; spread < 2; spread++) begin
            core_write(CORE_SWEEP_CTRL, 32'h1);
            random_traffic(300 + $urandom_range(300));
            mark_ports();
            min_resets(1'b1, 8'hFF, spread * 6.0);
            core_check(CORE_ID, ID_VALUE);
            core_reset_settings();
            check_core_reset_values();
            core_check(CORE_PORT_STATE, 32'h0);
            check_marks(8'hFF);
        end

        // Port reset in each cycle of a port write, then of a port read. A
        // read answered OK must carry the value from before the reset.
        for (int delay = 0; delay < 60; delay++) begin
            port_write(2, PORT_CFG_FREQ, 32'h0000_0777);
            fork
                packet(delay < 30, 4'd2, PORT_CFG_FREQ, 32'h00FE_DCBA, status, data);
                begin
                    wait_core(delay % 30);
                    #(0.2 * core_period_ns + 0.6 * core_period_ns * real'(delay % 2));
                    pulse_port_reset(2, 10.0);
                end
            join
            if (status != STATUS_OK && status != STATUS_RESET) begin
                fail($sformatf("port access with a reset %0d cycles in returns status %0d", delay % 30, status));
            end
            if (delay >= 30 && status == STATUS_OK && data !== 32'h0000_0777) begin
                fail($sformatf("port read with a reset %0d cycles in returns OK with %h, written 00000777",
                               delay % 30, data));
            end
            wait_core(4);
            port_check(2, PORT_CFG_FREQ, 32'h0);
        end

        // No offer from stale bin power before the first averaged pass
        for (int p = 0; p < PORTS; p++) begin
            clear_pattern(p, 1);
            if (p == 0 || p == 4 || p == 6) begin
                add_tone(p, 0.2, 400.0, 0.1 * p);
            end
            finish_pattern(p);
            inert_slots(p);
            watch_fec(p, 1'b1);
        end
        short_settings(4, 24'h0, 24'd838861, 0, '1);
        run_sweep();
        check_sweep(8'hFF, 8'h00);
        min_resets(1'b1, 8'h00, 0.0);
        after_core_reset();
        short_settings(4, 24'h0, 24'd838861, 1, 32'd150);
        run_sweep();
        check_sweep(8'hFF, 8'h00);
        expect_offers_register(0, 0);
        for (int p = 0; p < PORTS; p++) begin
            read_slots(p);
            for (int slot = 0; slot < SLOTS; slot++) begin
                if (slot_busy[p][slot]) begin
                    fail($sformatf("port %0d slot started in the first pass after a core reset", p));
                end
            end
        end
        run_sweep();
        check_sweep(8'hFF, 8'h00);
        for (int p = 0; p < PORTS; p++) begin
            predict_offers(p, offers, candidates);
            foreach (offers[i]) begin
                all_offers.push_back(offers[i]);
            end
        end
        if (all_offers.size() == 0) begin
            fail("no offer expected in the second pass; the tones are too weak for the check");
        end
        expect_offers_register(all_offers.size(), all_offers.size());
        check_offers(all_offers);
    endtask

    // ------------------------------------------------------------------------
    // capture
    // ------------------------------------------------------------------------
    task automatic test_capture();
        int unsigned count;
        int          skips = 0;
        int          takes = 0;
        logic [31:0] data;

        // Patterns of one word show a stale or torn capture in any few bins
        read_limit = 4;
        random_patterns(8'hFF);
        watch_all_fec(1'b1);
        start_checks();
        short_settings(1, 24'h0, SHORT_STEP, 0, '1);
        run_sweep();
        check_sweep(8'hFF, 8'h00);

        // Port reset swept over the first captures of a sweep, ports 0 and 4
        // interleaved so that together they start a reset every 3 cycles
        verify_ports = 8'b0001_0001;
        for (int step = 0; step < 28; step++) begin
            random_patterns(8'hFF);
            start_single_sweep();
            fork
                begin
                    wait_core(6 * step);
                    #(core_period_ns * real'($urandom_range(99)) / 100.0);
                    pulse_port_reset(0, 10.0);
                end
                begin
                    wait_core(6 * step + 3);
                    #(core_period_ns * real'($urandom_range(99)) / 100.0);
                    pulse_port_reset(4, 10.0);
                end
            join
            wait_sweep_count(sweeps_done + 1, 100000);
            sweeps_done = sweeps_done + 1;
            wait_core(100);
            check_sweep(8'b1110_1110, 8'b0001_0001);
            skips += port_skipped[0] + port_skipped[4];
            takes += !port_skipped[0] + !port_skipped[4];
        end
        verify_ports = 8'hFF;
        $display("capture: ports 0 and 4 skipped %0d times and captured %0d times under reset", skips, takes);
        if (skips == 0 || takes == 0) begin
            fail("the reset sweep did not reach both outcomes");
        end

        // Back-to-back re-arms
        core_write(CORE_SWEEP_CTRL, 32'h1);
        wait_sweep_count(sweeps_done + 4, 100000);
        stop_sweeps();
        check_sweep(8'hFF, 8'h00);

        // Stale cap_done after a core reset. One sweep leaves every port
        // with cap_done = 1 and cap_seq = 1, and the first arm after the
        // reset asks for seq 1 again.
        for (int step = 0; step < 2; step++) begin
            pulse_core_reset(10.0);
            after_core_reset();
            short_settings(1, 24'h0, SHORT_STEP, 0, '1);
            random_patterns(8'hFF);
            run_sweep();
            check_sweep(8'hFF, 8'h00);
            for (int p = 0; p < PORTS; p++) begin
                port_read(p, PORT_CAPTURE_STATUS, data);
                if (data[1:0] !== 2'b11) begin
                    fail($sformatf("port %0d CAPTURE_STATUS %h after one sweep since core reset", p, data));
                end
            end

            // Core reset inside the next captures, which then complete at
            // the ports with the other sequence bit
            if (step == 0) begin
                random_patterns(8'hFF);
                start_single_sweep();
                wait_core(30 + $urandom_range(60));
                #(0.5 * core_period_ns);
                pulse_core_reset(10.0);
                after_core_reset();
                short_settings(1, 24'h0, SHORT_STEP, 0, '1);
                random_patterns(8'hFF);
                run_sweep();
                check_sweep(8'hFF, 8'h00);
                read_sweep_count(count);
                if (count != 1) begin
                    fail($sformatf("sweep count %0d after the first sweep since reset", count));
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // grid
    // ------------------------------------------------------------------------
    task automatic test_grid();
        logic [31:0] data;
        logic [31:0] length;
        logic [23:0] old_base;
        logic [23:0] old_step;

        random_patterns(8'hFF);
        watch_all_fec(1'b1);
        start_checks();
        short_settings(3, 24'd100000, SHORT_STEP, 2, '1);
        run_sweep();
        check_sweep(8'hFF, 8'h00);
        core_read(CORE_SWEEP_CYCLES, length);

        // Grid writes land in the shadow in mid-sweep
        for (int round = 0; round < 3; round++) begin
            random_patterns(8'hFF);
            core_read(CORE_SWEEP_CYCLES, length);
            start_single_sweep();
            wait_core(length / 8 + $urandom_range(length / 4));
            old_base = grid_base;
            old_step = grid_step;
            core_write(CORE_GRID_BASE, 32'h0001_0000 * (round + 1));
            core_write(CORE_GRID_STEP, SHORT_STEP + 32'd7919 * (round + 1));
            core_write(CORE_PASS_WORDS, 2 + round);
            core_write(CORE_AVG_SHIFT, round);
            core_check(CORE_GRID_BASE, 32'h0001_0000 * (round + 1));
            core_check(CORE_GRID_STEP, SHORT_STEP + 32'd7919 * (round + 1));
            core_check(CORE_PASS_WORDS, 2 + round);
            core_read(CORE_SWEEP_STATUS, data);
            if (data[1:0] !== 2'b01) begin
                fail($sformatf("SWEEP_STATUS %h after a grid write in mid-sweep", data));
            end
            shadow_base  = 24'h01_0000 * (round + 1);
            shadow_step  = SHORT_STEP + 24'd7919 * (round + 1);
            shadow_words = 2 + round;
            load_pending = 1'b1;
            next_shift   = round;
            wait_sweep_count(sweeps_done + 1, 100000);
            sweeps_done = sweeps_done + 1;
            wait_core(600);
            if (grid_base !== old_base || grid_step !== old_step) begin
                fail("bench grid changed in mid-sweep");
            end
            check_sweep(8'hFF, 8'h00);

            // The next sweep loads the new grid and starts without averaging
            random_patterns(8'hFF);
            run_sweep();
            check_sweep(8'hFF, 8'h00);
        end

        // Bin count change at a sweep boundary
        core_write(CORE_BIN_COUNT, 32'd20);
        shadow_bins = 21;
        load_pending = 1'b1;
        random_patterns(8'hFF);
        run_sweep();
        check_sweep(8'hFF, 8'h00);
    endtask

    // ------------------------------------------------------------------------
    // clock_loss
    // ------------------------------------------------------------------------
    task automatic recover_port(input int p, input bit full = 1'b1);
        logic [31:0] data;
        int unsigned polls = 0;
        rst_rx_n[p] = 1'b0;
        do begin
            core_read(CORE_PORT_STATE, data);
            polls = polls + 1;
            if (polls > 50) begin
                fail($sformatf("port %0d not seen in reset while its clock is stopped", p));
            end
        end while (data[4*p +: 2] !== 2'b01);
        rx_running[p] = 1'b1;
        #(12.0);
        rst_rx_n[p] = 1'b1;
        wait_core(5);
        forget_slots(p);
        if (full) begin
            check_port_reset_values(p);
        end
        core_read(CORE_PORT_STATE, data);
        if (data[4*p +: 2] !== 2'b00) begin
            fail($sformatf("PORT_STATE %h after port %0d recovered", data, p));
        end
    endtask

    task automatic test_clock_loss();
        logic [31:0]     data;
        logic [31:0]     length;
        longint unsigned start;
        logic [7:0]      skipped;
        logic [7:0]      valid;
        logic [7:0]      lost;
        logic [7:0]      in_reset;
        int              stops_skipped = 0;

        read_limit = 4;
        random_patterns(8'hFF);
        watch_all_fec(1'b1);
        start_checks();
        short_settings(2, 24'h0, SHORT_STEP, 0, '1);
        run_sweep();
        check_sweep(8'hFF, 8'h00);
        core_read(CORE_SWEEP_CYCLES, length);

        // Clock stopped while idle
        rx_running[3] = 1'b0;
        wait_core(10);
        start = core_cycle;
        read_expect_status(4'd3, PORT_INFO, STATUS_TIMEOUT, data);
        if (core_cycle - start < 255 || core_cycle - start > 320) begin
            fail($sformatf("timeout of a stopped port after %0d cycles", core_cycle - start));
        end
        core_read(CORE_PORT_STATE, data);
        if (data[13:12] !== 2'b10) begin
            fail($sformatf("PORT_STATE %h with port 3 lost", data));
        end
        start = core_cycle;
        read_expect_status(4'd3, PORT_CFG_FREQ, STATUS_TIMEOUT, data);
        write_expect_status(4'd3, PORT_CONTROL, 32'h1, STATUS_TIMEOUT, data);
        if (core_cycle - start > 60) begin
            fail("a lost port does not answer at once");
        end
        for (int p = 0; p < PORTS; p++) begin
            if (p != 3) begin
                port_check(p, PORT_INFO, PORT_INFO_VALUE);
            end
        end
        random_patterns(8'hFF);
        run_sweep();
        check_sweep(8'b1111_0111, 8'h00);
        recover_port(3);
        random_patterns(8'hFF);
        run_sweep();
        check_sweep(8'hFF, 8'h00);

        // Clock stopped at points spread over a sweep
        for (int step = 0; step < 5; step++) begin
            random_patterns(8'hFF);
            start_single_sweep();
            wait_core(step * length / 5 + $urandom_range(length / 5));
            rx_running[3] = 1'b0;
            start_traffic();
            wait_core(300);
            stop_traffic();
            wait_sweep_count(sweeps_done + 1, 100000);
            sweeps_done = sweeps_done + 1;
            wait_core(600);
            read_port_state(skipped, valid, lost, in_reset);
            if (skipped[3] && !lost[3]) begin
                fail("port 3 skipped with a stopped clock but not marked lost");
            end
            stops_skipped += skipped[3];
            check_sweep(8'b1111_0111, 8'b0000_1000);
            port_check(7, PORT_INFO, PORT_INFO_VALUE);
            recover_port(3);
        end
        if (stops_skipped == 0) begin
            fail("no clock stop led to a skipped port");
        end

        stuck_acknowledge();
    endtask

    // Clock stopped at each cycle of a read. A stop while acc_ack is high
    // leaves the read answered and the port marked lost by the DROP timeout,
    // with no second reply. After a core reset clears the lost flag, the
    // next access waits in LOAD for that acknowledge and times out.
    task automatic stuck_acknowledge();
        logic [31:0]     data;
        logic [31:0]     state;
        logic [3:0]      status;
        longint unsigned header_before;
        longint unsigned start;
        int              outcomes [3] = '{0, 0, 0};

        for (int delay = 0; outcomes[2] == 0; delay++) begin
            if (delay == 40) begin
                fail("no clock stop fell while the acknowledge was high");
            end
            header_before = header_cycle;
            fork
                packet(1'b0, 4'd3, PORT_INFO, '0, status, data);
                begin
                    wait (header_cycle != header_before);
                    wait_core(delay);
                    rx_running[3] = 1'b0;
                end
            join
            wait_core(300);
            if (reply_words.size() != 0) begin
                fail($sformatf("%0d words after the reply to a read of a stopped port", reply_words.size()));
            end
            core_read(CORE_PORT_STATE, state);
            if (status == STATUS_TIMEOUT && state[13] === 1'b1) begin
                outcomes[0]++;
            end else if (status == STATUS_OK && data === PORT_INFO_VALUE) begin
                outcomes[1 + state[13]]++;
            end else begin
                fail($sformatf("read with the clock stopped %0d cycles after its header: status %0d data %h, PORT_STATE %h",
                               delay, status, data, state));
            end
            if (outcomes[2] == 0) begin
                recover_port(3, 1'b0);
            end
        end
        $display("clock_loss: reads with the clock stopped: %0d timed out, %0d answered, %0d answered and then lost",
                 outcomes[0], outcomes[1], outcomes[2]);
        if (outcomes[0] == 0) begin
            fail("no clock stop fell before the acknowledge");
        end

        pulse_core_reset(10.0);
        after_core_reset();
        core_read(CORE_PORT_STATE, state);
        if (state[13:12] !== 2'b00) begin
            fail($sformatf("PORT_STATE %h after a core reset with port 3 lost", state));
        end
        start = core_cycle;
        read_expect_status(4'd3, PORT_INFO, STATUS_TIMEOUT, data);
        if (core_cycle - start < 255 || core_cycle - start > 320) begin
            fail($sformatf("access held by a stuck acknowledge answered after %0d cycles", core_cycle - start));
        end
        core_read(CORE_PORT_STATE, state);
        if (state[13:12] !== 2'b10) begin
            fail($sformatf("PORT_STATE %h after a timeout in LOAD", state));
        end
        recover_port(3);
        port_check(3, PORT_INFO, PORT_INFO_VALUE);
    endtask

    // ------------------------------------------------------------------------
    // picker
    // ------------------------------------------------------------------------
    int stale_seen = 0;

    // One sweep with the offers of every port predicted from its pass
    task automatic picker_sweep(output logic [7:0] offered_ports);
        offer_t offers [$];
        offer_t all_offers [$];
        int     candidates;
        logic [31:0] counts;

        core_read(CORE_OFFERS, counts);
        for (int p = 0; p < PORTS; p++) begin
            read_slots(p);
        end
        run_sweep();
        check_sweep(8'hFF, 8'h00);

        for (int p = 0; p < PORTS; p++) begin
            for (int b = 0; b < bin_total; b++) begin
                if (pass_av[p] && pass_new[p][b] > threshold && pass_pw[p][b] <= threshold
                    && (b == 0 || pass_new[p][b] > pass_new[p][b-1])
                    && (b == bin_total - 1 || pass_new[p][b] >= pass_new[p][b+1])) begin
                    stale_seen++;
                end
            end
            predict_offers(p, offers, candidates);
            offered_ports[p] = (offers.size() > 0);
            foreach (offers[i]) begin
                $display("picker: sweep %0d port %0d frequency %h to slot %0d", sweeps_done, p,
                         offers[i].frequency, offers[i].slot);
                all_offers.push_back(offers[i]);
            end
        end
        expect_offers_register(counts[31:16] + all_offers.size(), counts[15:0] + all_offers.size());
        check_offers(all_offers);
    endtask

    task automatic tone_pattern(input int p, input int tone_bins [$], input real tone_amps [$]);
        clear_pattern(p, 8);
        foreach (tone_bins[i]) begin
            add_tone(p, real'(tone_bins[i]) / 40.0, tone_amps[i], 0.13 * real'(i + p));
        end
        finish_pattern(p);
    endtask

    task automatic test_picker();
        logic [7:0] offered;

        random_patterns(8'hFF);
        watch_all_fec(1'b1);
        start_checks();
        for (int p = 0; p < PORTS; p++) begin
            inert_slots(p);
        end

        // Bins are 1/40 cycle per symbol apart, so a 40-symbol pattern puts
        // each tone exactly on a bin.
        short_settings(16, 24'h0, 24'd419430, 1, 32'd600);
        set_options(1, 32'd600, 24'd629146, AMP_SCALE_RESET, 8'hFF);
        tone_pattern(0, '{3, 7, 11}, '{180.0, 170.0, 160.0});
        tone_pattern(4, '{2, 9, 13}, '{180.0, 170.0, 160.0});
        tone_pattern(1, '{5}, '{300.0});
        tone_pattern(2, '{4}, '{250.0});
        tone_pattern(3, '{}, '{});
        tone_pattern(5, '{6}, '{120.0});

        // No offers from the first pass, then ports 0 and 4 in one pass
        picker_sweep(offered);
        expect_offers_register(0, 0);
        tone_pattern(1, '{10}, '{200.0});
        picker_sweep(offered);
        if (offered[0] !== 1'b1 || offered[4] !== 1'b1) begin
            fail($sformatf("ports 0 and 4 not both handed a tone in one sweep (offers on ports %b)", offered));
        end

        // Moving tones: port 1 keeps a stale average and then moves below
        // its slot, port 2 moves within the distance of its slot and adds a
        // far tone
        tone_pattern(2, '{5, 12}, '{300.0, 200.0});
        tone_pattern(0, '{3, 14}, '{180.0, 300.0});
        tone_pattern(1, '{10}, '{300.0});
        picker_sweep(offered);
        tone_pattern(1, '{6}, '{300.0});
        picker_sweep(offered);

        port_write(0, slot_address(SLOTS - 1, SLOT_RELEASE), 32'h0);
        picker_sweep(offered);

        $display("picker: stale candidates %0d, distance drops %0d, drops for lack of a slot %0d, %0d below a slot",
                 stale_seen, distance_drops, full_drops, below_slot);
        if (stale_seen == 0 || distance_drops == 0 || full_drops == 0 || below_slot == 0) begin
            fail("picker cases not reached");
        end

        picker_under_reset();
    endtask

    // Port 0 enters reset after its capture and stays there while the back
    // end handles its candidates. The first access of each returns RESET, so
    // no OFFER is written and neither OFFERS count moves for it.
    task automatic picker_under_reset();
        offer_t      offers [$];
        offer_t      all_offers [$];
        int          candidates;
        int          dropped = 0;
        logic [31:0] counts;
        logic [31:0] data;

        port_write(0, slot_address(SLOTS - 1, SLOT_RELEASE), 32'h0);
        core_read(CORE_OFFERS, counts);
        for (int p = 0; p < PORTS; p++) begin
            read_slots(p);
        end

        // The reset falls inside pass 0, which follows the first captures and
        // runs for 2,560 cycles
        start_single_sweep();
        wait_core(1300);
        #(0.3 * core_period_ns);
        rst_rx_n[0] = 1'b0;
        wait_sweep_count(sweeps_done + 1, 200000);
        sweeps_done = sweeps_done + 1;
        wait_core(600);
        check_sweep(8'hFF, 8'h00);
        core_check(CORE_PORT_STATE, 32'h1, 32'h1);

        for (int p = 0; p < PORTS; p++) begin
            predict_offers(p, offers, candidates);
            foreach (offers[i]) begin
                if (p == 0) begin
                    dropped++;
                end else begin
                    all_offers.push_back(offers[i]);
                end
            end
        end
        if (dropped == 0) begin
            fail("no offer due on port 0 while it was in reset");
        end
        expect_offers_register(counts[31:16] + all_offers.size(), counts[15:0] + all_offers.size());
        check_offers(all_offers);
        read_expect_status(4'd0, PORT_PICK_FREQ, STATUS_RESET, data);

        rst_rx_n[0] = 1'b1;
        wait_core(10);
        forget_slots(0);
        check_port_reset_values(0, 1'b0);
        inert_slots(0);
        $display("picker: %0d offers on port 0 dropped while it was in reset", dropped);
    endtask

    // ------------------------------------------------------------------------
    // access_reset
    // ------------------------------------------------------------------------
    task automatic test_access_reset();
        logic [31:0]     data;
        logic [3:0]      status;
        logic [23:0]     prior;
        logic [23:0]     value;
        logic [31:0]     ampph;
        longint unsigned start;
        int unsigned     span;

        random_patterns(8'hFF);
        watch_all_fec(1'b1);
        start_checks();

        // Length of one port write, packet to reply
        start = core_cycle;
        port_write(5, PORT_CFG_FREQ, 32'h0);
        span = core_cycle - start;
        ampph = 32'h0;
        port_write(5, PORT_CFG_AMPPH, ampph);

        for (int delay = 0; delay < span + 16; delay++) begin
            for (int phase = 0; phase < 2; phase++) begin
                port_read(5, PORT_CFG_FREQ, data);
                prior = data[23:0];
                value = 24'($urandom);
                packet_under_reset(1'b1, 4'd5, PORT_CFG_FREQ, {8'h00, value}, delay,
                                   phase ? 0.8 : 0.2, 10.0 + 3.0 * phase, status);

                // A read comes first, so a torn access would turn it into a write
                read_expect_status(4'd5, PORT_CFG_AMPPH, STATUS_OK, data);
                if (data !== ampph) begin
                    fail($sformatf("torn access after a reset at cycle %0d: CFG_AMPPH %h, expected %h",
                                   delay, data, ampph));
                end
                read_expect_status(4'd5, PORT_CFG_FREQ, STATUS_OK, data);
                if (data[23:0] !== prior && data[23:0] !== value) begin
                    fail($sformatf("reset at cycle %0d of a port write left CFG_FREQ %h (prior %h, written %h)",
                                   delay, data, prior, value));
                end
                ampph = $urandom & 32'hFFFF_3FFF;
                port_write(5, PORT_CFG_AMPPH, ampph);
                core_check(CORE_HEADER_ERRORS, 32'h0);
            end
        end
        core_reset_settings();
        wait_load_done();
    endtask

    // ------------------------------------------------------------------------
    // track
    // ------------------------------------------------------------------------
    task automatic track_start(input int p);
        tracked_model model;
        model = new();
        tracks[p] = {model};
        queued_address[p] = {};
        queued_data[p] = {};
        track_warmup[p] = 3;
        track_adapting[p] = 0;
        track_on[p] = 1'b1;
    endtask

    // Write that the models may take in any cycle, because no active slot
    // reads the register
    task automatic tracked_write(input int p, input logic [7:0] address, input logic [31:0] data,
                                 input logic [31:0] expected = '0);
        logic [31:0] reply;
        write_expect_status(4'(p), address, data, STATUS_OK, reply);
        if (reply !== expected) begin
            fail($sformatf("port %0d write %h to %h replies %h, expected %h", p, data, address, reply, expected));
        end
        queued_address[p].push_back(address);
        queued_data[p].push_back(data);
    endtask

    // Write whose execute cycle the models find from the symbols. Earlier
    // copies are given time to resolve first, so the forks stay few.
    task automatic timed_write(input int p, input logic [7:0] address, input logic [31:0] data,
                               input logic [31:0] expected = '0);
        logic [31:0] reply;
        int unsigned waited = 0;
        while (queued_address[p].size() > 0 || timed_seen[p]) begin
            wait_core(1);
        end
        while (tracks[p].size() > 1 && waited < 400) begin
            wait_core(1);
            waited++;
        end
        timed_address[p] = address;
        timed_data[p]    = data;
        timed_open[p]    = 1'b1;
        write_expect_status(4'(p), address, data, STATUS_OK, reply);
        timed_open[p]    = 1'b0;
        if (reply !== expected) begin
            fail($sformatf("port %0d timed write %h to %h replies %h, expected %h", p, data, address, reply, expected));
        end
    endtask

    task automatic track_offer(input int p, input logic [23:0] frequency, input logic [13:0] amplitude);
        tracked_write(p, PORT_CFG_FREQ, {8'h00, frequency});
        tracked_write(p, PORT_CFG_AMPPH, {16'($urandom), 2'b00, amplitude});
        timed_write(p, PORT_OFFER, {27'd0, 1'b1, 4'd0}, 32'h1);
    endtask

    task automatic test_track();
        logic [23:0]     frequency [PORTS];
        logic [13:0]     amplitude [PORTS];
        bit              written [PORTS];
        longint unsigned stop;
        int              releases = 0;
        int              self_releases = 0;
        int              p;

        // Tones below the slicer margin, handed to the slots a quarter grid
        // step off at most and at a random phase
        for (int q = 0; q < PORTS; q++) begin
            tone_frequency[q] = 0.02 + 0.43 * real'($urandom_range(1000)) / 1000.0;
            tone_amplitude[q] = 60.0 + real'($urandom_range(35));
            tone_phase[q]     = real'($urandom_range(999)) / 1000.0;
            source_mode[q]    = SOURCE_TONE;
            frequency[q]      = 24'(int'(tone_frequency[q] * 16777216.0) + int'($urandom_range(13106)) - 6553);
            amplitude[q]      = 14'(int'(16.0 * tone_amplitude[q]));
        end
        start_checks();
        for (int q = 0; q < PORTS; q++) begin
            track_start(q);
        end

        // Lock intervals of 64 and 128 cycles step the slots through their
        // stages. Odd ports sit below a release floor of 16383, so their
        // slots release themselves after 15 intervals.
        for (int q = 0; q < PORTS; q++) begin
            tracked_write(q, PORT_LOCK, 32'h0F02_0300 | 32'((q / 2) % 2));
            if (q % 2 == 1) begin
                tracked_write(q, PORT_RELEASE_MIN, 32'd16383);
            end
            // No such slot, so refused
            tracked_write(q, PORT_OFFER, {27'd0, 1'b1, 4'(SLOTS + $urandom_range(15 - SLOTS))}, 32'h0);
            track_offer(q, frequency[q], amplitude[q]);
            written[q] = 1'b0;
        end

        // Released slots are offered their tone again, and every fourth
        // round one even port's slot is released by a write
        stop = core_cycle + 3000;
        for (int round = 0; core_cycle < stop; round++) begin
            wait_core(50 + $urandom_range(100));
            for (int q = 0; q < PORTS; q++) begin
                if (!tracks[q][0].slot_active(0)) begin
                    self_releases += !written[q];
                    track_offer(q, frequency[q], amplitude[q]);
                    written[q] = 1'b0;
                end
            end
            p = 2 * ((round / 4) % (PORTS / 2));
            if (round % 4 == 3 && tracks[p][0].slot_active(0)) begin
                timed_write(p, slot_address(0, SLOT_RELEASE), 32'h0);
                written[p] = 1'b1;
                releases++;
            end
        end

        for (int q = 0; q < PORTS; q++) begin
            $display("track: port %0d, %0d cycles compared with an estimate applied", q, track_adapting[q]);
            if (track_adapting[q] < 1500) begin
                fail($sformatf("port %0d compared only %0d cycles with an estimate applied", q, track_adapting[q]));
            end
        end
        $display("track: %0d self-releases, %0d release writes, at most %0d model copies",
                 self_releases, releases, track_most);
        if (self_releases == 0 || releases == 0) begin
            fail("no slot released itself or by a write");
        end
    endtask

    // ------------------------------------------------------------------------
    // single_start
    // ------------------------------------------------------------------------
    // SWEEP_CTRL = 3 starts a sweep through run in the cycle after the write,
    // so that start takes the single request of the same write. With run
    // back at 0 inside the sweep, no second sweep may follow.
    task automatic test_single_start();
        logic [31:0]     status;
        logic [31:0]     length;
        longint unsigned quiet_end;

        // Own core reset, so that the test can follow another in one run.
        // The grid writes fall in the reset load and start a second load one
        // idle cycle after it, so the wait runs twice in case a poll reads
        // that cycle.
        pulse_core_reset(12.0);
        stream_checks = 1'b1;
        core_reset_settings();
        set_grid(24'h0, SHORT_STEP, 1, 16);
        wait_load_done();
        wait_load_done();

        // Run and single in one write, run = 0 inside the sweep
        core_write(CORE_SWEEP_CTRL, 32'h3);
        core_check(CORE_SWEEP_STATUS, 32'h0000_0001);
        wait_core(300);
        core_write(CORE_SWEEP_CTRL, 32'h0);
        core_check(CORE_SWEEP_STATUS, 32'h0000_0001);
        core_check(CORE_SWEEP_CTRL, 32'h0);

        // One sweep, then none for over two sweep lengths
        wait_sweep_count(1, 100000);
        sweeps_done = 1;
        core_read(CORE_SWEEP_CYCLES, length);
        quiet_end = core_cycle + 2 * length + 600;
        do begin
            wait_core(poll_gap);
            core_read(CORE_SWEEP_STATUS, status);
            if (status !== 32'h0001_0000) begin
                fail($sformatf("SWEEP_STATUS %h after run = 0 in the sweep that SWEEP_CTRL = 3 started, expected 00010000",
                               status));
            end
        end while (core_cycle < quiet_end);
        core_check(CORE_SWEEP_CTRL, 32'h0);
    endtask
