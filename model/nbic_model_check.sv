// ============================================================================
// nbic_model_check.sv    Self-check of the reference model
// ============================================================================

module nbic_model_check;

    import nbic_pkg::*;
    import nbic_model_pkg::*;

    localparam real TWO_PI      = 6.28318530717958647692;
    localparam real CORDIC_GAIN = 1.64676025812106564836;
    localparam int  PASS_WORDS  = 128;
    localparam int  WINDOW      = 64;

    int failures = 0;

    task automatic expect_true(bit condition, string message);
        if (!condition) begin
            failures++;
            $display("FAIL  %s", message);
        end
    endtask

    // ========================================================================
    // Stimulus
    // ========================================================================

    longint unsigned noise_state = 64'h2545_F491_4F6C_DD1D;

    function automatic longint random_bits(int width);
        noise_state ^= noise_state << 13;
        noise_state ^= noise_state >> 7;
        noise_state ^= noise_state << 17;
        return longint'(noise_state >> (64 - width));
    endfunction

    function automatic real random_turns();
        return real'(random_bits(24)) / 16777216.0;
    endfunction

    function automatic longint pam4_level();
        case (random_bits(2))
            0:       return -288;
            1:       return -96;
            2:       return 96;
            default: return 288;
        endcase
    endfunction

    function automatic longint round_real(real value);
        return longint'($floor(value + 0.5));
    endfunction

    // Tone of frequency f (cycles per symbol * 2^24) at symbol n, exact phase
    function automatic real tone_value(longint f, real amplitude, real phase, longint n);
        longint turns;
        turns = (f * n) & 64'hFF_FFFF;
        return amplitude * $cos(TWO_PI * (real'(turns) / 16777216.0 + phase));
    endfunction

    // PAM4 data plus one tone, with the data and the tone as they appear on
    // the bus remembered until the residual comes back
    class line_signal;
        longint f;
        real    amplitude;
        real    phase;
        bit     with_data;
        longint symbol_count;
        longint data_queue [$];
        longint tone_queue [$];

        function new(longint f, real amplitude, real phase, bit with_data);
            this.f            = f;
            this.amplitude    = amplitude;
            this.phase        = phase;
            this.with_data    = with_data;
            this.symbol_count = 0;
        endfunction

        function logic [BUS_W-1:0] next_word();
            logic [BUS_W-1:0] word;
            longint           data;
            longint           x;
            for (int k = 0; k < LANES; k++) begin
                data = with_data ? pam4_level() : 0;
                x    = saturate(data + round_real(tone_value(f, amplitude, phase, symbol_count)), SYM_W);
                word[SYM_W*k +: SYM_W] = SYM_W'(x);
                data_queue.push_back(data);
                tone_queue.push_back(x - data);
                symbol_count++;
            end
            return word;
        endfunction

        // Residual and uncancelled tone energy of the oldest word
        function void score(logic [BUS_W-1:0] fec, inout real residual_energy, inout real tone_energy);
            longint data;
            longint tone;
            longint error;
            for (int k = 0; k < LANES; k++) begin
                data  = data_queue.pop_front();
                tone  = tone_queue.pop_front();
                error = lane(fec, k) - data;
                residual_energy += real'(error * error);
                tone_energy     += real'(tone * tone);
            end
        endfunction
    endclass

    function automatic real absolute(real value);
        return value < 0.0 ? -value : value;
    endfunction

    function automatic real decibel(real numerator, real denominator);
        return 10.0 * $log10((numerator + 1.0e-9) / (denominator + 1.0e-9));
    endfunction

    // ========================================================================
    // Tables and CORDIC
    // ========================================================================

    task automatic check_tables();
        int mismatches;
        mismatches = 0;
        for (int q = 0; q < 1024; q++) begin
            if (table_sine(longint'(q)) != longint'(sine_lookup(10'(q))))
                mismatches++;
            if (table_cosine(longint'(q)) != longint'(cosine_lookup(10'(q))))
                mismatches++;
        end
        for (int i = 0; i < CORDIC_STEPS; i++)
            if (angle(i) != longint'(cordic_angle(i)))
                mismatches++;
        $display("tables     sine and CORDIC angle mismatches against nbic_pkg: %0d", mismatches);
        expect_true(mismatches == 0, "sine table or CORDIC angles differ from nbic_pkg");
    endtask

    task automatic check_cordic();
        logic signed [17:0] C;
        logic signed [17:0] S;
        logic signed [27:0] R;
        logic        [15:0] phase16;
        real                rotate_error;
        real                bin_error;
        real                radius_error;
        real                phase_error;
        real                error;
        real                radius;
        real                omega;
        real                expected;
        longint             re;
        longint             im;

        rotate_error = 0.0;
        for (int theta = 0; theta < 65536; theta++) begin
            cordic_rotate(16'(theta), C, S);
            error = absolute(real'(C) - 65536.0 * $cos(TWO_PI * real'(theta) / 65536.0));
            if (error > rotate_error)
                rotate_error = error;
            error = absolute(real'(S) - 65536.0 * $sin(TWO_PI * real'(theta) / 65536.0));
            if (error > rotate_error)
                rotate_error = error;
        end

        // Coefficient error as the frequency the Goertzel bin really has
        bin_error = 0.0;
        for (int b = 1; b < BINS; b++) begin
            omega = TWO_PI * real'(bin_frequency(GRID_BASE_RESET, GRID_STEP_RESET, b)) / 16777216.0;
            error = absolute($acos(real'(coefficient(bin_frequency(GRID_BASE_RESET, GRID_STEP_RESET, b))) / 32768.0) - omega);
            error = error / (TWO_PI / real'(LANES * PASS_WORDS));
            if (error > bin_error)
                bin_error = error;
        end

        // Vector mode, errors in LSB of the inputs
        radius_error = 0.0;
        phase_error  = 0.0;
        for (int i = 0; i < 20000; i++) begin
            radius   = 256.0 * $pow(2.0, 12.0 * real'(random_bits(16)) / 65536.0);
            expected = random_turns();
            re = round_real(radius * $cos(TWO_PI * expected));
            im = round_real(radius * $sin(TWO_PI * expected));
            radius = $sqrt(real'(re * re + im * im));
            cordic_vector(28'(re), 28'(im), R, phase16);
            error = absolute(real'(R) / CORDIC_GAIN - radius);
            if (error > radius_error)
                radius_error = error;
            error = real'(phase16) - $atan2(real'(im), real'(re)) / TWO_PI * 65536.0;
            error = error - 65536.0 * $floor(error / 65536.0 + 0.5);
            // 3 LSB of phase16 plus 4 LSB of the inputs
            error = absolute(error) / (3.0 + 4.0 * 65536.0 / TWO_PI / radius);
            if (error > phase_error)
                phase_error = error;
        end

        $display("cordic     rotate  max error %6.2f LSB of 2^16", rotate_error);
        $display("cordic     coef    max bin frequency error %5.3f bin (bins 1 to 255)", bin_error);
        $display("cordic     vector  max radius error %5.2f LSB, max phase error %4.2f of its limit",
                 radius_error, phase_error);
        expect_true(rotate_error <= 16.0, "CORDIC rotate error above 16 LSB");
        expect_true(bin_error <= 0.25, "Goertzel coefficient off by more than a quarter bin");
        expect_true(radius_error <= 8.0, "CORDIC vector radius error above 8 LSB");
        expect_true(phase_error <= 1.0, "CORDIC vector phase error above 3 LSB of phase16 plus 4 LSB of the inputs");
    endtask

    // ========================================================================
    // Goertzel engine and picker
    // ========================================================================

    function automatic void grid_coefficients(output logic signed [15:0] coef []);
        coef = new[BINS];
        for (int b = 0; b < BINS; b++)
            coef[b] = coefficient(bin_frequency(GRID_BASE_RESET, GRID_STEP_RESET, b));
    endfunction

    // Capture a snapshot of the port residual through the model's own
    // capture path, with no slot active, so the words are the input words.
    function automatic void capture_pass(line_signal source, output logic [BUS_W-1:0] words []);
        port_model        port;
        logic [BUS_W-1:0] sent [$];
        int               stored;

        port  = new();
        words = new[PASS_WORDS];
        void'(port.execute(1'b1, PORT_CAPTURE_ARM, 32'd1));
        stored = 0;
        for (int t = 0; t < PASS_WORDS + 8; t++) begin
            sent.push_back(source.next_word());
            port.step(sent[t]);
            if (port.cap_wen()) begin
                words[port.cap_waddr()] = port.cap_wdata();
                stored++;
            end
        end
        if (stored != PASS_WORDS || !port.cap_done() || port.cap_seq() != 1'b1)
            $display("FAIL  capture wrote %0d words, done %0d, seq %0d", stored, port.cap_done(), port.cap_seq());
    endfunction

    task automatic check_goertzel_peak();
        int                 tone_bins [3] = '{37, 150, 231};
        real                amplitudes [3] = '{64.0, 128.0, 64.0};
        logic signed [15:0] coef [];
        logic        [BUS_W-1:0] words [];
        logic signed [23:0] s0 [];
        logic signed [23:0] s1 [];
        logic        [31:0] pw [];
        logic        [31:0] averaged [];
        candidate_t         list [$];
        logic        [13:0] amp;
        logic        [15:0] phase16;
        line_signal         source;
        real                phase;
        real                expected_phase;
        real                phase_error;
        real                amp_error;
        logic        [23:0] f;

        grid_coefficients(coef);
        foreach (tone_bins[i]) begin
            f      = bin_frequency(GRID_BASE_RESET, GRID_STEP_RESET, tone_bins[i]);
            phase  = random_turns();
            source = new(longint'(f), amplitudes[i], phase, i != 2);
            capture_pass(source, words);
            goertzel_pass(words, PASS_WORDS, BINS, coef, s0, s1, pw);
            averaged = new[BINS];
            foreach (pw[b])
                averaged[b] = average(32'd0, pw[b], 1'b0, int'(AVG_SHIFT_RESET));
            picker_front(averaged, pw, s0, s1, BINS, PEAK_THRESHOLD_RESET, 1'b1, list);

            expect_true(list.size() >= 1 && list[0].bin == tone_bins[i],
                        $sformatf("Goertzel peak of a tone on bin %0d not found", tone_bins[i]));
            if (list.size() == 0)
                continue;
            picker_amp_phase(f, list[0].s0, list[0].s1, AMP_SCALE_RESET, amp, phase16);

            // The phase refers to the last symbol of the pass
            expected_phase = real'((longint'(f) * longint'(LANES * PASS_WORDS - 1)) & 64'hFF_FFFF) / 16777216.0 + phase;
            phase_error = real'(phase16) / 65536.0 - expected_phase;
            phase_error = phase_error - $floor(phase_error + 0.5);
            amp_error   = real'(amp) / (16.0 * amplitudes[i]) - 1.0;
            $display("goertzel   bin %3d  A %3.0f LSB  data %0d  peak bin %3d  pw %10d  amp %5d (%5.1f%%)  phase error %6.3f turn",
                     tone_bins[i], amplitudes[i], i != 2, list[0].bin, pw[list[0].bin], amp, 100.0 * amp_error, phase_error);
            if (i == 2) begin
                expect_true(absolute(amp_error) < 0.05, "picker amplitude of a clean tone off by more than 5%");
                expect_true(absolute(phase_error) < 0.005, "picker phase of a clean tone off by more than 0.005 turn");
            end else begin
                expect_true(absolute(amp_error) < 0.5, "picker amplitude with data off by more than 50%");
            end
        end
    endtask

    // Full-scale input matched to each bin; the state must stay inside 24
    // bits, so the wrapped model equals an unbounded recursion.
    task automatic check_overflow();
        logic signed [15:0] coef [];
        logic signed [15:0] one_coef [];
        logic        [BUS_W-1:0] words [];
        logic        [BUS_W-1:0] word;
        logic signed [23:0] s0 [];
        logic signed [23:0] s1 [];
        logic        [31:0] pw [];
        longint             frequencies [$];
        longint             state0;
        longint             state1;
        longint             state2;
        longint             largest;
        longint             x;
        int                 symbols;
        int                 wrapped;
        real                omega;
        real                response;

        symbols = LANES * PASS_WORDS;
        for (int b = 0; b < BINS; b++)
            frequencies.push_back(longint'(bin_frequency(GRID_BASE_RESET, GRID_STEP_RESET, b)));
        frequencies.push_back(0);
        frequencies.push_back(64);
        frequencies.push_back(256);
        frequencies.push_back(longint'(1) << 23);
        frequencies.push_back((longint'(1) << 23) - 256);

        largest  = 0;
        wrapped  = 0;
        one_coef = new[1];
        words    = new[PASS_WORDS];
        foreach (frequencies[i]) begin
            one_coef[0] = coefficient(24'(frequencies[i]));
            omega = $acos(real'(one_coef[0]) / 32768.0);

            // sign of the impulse response seen by the last symbol
            for (int n = 0; n < symbols; n++) begin
                if (omega < 1.0e-6)
                    response = 1.0;
                else if (omega > TWO_PI / 2.0 - 1.0e-6)
                    response = (symbols - n) % 2 == 1 ? 1.0 : -1.0;
                else
                    response = $sin(omega * real'(symbols - n)) / $sin(omega);
                x = response >= 0.0 ? 511 : -512;
                word[SYM_W*(n % LANES) +: SYM_W] = SYM_W'(x);
                if (n % LANES == LANES - 1)
                    words[n / LANES] = word;
            end
            goertzel_pass(words, PASS_WORDS, 1, one_coef, s0, s1, pw);

            state1 = 0;
            state2 = 0;
            state0 = 0;
            for (int n = 0; n < symbols; n++) begin
                x      = shift_right(lane(words[n / LANES], n % LANES), 4);
                state0 = x + shift_right(longint'(one_coef[0]) * state1, 14) - state2;
                if (magnitude(state0) > largest)
                    largest = magnitude(state0);
                if (n < symbols - 1) begin
                    state2 = state1;
                    state1 = state0;
                end
            end
            if (longint'(s0[0]) != state0 || longint'(s1[0]) != state1)
                wrapped++;
        end
        $display("overflow   N = %0d full scale: largest |s| %0d (bound %0d, limit %0d), wrapped bins %0d",
                 symbols, largest, 32 * symbols * (symbols + 1) / 2, 1 << 23, wrapped);
        expect_true(wrapped == 0 && largest < (1 << 23), "Goertzel state left 24 bits at full scale");
    endtask

    // ========================================================================
    // Capture controller
    // ========================================================================

    task automatic check_capture();
        port_model        port;
        line_signal       source;
        logic [BUS_W-1:0] expected [$];
        int               errors;
        int               done_cycle;
        int               last_cycle;

        port   = new();
        source = new(26214 * 40, 100.0, 0.1, 1'b1);
        errors = 0;
        done_cycle = -1;
        last_cycle = -1;
        for (int t = 0; t < 300; t++) begin
            if (t == 10 || t == 60)
                void'(port.execute(1'b1, PORT_CAPTURE_ARM, t == 10 ? 32'd0 : 32'd1));
            port.step(source.next_word());
            if (t >= 60 && t < 60 + PASS_WORDS)
                expected.push_back(port.fec_sym());
            if (port.cap_wen() && t > 61) begin
                if (port.cap_wdata() != expected[port.cap_waddr()])
                    errors++;
                if (port.cap_waddr() == 7'd127)
                    last_cycle = t;
            end
            if (port.cap_done() && done_cycle < 0)
                done_cycle = t;
        end
        $display("capture    re-armed snapshot: word errors %0d, last word at edge %0d, cap_done at edge %0d, cap_seq %0d",
                 errors, last_cycle, done_cycle, port.cap_seq());
        expect_true(errors == 0 && done_cycle == 60 + PASS_WORDS && last_cycle == done_cycle && port.cap_seq() == 1'b1,
                    "capture snapshot contents or cap_done timing");
    endtask

    // ========================================================================
    // Tone slot loops
    // ========================================================================

    typedef struct {
        real worst_db;
        real final_db;
        int  final_step;
        longint frequency_error;
        bit  active;
    } run_result_t;

    // Offer one slot at f_slot with the given amplitude and phase, then run
    // the port for the given number of cycles.  Residual and tone energy
    // are compared over 64-cycle windows from the start on.
    function automatic run_result_t run_slot(line_signal source, logic [23:0] f_slot,
                                             logic [13:0] amp, real phase_turns, int cycles);
        port_model   port;
        run_result_t result;
        real         residual_energy;
        real         tone_energy;
        real         final_residual;
        real         final_tone;
        real         ratio;
        int          start;
        longint      slot_phase;
        logic [15:0] phase16;

        port  = new();
        start = 8;

        // The estimate of input cycle t uses P(t-3), and P starts moving
        // three cycles after the offer executes.
        slot_phase = ((source.f * longint'(LANES) * longint'(start) + 6) & 64'hFF_FFFF)
                   + longint'(phase_turns * 16777216.0);
        phase16 = 16'(slot_phase >> 8);

        result.worst_db = -200.0;
        residual_energy = 0.0;
        tone_energy     = 0.0;
        final_residual  = 0.0;
        final_tone      = 0.0;
        for (int t = 0; t < cycles; t++) begin
            if (t == 1)
                void'(port.execute(1'b1, PORT_PICK_FREQ, {8'd0, f_slot}));
            if (t == 2)
                void'(port.execute(1'b1, PORT_PICK_AMPPH, {phase16, 2'd0, amp}));
            if (t == start)
                void'(port.execute(1'b1, PORT_OFFER, 32'd0));

            port.step(source.next_word());
            source.score(port.fec_sym(), residual_energy, tone_energy);

            if (t > start && (t - start) % WINDOW == 0) begin
                ratio = decibel(residual_energy, tone_energy);
                if (ratio > result.worst_db)
                    result.worst_db = ratio;
                if (t >= cycles - 16 * WINDOW) begin
                    final_residual += residual_energy;
                    final_tone     += tone_energy;
                end
            end
            if (t <= start || (t - start) % WINDOW == 0) begin
                residual_energy = 0.0;
                tone_energy     = 0.0;
            end
        end
        result.final_db        = decibel(final_residual, final_tone);
        result.final_step      = int'(port.slot_step(0));
        result.frequency_error = wrap(longint'(port.slot_F(0)) + longint'(port.slot_I(0)) - source.f, PHASE_W);
        result.active          = port.slot_active(0);
        return result;
    endfunction

    // The amplitude the picker hands over for this source
    function automatic logic [13:0] picked_amplitude(line_signal source, logic [23:0] f_bin);
        logic signed [15:0]      one_coef [];
        logic        [BUS_W-1:0] words [];
        logic signed [23:0]      s0 [];
        logic signed [23:0]      s1 [];
        logic        [31:0]      pw [];
        logic        [13:0]      amp;
        logic        [15:0]      phase16;
        one_coef    = new[1];
        one_coef[0] = coefficient(f_bin);
        capture_pass(source, words);
        goertzel_pass(words, PASS_WORDS, 1, one_coef, s0, s1, pw);
        picker_amp_phase(f_bin, s0[0], s1[0], AMP_SCALE_RESET, amp, phase16);
        return amp;
    endfunction

    task automatic check_on_grid();
        line_signal  source;
        run_result_t result;
        logic [23:0] f;
        logic [13:0] amp;

        f      = bin_frequency(GRID_BASE_RESET, GRID_STEP_RESET, 90);
        source = new(longint'(f), 64.0, random_turns(), 1'b1);
        amp    = picked_amplitude(source, f);
        source = new(source.f, source.amplitude, source.phase, 1'b1);
        result = run_slot(source, f, amp, random_turns(), 32768);
        $display("on grid    bin 90, A 64 LSB: residual %6.1f dB after 32768 cycles, worst window %5.1f dB, step %0d",
                 result.final_db, result.worst_db, result.final_step);
        expect_true(result.final_db <= -20.0 && result.active, "on-grid tone not cancelled by 20 dB");
    endtask

    task automatic check_acquire();
        int          tone_bins [5] = '{6, 64, 128, 192, 250};
        real         amplitudes [3] = '{16.0, 32.0, 64.0};
        longint      offsets [2] = '{6553, -6553};
        line_signal  source;
        run_result_t result;
        logic [23:0] f_bin;
        logic [13:0] amp;
        real         worst;
        real         settled;
        bit          pass;

        worst   = -200.0;
        settled = -200.0;
        $display("acquire    bin  A/LSB  offset   amp  worst/dB  final/dB  step  freq error");
        foreach (tone_bins[i]) foreach (amplitudes[j]) foreach (offsets[o]) begin
            f_bin  = bin_frequency(GRID_BASE_RESET, GRID_STEP_RESET, tone_bins[i]);
            source = new(longint'(f_bin) + offsets[o], amplitudes[j], random_turns(), 1'b1);
            amp    = picked_amplitude(source, f_bin);
            source = new(source.f, source.amplitude, source.phase, 1'b1);
            result = run_slot(source, f_bin, amp, 0.5, 65536);
            pass   = result.worst_db <= 0.0 && result.final_db <= -20.0 && result.active
                  && result.final_step == int'(STEP_RESET[12:8]);
            $display("acquire    %3d  %5.0f  %6d  %4d  %8.2f  %8.2f  %4d  %10d %s",
                     tone_bins[i], amplitudes[j], offsets[o], amp, result.worst_db, result.final_db,
                     result.final_step, result.frequency_error, pass ? "" : "FAIL");
            expect_true(pass, $sformatf("acquisition of bin %0d, A %0.0f, offset %0d", tone_bins[i], amplitudes[j], offsets[o]));
            if (result.worst_db > worst)
                worst = result.worst_db;
            if (result.final_db > settled)
                settled = result.final_db;
        end
        $display("acquire    worst window %5.2f dB, worst settled residual %6.2f dB", worst, settled);
    endtask

    // Tones above the slicer's decision distance, up to the full symbol
    // range, handed a quarter bin off and at a wrong phase
    task automatic check_acquire_large();
        int          tone_bins [3] = '{6, 128, 250};
        real         amplitudes [7] = '{96.0, 128.0, 160.0, 192.0, 256.0, 384.0, 511.0};
        longint      offsets [2] = '{6553, -6553};
        real         phases [3] = '{0.25, 0.5, 0.75};
        line_signal  source;
        run_result_t result;
        logic [23:0] f_bin;
        logic [13:0] amp;
        real         worst;
        int          failed;
        int          count;
        bit          pass;

        worst  = -200.0;
        failed = 0;
        count  = 0;
        foreach (amplitudes[j]) foreach (tone_bins[i]) foreach (offsets[o]) foreach (phases[p]) begin
            f_bin  = bin_frequency(GRID_BASE_RESET, GRID_STEP_RESET, tone_bins[i]);
            source = new(longint'(f_bin) + offsets[o], amplitudes[j], random_turns(), 1'b1);
            amp    = picked_amplitude(source, f_bin);
            source = new(source.f, source.amplitude, source.phase, 1'b1);
            result = run_slot(source, f_bin, amp, phases[p], 16384);
            pass   = result.worst_db <= 0.0 && result.active && result.final_step == int'(STEP_RESET[12:8]);
            if (!pass) begin
                failed++;
                $display("large      bin %3d  A %3.0f LSB  offset %6d  phase %4.2f  amp %5d  worst %6.2f dB  step %0d  FAIL",
                         tone_bins[i], amplitudes[j], offsets[o], phases[p], amp, result.worst_db, result.final_step);
            end
            if (result.worst_db > worst)
                worst = result.worst_db;
            count++;
        end
        $display("large      A 96 to 511 LSB, %0d tones: worst window %5.2f dB, failed %0d", count, worst, failed);
        expect_true(failed == 0, "acquisition of a tone of 96 LSB or more");
    endtask

    // ========================================================================
    // Run
    // ========================================================================

    initial begin
        check_tables();
        check_cordic();
        check_goertzel_peak();
        check_overflow();
        check_capture();
        check_on_grid();
        check_acquire();
        check_acquire_large();
        if (failures == 0)
            $display("MODEL PASS");
        else
            $display("MODEL FAIL (%0d)", failures);
        $finish;
    end

endmodule
