// ============================================================================
// nbic_top_tb_sweep.svh    Sweep control and bin power expectations
// ============================================================================

    // ------------------------------------------------------------------------
    // Settings as programmed
    // ------------------------------------------------------------------------
    logic [23:0]         shadow_base   = GRID_BASE_RESET;
    logic [23:0]         shadow_step   = GRID_STEP_RESET;
    int                  shadow_words  = PASS_WORDS_RESET;
    int                  shadow_bins   = BIN_COUNT_RESET + 1;
    bit                  load_pending  = 1'b0;

    logic [23:0]         grid_base     = GRID_BASE_RESET;
    logic [23:0]         grid_step     = GRID_STEP_RESET;
    int                  pass_words    = PASS_WORDS_RESET;
    int                  bin_total     = BIN_COUNT_RESET + 1;
    logic signed [15:0]  grid_coef [];

    int                  next_shift     = AVG_SHIFT_RESET;
    logic [31:0]         next_threshold = PEAK_THRESHOLD_RESET;
    logic [23:0]         next_distance  = PEAK_DISTANCE_RESET;
    logic [15:0]         next_scale     = AMP_SCALE_RESET;
    logic [7:0]          next_enable    = PORT_ENABLE_RESET;

    int                  avg_shift     = AVG_SHIFT_RESET;
    logic [31:0]         threshold     = PEAK_THRESHOLD_RESET;
    logic [23:0]         distance      = PEAK_DISTANCE_RESET;
    logic [15:0]         amp_scale     = AMP_SCALE_RESET;
    logic [7:0]          port_enable   = PORT_ENABLE_RESET;

    int unsigned         sweeps_done   = 0;
    longint unsigned     sweep_start_cycle = 0;
    int unsigned         poll_gap      = 40;
    logic [7:0]          verify_ports  = 8'hFF;
    int                  read_limit    = BINS;

    // ------------------------------------------------------------------------
    // Bin power shadow of every port
    // ------------------------------------------------------------------------
    logic [31:0]         power_shadow  [PORTS][BINS];
    bit                  power_known   [PORTS][BINS];
    bit                  average_valid [PORTS];
    bit                  port_skipped  [PORTS];

    // Last pass of each port, for the picker
    logic [31:0]         pass_pw       [PORTS][BINS];
    logic [31:0]         pass_new      [PORTS][BINS];
    logic signed [23:0]  pass_s0       [PORTS][BINS];
    logic signed [23:0]  pass_s1       [PORTS][BINS];
    bit                  pass_av       [PORTS];

    initial begin
        for (int p = 0; p < PORTS; p++) begin
            average_valid[p] = 1'b0;
            port_skipped[p]  = 1'b0;
            pass_av[p]       = 1'b0;
            for (int b = 0; b < BINS; b++) begin
                power_shadow[p][b] = '0;
                power_known[p][b]  = 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reference model calls
    // ------------------------------------------------------------------------
    // Kept out of line, because Verilator would otherwise unroll the CORDIC
    // loops at every call site and the build would take many minutes.
    function automatic logic signed [15:0] model_coefficient(input logic [23:0] f);
        /* verilator no_inline_task */
        return coefficient(f);
    endfunction

    function automatic void model_pass(input  logic        [BUS_W-1:0] words [],
                                       input  int                      n_words,
                                       input  int                      n_bins,
                                       input  logic signed [15:0]      coef [],
                                       output logic signed [23:0]      s0 [],
                                       output logic signed [23:0]      s1 [],
                                       output logic        [31:0]      pw []);
        /* verilator no_inline_task */
        goertzel_pass(words, n_words, n_bins, coef, s0, s1, pw);
    endfunction

    function automatic logic [31:0] model_average(input logic [31:0] old, input logic [31:0] pw,
                                                  input bit av, input int shift);
        /* verilator no_inline_task */
        return average(old, pw, av, shift);
    endfunction

    function automatic void model_front(input  logic        [31:0] averaged [],
                                        input  logic        [31:0] pw [],
                                        input  logic signed [23:0] s0 [],
                                        input  logic signed [23:0] s1 [],
                                        input  int                 n_bins,
                                        input  logic        [31:0] thr,
                                        input  bit                 av,
                                        output candidate_t         list [$]);
        /* verilator no_inline_task */
        picker_front(averaged, pw, s0, s1, n_bins, thr, av, list);
    endfunction

    function automatic void model_amp_phase(input  logic        [23:0] f,
                                            input  logic signed [23:0] s0,
                                            input  logic signed [23:0] s1,
                                            input  logic        [15:0] scale,
                                            output logic        [13:0] amp,
                                            output logic        [15:0] phase16);
        /* verilator no_inline_task */
        picker_amp_phase(f, s0, s1, scale, amp, phase16);
    endfunction

    // ------------------------------------------------------------------------
    // Grid
    // ------------------------------------------------------------------------
    task automatic load_grid();
        grid_base  = shadow_base;
        grid_step  = shadow_step;
        pass_words = shadow_words;
        bin_total  = shadow_bins;
        grid_coef  = new[bin_total];
        for (int b = 0; b < bin_total; b++) begin
            grid_coef[b] = model_coefficient(bin_frequency(grid_base, grid_step, b));
        end
        for (int p = 0; p < PORTS; p++) begin
            average_valid[p] = 1'b0;
        end
        load_pending = 1'b0;
    endtask

    // Bench view of a core reset: settings back to reset values, a load
    // phase follows, and the bin power macros keep their words.
    task automatic do_core_reset_settings();
        shadow_base  = GRID_BASE_RESET;
        shadow_step  = GRID_STEP_RESET;
        shadow_words = PASS_WORDS_RESET;
        shadow_bins  = BIN_COUNT_RESET + 1;
        next_shift     = AVG_SHIFT_RESET;
        next_threshold = PEAK_THRESHOLD_RESET;
        next_distance  = PEAK_DISTANCE_RESET;
        next_scale     = AMP_SCALE_RESET;
        next_enable    = PORT_ENABLE_RESET;
        latch_options();
        sweeps_done  = 0;
        load_grid();
    endtask

    // ------------------------------------------------------------------------
    // Programming
    // ------------------------------------------------------------------------
    task automatic set_grid(input logic [23:0] base, input logic [23:0] step, input int words, input int bin_count);
        core_write(CORE_GRID_BASE, {8'd0, base});
        core_write(CORE_GRID_STEP, {8'd0, step});
        core_write(CORE_PASS_WORDS, words);
        core_write(CORE_BIN_COUNT, bin_count - 1);
        shadow_base  = base;
        shadow_step  = step;
        shadow_words = words;
        shadow_bins  = bin_count;
        load_pending = 1'b1;
    endtask

    task automatic set_options(input int shift, input logic [31:0] power_threshold,
                               input logic [23:0] peak_distance, input logic [15:0] scale,
                               input logic [7:0] enable);
        core_write(CORE_AVG_SHIFT, shift);
        core_write(CORE_PEAK_THRESHOLD, power_threshold);
        core_write(CORE_PEAK_DISTANCE, {8'd0, peak_distance});
        core_write(CORE_AMP_SCALE, {16'd0, scale});
        core_write(CORE_PORT_ENABLE, {24'd0, enable});
        next_shift     = shift;
        next_threshold = power_threshold;
        next_distance  = peak_distance;
        next_scale     = scale;
        next_enable    = enable;
    endtask

    function automatic void latch_options();
        avg_shift   = next_shift;
        threshold   = next_threshold;
        distance    = next_distance;
        amp_scale   = next_scale;
        port_enable = next_enable;
    endfunction

    // Short settings used by every run but the workload
    task automatic short_settings(input int words, input logic [23:0] base, input logic [23:0] step,
                                  input int shift, input logic [31:0] power_threshold);
        set_grid(base, step, words, 16);
        set_options(shift, power_threshold, 24'(step / 2), AMP_SCALE_RESET, 8'hFF);
    endtask

    task automatic do_wait_load_done();
        logic [31:0] status;
        int unsigned polls = 0;
        do begin
            wait_core(poll_gap);
            core_read(CORE_SWEEP_STATUS, status);
            polls = polls + 1;
            if (polls > 2000) begin
                fail("load phase does not end");
            end
        end while (status[1]);
    endtask

    // ------------------------------------------------------------------------
    // Sweeps
    // ------------------------------------------------------------------------
    task automatic do_start_single_sweep();
        core_write(CORE_SWEEP_CTRL, 32'h2);
        sweep_start_cycle = last_word_cycle;
        latch_options();
        if (load_pending) begin
            load_grid();
        end
    endtask

    task automatic do_wait_sweep_count(input int unsigned count, input int unsigned limit_cycles);
        logic [31:0]     status;
        longint unsigned start = core_cycle;
        do begin
            wait_core(poll_gap);
            core_read(CORE_SWEEP_STATUS, status);
            if (core_cycle - start > limit_cycles) begin
                fail($sformatf("sweep %0d not done after %0d cycles (status %h)", count, limit_cycles, status));
            end
        end while (status[31:16] < count);
        if (status[31:16] != count) begin
            fail($sformatf("sweep count %0d, expected %0d", status[31:16], count));
        end
    endtask

    // The picker back end still works on the last pass when the count moves
    task automatic run_sweep(input int unsigned limit_cycles = 200000);
        start_single_sweep();
        wait_sweep_count(sweeps_done + 1, limit_cycles);
        sweeps_done = sweeps_done + 1;
        wait_core(600);
    endtask

    // ------------------------------------------------------------------------
    // Symbol patterns
    // ------------------------------------------------------------------------
    real pattern_value [PORTS][PATTERN_MAX*LANES];

    task automatic clear_pattern(input int p, input int length);
        pattern_length[p] = length;
        for (int n = 0; n < PATTERN_MAX * LANES; n++) begin
            pattern_value[p][n] = 0.0;
        end
    endtask

    // Frequency in cycles per symbol. A whole number of periods in the
    // pattern keeps the repeated stream free of phase steps.
    task automatic add_tone(input int p, input real frequency, input real amplitude, input real phase);
        for (int n = 0; n < pattern_length[p] * LANES; n++) begin
            pattern_value[p][n] += amplitude * $cos(2.0 * 3.14159265358979 * (frequency * real'(n) + phase));
        end
    endtask

    task automatic add_data(input int p);
        int level [4] = '{-288, -96, 96, 288};
        for (int n = 0; n < pattern_length[p] * LANES; n++) begin
            pattern_value[p][n] += real'(level[$urandom_range(3)]);
        end
    endtask

    task automatic finish_pattern(input int p);
        int value;
        for (int i = 0; i < pattern_length[p]; i++) begin
            for (int k = 0; k < LANES; k++) begin
                value = int'(pattern_value[p][i*LANES + k]);
                value = value > 511 ? 511 : (value < -512 ? -512 : value);
                pattern[p][i][k*SYM_W +: SYM_W] = SYM_W'(value);
            end
        end
        pattern_index[p] = 0;
        source_mode[p]   = SOURCE_PATTERN;
    endtask

    function automatic real bin_cycles(input int b);
        return real'(bin_frequency(grid_base, grid_step, b)) / 16777216.0;
    endfunction

    // ------------------------------------------------------------------------
    // Expected pass results
    // ------------------------------------------------------------------------
    task automatic pass_window(input int p, input int rotation, output logic [BUS_W-1:0] words []);
        words = new[pass_words];
        for (int i = 0; i < pass_words; i++) begin
            words[i] = pattern[p][(rotation + i) % pattern_length[p]];
        end
    endtask

    task automatic read_bin_power(input int p, input int b, output logic [31:0] power);
        core_write(CORE_BIN_SELECT, {21'd0, 3'(p), 8'(b)});
        core_read(CORE_BIN_POWER, power);
    endtask

    // The capture window is one of the pattern's rotations, which is found
    // from two probe bins and then confirmed on every bin.
    task automatic check_port_pass(input int p, input bit captured);
        logic [31:0]        measured [];
        logic [BUS_W-1:0]   words [];
        logic signed [15:0] probe_coef [];
        logic signed [23:0] s0 [];
        logic signed [23:0] s1 [];
        logic [31:0]        pw [];
        int                 probe [2];
        int                 windows [$];
        int                 bin_count;
        logic [31:0]        expected;
        bit                 good;

        bin_count = (read_limit < bin_total) ? read_limit : bin_total;
        measured = new[bin_count];
        for (int b = 0; b < bin_count; b++) begin
            read_bin_power(p, b, measured[b]);
        end

        if (!captured) begin
            for (int b = 0; b < bin_count; b++) begin
                if (power_known[p][b] && measured[b] !== power_shadow[p][b]) begin
                    fail($sformatf("skipped port %0d bin %0d power %0d, expected it unchanged at %0d",
                                   p, b, measured[b], power_shadow[p][b]));
                end
            end
            pass_av[p] = 1'b0;
            return;
        end

        probe[0] = 0;
        probe[1] = 0;
        for (int b = 1; b < bin_count; b++) begin
            if (measured[b] > measured[probe[0]]) begin
                probe[0] = b;
            end
        end
        probe[1] = (probe[0] + bin_count / 2 + 1) % bin_count;
        probe_coef = new[2];
        probe_coef[0] = grid_coef[probe[0]];
        probe_coef[1] = grid_coef[probe[1]];

        for (int rotation = 0; rotation < pattern_length[p]; rotation++) begin
            pass_window(p, rotation, words);
            model_pass(words, pass_words, 2, probe_coef, s0, s1, pw);
            good = 1'b1;
            for (int i = 0; i < 2; i++) begin
                expected = model_average(power_shadow[p][probe[i]], pw[i],
                                   average_valid[p] && power_known[p][probe[i]], avg_shift);
                if (measured[probe[i]] !== expected) begin
                    good = 1'b0;
                end
            end
            if (good) begin
                windows.push_back(rotation);
            end
        end

        foreach (windows[m]) begin
            pass_window(p, windows[m], words);
            model_pass(words, pass_words, bin_total, grid_coef, s0, s1, pw);
            good = 1'b1;
            for (int b = 0; b < bin_count; b++) begin
                expected = model_average(power_shadow[p][b], pw[b], average_valid[p] && power_known[p][b], avg_shift);
                if (measured[b] !== expected) begin
                    good = 1'b0;
                end
            end
            if (good) begin
                pass_av[p] = average_valid[p];
                for (int b = bin_count; b < BINS; b++) begin
                    power_known[p][b] = 1'b0;
                end
                for (int b = 0; b < bin_count; b++) begin
                    pass_pw[p][b]  = pw[b];
                    pass_s0[p][b]  = s0[b];
                    pass_s1[p][b]  = s1[b];
                    pass_new[p][b] = measured[b];
                    power_shadow[p][b] = measured[b];
                    power_known[p][b]  = 1'b1;
                end
                average_valid[p] = 1'b1;
                return;
            end
        end

        pass_window(p, 0, words);
        model_pass(words, pass_words, bin_total, grid_coef, s0, s1, pw);
        fail($sformatf("port %0d bin powers match no capture window (%0d windows fit the probes); bin %0d reads %0d, window 0 gives %0d",
                       p, windows.size(), probe[0], measured[probe[0]],
                       model_average(power_shadow[p][probe[0]], pw[probe[0]], average_valid[p], avg_shift)));
    endtask

    // PORT_STATE fields of every port
    task automatic read_port_state(output logic [7:0] skipped, output logic [7:0] valid,
                                   output logic [7:0] lost, output logic [7:0] in_reset);
        logic [31:0] state;
        core_read(CORE_PORT_STATE, state);
        for (int p = 0; p < PORTS; p++) begin
            in_reset[p] = state[4*p];
            lost[p]     = state[4*p + 1];
            valid[p]    = state[4*p + 2];
            skipped[p]  = state[4*p + 3];
        end
    endtask

    // Check every port after a sweep. must_capture ports may not be skipped,
    // and may_skip ports may be skipped or captured.
    task automatic do_check_sweep(input logic [7:0] must_capture, input logic [7:0] may_skip);
        logic [7:0] skipped;
        logic [7:0] valid;
        logic [7:0] lost;
        logic [7:0] in_reset;

        read_port_state(skipped, valid, lost, in_reset);
        for (int p = 0; p < PORTS; p++) begin
            if (skipped[p] && must_capture[p]) begin
                fail($sformatf("port %0d skipped in sweep %0d (PORT_STATE skipped %b)", p, sweeps_done, skipped));
            end
            if (!skipped[p] && !port_enable[p]) begin
                fail($sformatf("port %0d captured with its PORT_ENABLE bit at 0", p));
            end
            if (!skipped[p] && !must_capture[p] && !may_skip[p]) begin
                fail($sformatf("port %0d captured in sweep %0d, expected it skipped", p, sweeps_done));
            end
            if (!skipped[p] && !valid[p] && !load_pending) begin
                fail($sformatf("port %0d av is 0 after its pass", p));
            end
            port_skipped[p] = skipped[p];
            if (verify_ports[p]) begin
                check_port_pass(p, !skipped[p]);
            end else if (!skipped[p]) begin
                for (int b = 0; b < BINS; b++) begin
                    power_known[p][b] = 1'b0;
                end
                average_valid[p] = 1'b1;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Picker prediction
    // ------------------------------------------------------------------------
    typedef struct {
        int           port;
        int           slot;
        logic [23:0]  frequency;
        logic [13:0]  amplitude;
        logic [15:0]  phase;
    } offer_t;

    int          distance_drops = 0;
    int          full_drops     = 0;
    int          below_slot     = 0;
    bit          slot_busy [PORTS][SLOTS];
    logic [23:0] slot_frequency [PORTS][SLOTS];

    initial begin
        for (int p = 0; p < PORTS; p++) begin
            for (int s = 0; s < SLOTS; s++) begin
                slot_busy[p][s]      = 1'b0;
                slot_frequency[p][s] = '0;
            end
        end
    end

    // Candidates of the last pass of port p and the offers that follow
    // from the slots as the bench knows them
    task automatic do_predict_offers(input int p, output offer_t offers [$], output int candidates);
        candidate_t   list [$];
        logic [31:0]  averaged [];
        logic [31:0]  pw [];
        logic signed [23:0] s0 [];
        logic signed [23:0] s1 [];
        logic [23:0]  f;
        int           free_slot;
        bit           near;
        offer_t       offer;

        offers = {};
        averaged = new[bin_total];
        pw = new[bin_total];
        s0 = new[bin_total];
        s1 = new[bin_total];
        for (int b = 0; b < bin_total; b++) begin
            averaged[b] = pass_new[p][b];
            pw[b] = pass_pw[p][b];
            s0[b] = pass_s0[p][b];
            s1[b] = pass_s1[p][b];
        end
        model_front(averaged, pw, s0, s1, bin_total, threshold, pass_av[p], list);
        candidates = list.size();

        foreach (list[i]) begin
            f = bin_frequency(grid_base, grid_step, list[i].bin);
            near = 1'b0;
            free_slot = -1;
            for (int s = 0; s < SLOTS; s++) begin
                if (slot_busy[p][s]) begin
                    below_slot += ($signed(f - slot_frequency[p][s]) < 0);
                    if ($signed(f - slot_frequency[p][s]) < $signed({1'b0, distance})
                        && $signed(slot_frequency[p][s] - f) < $signed({1'b0, distance})) begin
                        near = 1'b1;
                    end
                end else if (free_slot < 0) begin
                    free_slot = s;
                end
            end
            if (near) begin
                distance_drops++;
                continue;
            end
            if (free_slot < 0) begin
                full_drops++;
                continue;
            end
            offer.port      = p;
            offer.slot      = free_slot;
            offer.frequency = f;
            model_amp_phase(f, list[i].s0, list[i].s1, amp_scale, offer.amplitude, offer.phase);
            offers.push_back(offer);
            slot_busy[p][free_slot]      = 1'b1;
            slot_frequency[p][free_slot] = f;
        end
    endtask

    // The slot and staging registers after the offers of one port
    task automatic do_check_offers(input offer_t offers [$]);
        logic [31:0] data;
        foreach (offers[i]) begin
            port_read(offers[i].port, slot_address(offers[i].slot, SLOT_STATUS), data);
            if (!data[0]) begin
                fail($sformatf("port %0d slot %0d not active after an offer of bin frequency %h",
                               offers[i].port, offers[i].slot, offers[i].frequency));
            end
            port_read(offers[i].port, slot_address(offers[i].slot, SLOT_FREQ), data);
            if ($signed(data[23:0] - offers[i].frequency) > $signed({1'b0, grid_step[23:1]})
                || $signed(offers[i].frequency - data[23:0]) > $signed({1'b0, grid_step[23:1]})) begin
                fail($sformatf("port %0d slot %0d frequency %h, offered %h", offers[i].port, offers[i].slot,
                               data[23:0], offers[i].frequency));
            end
            port_read(offers[i].port, slot_address(offers[i].slot, SLOT_AMP), data);
            if (data[29:16] !== offers[i].amplitude) begin
                fail($sformatf("port %0d slot %0d ref %0d, expected offered amplitude %0d",
                               offers[i].port, offers[i].slot, data[29:16], offers[i].amplitude));
            end
            if (i == offers.size() - 1 || offers[i+1].port != offers[i].port) begin
                port_check(offers[i].port, PORT_PICK_FREQ, {8'd0, offers[i].frequency});
                port_check(offers[i].port, PORT_PICK_AMPPH, {offers[i].phase, 2'b00, offers[i].amplitude});
            end
        end
    endtask

    // Refresh the bench's view of every slot of a port
    task automatic do_read_slots(input int p);
        logic [31:0] data;
        for (int s = 0; s < SLOTS; s++) begin
            port_read(p, slot_address(s, SLOT_STATUS), data);
            slot_busy[p][s] = data[0];
            port_read(p, slot_address(s, SLOT_FREQ), data);
            slot_frequency[p][s] = data[23:0];
        end
    endtask

    // ------------------------------------------------------------------------
    // Job process
    // ------------------------------------------------------------------------
    // The longer checks run in this one process and the tests only post
    // them, so the build holds a single copy of each.
    typedef enum int {
        JOB_CORE_SETTINGS,
        JOB_WAIT_LOAD,
        JOB_START_SWEEP,
        JOB_WAIT_COUNT,
        JOB_CHECK_SWEEP,
        JOB_READ_SLOTS,
        JOB_PREDICT,
        JOB_CHECK_OFFERS,
        JOB_PORT_RESET_VALUES,
        JOB_CORE_RESET_VALUES
    } job_t;

    job_t        job_code      = JOB_WAIT_LOAD;
    int          job_first     = 0;
    int          job_second    = 0;
    int unsigned jobs_sent     = 0;
    int unsigned jobs_done     = 0;
    offer_t      job_offers [$];
    int          job_candidates = 0;

    initial begin : job_process
        forever begin
            wait (jobs_sent != jobs_done);
            case (job_code)
                JOB_CORE_SETTINGS:     do_core_reset_settings();
                JOB_WAIT_LOAD:         do_wait_load_done();
                JOB_START_SWEEP:       do_start_single_sweep();
                JOB_WAIT_COUNT:        do_wait_sweep_count(job_first, job_second);
                JOB_CHECK_SWEEP:       do_check_sweep(8'(job_first), 8'(job_second));
                JOB_READ_SLOTS:        do_read_slots(job_first);
                JOB_PREDICT:           do_predict_offers(job_first, job_offers, job_candidates);
                JOB_CHECK_OFFERS:      do_check_offers(job_offers);
                JOB_PORT_RESET_VALUES: do_check_port_reset_values(job_first, job_second);
                JOB_CORE_RESET_VALUES: do_check_core_reset_values();
            endcase
            jobs_done = jobs_sent;
        end
    end

    task automatic run_job(input job_t code, input int first = 0, input int second = 0);
        job_code   = code;
        job_first  = first;
        job_second = second;
        jobs_sent  = jobs_sent + 1;
        wait (jobs_done == jobs_sent);
    endtask

    task automatic core_reset_settings();
        run_job(JOB_CORE_SETTINGS);
    endtask

    task automatic wait_load_done();
        run_job(JOB_WAIT_LOAD);
    endtask

    task automatic start_single_sweep();
        run_job(JOB_START_SWEEP);
    endtask

    task automatic wait_sweep_count(input int unsigned count, input int unsigned limit_cycles);
        run_job(JOB_WAIT_COUNT, count, limit_cycles);
    endtask

    task automatic check_sweep(input logic [7:0] must_capture, input logic [7:0] may_skip);
        run_job(JOB_CHECK_SWEEP, must_capture, may_skip);
    endtask

    task automatic read_slots(input int p);
        run_job(JOB_READ_SLOTS, p);
    endtask

    task automatic predict_offers(input int p, output offer_t offers [$], output int candidates);
        run_job(JOB_PREDICT, p);
        offers = job_offers;
        candidates = job_candidates;
    endtask

    task automatic check_offers(input offer_t offers [$]);
        job_offers = offers;
        run_job(JOB_CHECK_OFFERS);
    endtask

    task automatic check_port_reset_values(input int p, input bit idle = 1'b1);
        run_job(JOB_PORT_RESET_VALUES, p, idle);
    endtask

    task automatic check_core_reset_values();
        run_job(JOB_CORE_RESET_VALUES);
    endtask
