// ============================================================================
// nbic_port_tb.sv    Self-checking testbench of the port partition
// ============================================================================

module nbic_port_tb;

    import nbic_pkg::*;
    import nbic_model_pkg::*;

    timeunit 1ns;
    timeprecision 1ps;

    // ========================================================================
    // Design under test
    // ========================================================================

    logic                   clk_rx;
    logic                   rst_rx_n;
    logic [BUS_W-1:0]       eq_sym;
    logic [BUS_W-1:0]       fec_sym;
    logic                   cap_wen;
    logic [6:0]             cap_waddr;
    logic [BUS_W-1:0]       cap_wdata;
    logic                   acc_req;
    logic                   acc_write;
    logic [7:0]             acc_addr;
    logic [31:0]            acc_wdata;
    logic                   acc_ack;
    logic [31:0]            acc_rdata;
    logic                   cap_done;
    logic                   cap_seq;
    logic                   scan_en;
    logic                   test_mode;
    logic [SCAN_CHAINS-1:0] scan_in;
    logic [SCAN_CHAINS-1:0] scan_out;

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
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // ========================================================================
    // Constants and run settings
    // ========================================================================

    localparam real    DEFAULT_PERIOD_NS = 0.9409;
    localparam real    RESET_MIN_NS      = 10.0;
    localparam real    TWO_PI            = 6.283185307179586;
    localparam real    PHASE_ONE         = 16777216.0;
    localparam longint PHASE_MASK        = 64'hFF_FFFF;
    localparam int     GRID_STEP         = int'(GRID_STEP_RESET);
    localparam int     QUARTER_STEP      = GRID_STEP / 4;
    localparam int     WINDOW            = 64;
    localparam int     TONES             = 2;
    localparam int     AGENT_RESET_DELAY = 4;
    localparam int     HANDSHAKE_LIMIT   = 16;
    localparam int     EXECUTE_DELAY     = 3;
    localparam int     FIRST_BLOCK       = 7;

    localparam int     PAM4_LEVEL [4]    = '{-288, -96, 96, 288};

    string  test_name;
    int     seed;
    real    period_ns;
    real    high_ns;
    real    drive_ns;
    int     reset_cycles;
    bit     failed;

    port_model model;

    // ========================================================================
    // Bench state
    // ========================================================================

    // cycle count and pins as driven
    longint           cycle_count;
    bit               reset_pin;
    int               reset_low_cycles;
    logic [BUS_W-1:0] eq_drive;
    logic [BUS_W-1:0] eq_previous;
    logic [BUS_W-1:0] fec_previous;

    // symbol source
    bit     data_on;
    real    tone_amp    [TONES];
    longint tone_freq   [TONES];
    longint tone_origin [TONES];
    real    tone_phase  [TONES];
    int     data_sent   [LANES];
    int     tone_sent   [LANES];

    // reset and request synchronizers, acknowledge
    bit     sync_meta;
    bit     sync_stable;
    bit     req_meta;
    bit     req_stable;
    bit     ack_ref;
    bit     reset_edge;
    bit     reset_edge_before;
    bit     checking;
    longint reset_edges;
    longint passthrough_checks;

    // OFFER writes that met a self-release
    longint same_cycle_offers;

    // capture reference
    longint arm_cycle;
    bit     arm_seq;
    longint arm_before;
    bit     done_ref;
    bit     seq_ref;
    longint capture_words;

    // power of the residual against the uncancelled tone
    bit     power_on;
    bit     power_judged;
    bit     power_settled;
    real    settled_limit;
    longint residual_window [WINDOW];
    longint tone_window     [WINDOW];
    longint residual_sum;
    longint tone_sum;
    int     window_fill;
    int     window_index;
    real    worst_ratio;
    real    worst_settled;
    longint power_from;
    longint windows_over;
    longint window_first_over;
    longint window_last_over;

    // lock detector rebuilt from the weights
    localparam int HISTORY = 256;

    longint spec_mi       [SLOTS];
    longint spec_mq       [SLOTS];
    longint spec_m        [SLOTS];
    longint spec_thr      [SLOTS];
    longint spec_ref      [SLOTS];
    longint spec_wi       [SLOTS];
    longint spec_wq       [SLOTS];
    longint spec_thr_next [SLOTS];
    bit     spec_starting [SLOTS];
    longint m_history     [SLOTS][HISTORY];
    longint thr_history   [SLOTS][HISTORY];
    logic [31:0] spec_lock;
    logic [13:0] spec_release_min;
    logic [31:0] spec_stage_ampph [2];
    longint amp_reads;
    longint amp_reads_timed;

    // bench checks on the symbol path
    bit     expect_passthrough;
    longint saturated_lanes;

    // access agent
    typedef enum int {AGENT_IDLE, AGENT_LOAD, AGENT_REQ, AGENT_DROP} agent_state_t;

    agent_state_t agent_state;
    bit           req_drive;
    bit           write_drive;
    logic [7:0]   addr_drive;
    logic [31:0]  wdata_drive;
    logic [31:0]  agent_rdata;
    logic [3:0]   agent_status;
    int           agent_wait;
    int           agent_hold;
    bit           agent_acked;
    longint       agent_execute;
    bit           agent_executed;

    // ========================================================================
    // Failure report
    // ========================================================================

    task automatic fail(input string message);
        if (!failed) begin
            failed = 1'b1;
            $display("BENCH FAIL cycle %0d: %s", cycle_count, message);
        end
        $finish;
    endtask

    // ========================================================================
    // Symbol source
    // ========================================================================

    function automatic real tone_angle(int tone, longint n);
        longint turns;
        turns = (tone_freq[tone] * (n - tone_origin[tone])) & PHASE_MASK;
        return TWO_PI * real'(turns) / PHASE_ONE + tone_phase[tone];
    endfunction

    function automatic int round_real(real value);
        return $rtoi($floor(value + 0.5));
    endfunction

    function automatic int clip10(int value);
        return value > 511 ? 511 : (value < -512 ? -512 : value);
    endfunction

    function automatic int lane_of(logic [BUS_W-1:0] bus, int k);
        return int'($signed(bus[SYM_W*k +: SYM_W]));
    endfunction

    // Tone phase in 16-bit turns at symbol n
    function automatic logic [15:0] tone_phase16(int tone, longint n);
        real turns;
        turns = tone_angle(tone, n) / TWO_PI;
        turns = turns - $floor(turns);
        return 16'(round_real(turns * 65536.0));
    endfunction

    task automatic make_symbols();
        real sum;
        int  x;
        for (int k = 0; k < LANES; k++) begin
            data_sent[k] = data_on ? PAM4_LEVEL[$urandom_range(3, 0)] : 0;
            sum = 0.0;
            for (int i = 0; i < TONES; i++)
                if (tone_amp[i] != 0.0)
                    sum += tone_amp[i] * $cos(tone_angle(i, LANES * cycle_count + k));
            tone_sent[k] = round_real(sum);
            x = clip10(data_sent[k] + tone_sent[k]);
            eq_drive[SYM_W*k +: SYM_W] = SYM_W'(x);
        end
    endtask

    task automatic set_tone(int tone, longint freq, real amp, real phase);
        tone_freq[tone]   = freq & PHASE_MASK;
        tone_amp[tone]    = amp;
        tone_origin[tone] = LANES * cycle_count;
        tone_phase[tone]  = phase;
    endtask

    function automatic real random_phase();
        return TWO_PI * real'($urandom_range(65535, 0)) / 65536.0;
    endfunction

    // ========================================================================
    // Power windows
    // ========================================================================

    task automatic power_start(bit judged, real limit);
        for (int i = 0; i < WINDOW; i++) begin
            residual_window[i] = 0;
            tone_window[i]     = 0;
        end
        residual_sum  = 0;
        tone_sum      = 0;
        window_fill   = 0;
        window_index  = 0;
        worst_ratio   = 0.0;
        worst_settled = 0.0;
        power_settled = 1'b0;
        settled_limit = limit;
        power_judged  = judged;
        power_from        = cycle_count;
        windows_over      = 0;
        window_first_over = 0;
        window_last_over  = 0;
        power_on          = 1'b1;
    endtask

    task automatic power_update();
        longint residual_power;
        longint tone_power;
        int     residual;
        real    ratio;

        if (cycle_count <= power_from)
            return;

        // Reference is the residual with no slot, the clipped input less the
        // data, which equals the tone wherever the input does not clip.
        residual_power = 0;
        tone_power     = 0;
        for (int k = 0; k < LANES; k++) begin
            residual        = lane_of(fec_sym, k) - data_sent[k];
            residual_power += residual * residual;
            residual        = lane_of(eq_previous, k) - data_sent[k];
            tone_power     += residual * residual;
        end
        residual_sum += residual_power - residual_window[window_index];
        tone_sum     += tone_power - tone_window[window_index];
        residual_window[window_index] = residual_power;
        tone_window[window_index]     = tone_power;
        window_index = (window_index + 1) % WINDOW;
        if (window_fill < WINDOW)
            window_fill++;
        if (window_fill < WINDOW || tone_sum == 0)
            return;

        ratio = real'(residual_sum) / real'(tone_sum);
        if (ratio > worst_ratio)
            worst_ratio = ratio;
        if (residual_sum > tone_sum) begin
            if (windows_over == 0)
                window_first_over = cycle_count;
            window_last_over = cycle_count;
            windows_over++;
        end
        if (power_judged && residual_sum > tone_sum)
            fail($sformatf("residual power %0d above the uncancelled tone %0d over %0d cycles",
                           residual_sum, tone_sum, WINDOW));
        if (power_judged && power_settled) begin
            if (ratio > worst_settled)
                worst_settled = ratio;
            if (ratio > settled_limit)
                fail($sformatf("settled residual %.1f dB against the tone, limit %.1f dB",
                               decibel(ratio), decibel(settled_limit)));
        end
    endtask

    function automatic real decibel(real ratio);
        return ratio > 0.0 ? 10.0 * $log10(ratio) : -99.0;
    endfunction

    // ========================================================================
    // Lock detector timing
    // ========================================================================

    // The magnitudes, m and the release threshold are rebuilt here from the
    // weights with the cycle timing of the spec, so that a shifted register
    // stage shows even where the model moves with the RTL.
    function automatic longint larger(longint a, longint b);
        return a > b ? a : b;
    endfunction

    function automatic longint smaller(longint a, longint b);
        return a < b ? a : b;
    endfunction

    task automatic spec_clear();
        for (int s = 0; s < SLOTS; s++) begin
            spec_mi[s]  = 0;
            spec_mq[s]  = 0;
            spec_m[s]   = 0;
            spec_thr[s] = 0;
            spec_ref[s] = 0;
        end
        spec_lock           = LOCK_RESET;
        spec_release_min    = RELEASE_MIN_RESET;
        spec_stage_ampph[0] = '0;
        spec_stage_ampph[1] = '0;
    endtask

    // Values of the cycle that the coming edge ends
    task automatic spec_before(input bit execute);
        for (int s = 0; s < SLOTS; s++) begin
            m_history[s][cycle_count % HISTORY]   = spec_m[s];
            thr_history[s][cycle_count % HISTORY] = spec_thr[s];
            spec_wi[s]       = longint'(model.slot_WI(s)) >>> 10;
            spec_wq[s]       = longint'(model.slot_WQ(s)) >>> 10;
            spec_thr_next[s] = larger(spec_ref[s] >> spec_lock[19:16], longint'(spec_release_min));
            spec_starting[s] = execute && acc_write && acc_addr == PORT_OFFER && int'(acc_wdata[3:0]) == s
                            && model.offer_accepted(acc_wdata);
        end
    endtask

    task automatic spec_after(input bit execute);
        longint mi;
        longint mq;

        if (reset_edge) begin
            spec_clear();
            return;
        end
        for (int s = 0; s < SLOTS; s++) begin
            mi = spec_mi[s];
            mq = spec_mq[s];
            spec_thr[s] = spec_thr_next[s];
            if (spec_starting[s] || !model.slot_active(s)) begin
                spec_mi[s] = 0;
                spec_mq[s] = 0;
                spec_m[s]  = 0;
                if (spec_starting[s])
                    spec_ref[s] = longint'(spec_stage_ampph[acc_wdata[4]][13:0]);
                else
                    spec_ref[s] = 0;
            end else begin
                spec_m[s]  = larger(mi, mq) + (smaller(mi, mq) >> 1);
                spec_mi[s] = spec_wi[s] < 0 ? -spec_wi[s] : spec_wi[s];
                spec_mq[s] = spec_wq[s] < 0 ? -spec_wq[s] : spec_wq[s];
            end
        end

        // register writes take effect on this edge
        if (execute && acc_write) begin
            case (acc_addr)
                PORT_LOCK:        spec_lock = acc_wdata & 32'h0F0F_0F0F;
                PORT_RELEASE_MIN: spec_release_min = acc_wdata[13:0];
                PORT_PICK_AMPPH:  spec_stage_ampph[0] = acc_wdata & 32'hFFFF_3FFF;
                PORT_CFG_AMPPH:   spec_stage_ampph[1] = acc_wdata & 32'hFFFF_3FFF;
                default:          ;
            endcase
        end
    endtask

    task automatic history_check(input longint cycle_number);
        if (cycle_count - cycle_number >= HISTORY || cycle_number >= cycle_count)
            fail($sformatf("cycle %0d is outside the lock detector history", cycle_number));
    endtask

    function automatic longint m_at(int s, longint cycle_number);
        return m_history[s][cycle_number % HISTORY];
    endfunction

    function automatic longint thr_at(int s, longint cycle_number);
        return thr_history[s][cycle_number % HISTORY];
    endfunction

    // ========================================================================
    // Output checks
    // ========================================================================

    task automatic check_capture();
        longint word;
        longint word_before;
        bit     overlap;

        if (reset_edge) begin
            if (cap_wen !== 1'b0 || cap_done !== 1'b0 || cap_seq !== 1'b0)
                fail($sformatf("capture outputs after a reset edge: wen %b done %b seq %b",
                               cap_wen, cap_done, cap_seq));
            return;
        end

        word        = arm_cycle  >= 0 ? cycle_count - arm_cycle  - 2 : -1;
        word_before = arm_before >= 0 ? cycle_count - arm_before - 2 : -1;
        overlap     = arm_cycle >= 0 && cycle_count == arm_cycle + 1
                   && word_before >= 0 && word_before < CAP_WORDS;

        // In the cycle after a re-arm the word of the older snapshot may be
        // written or dropped. The model holds the exact choice.
        if (word >= 0 && word < CAP_WORDS) begin
            if (cap_wen !== 1'b1 || cap_waddr !== 7'(word) || cap_wdata !== fec_previous)
                fail($sformatf("capture word %0d: wen %b addr %0d data %h, expected data %h",
                               word, cap_wen, cap_waddr, cap_wdata, fec_previous));
            capture_words++;
            if (word == CAP_WORDS - 1) begin
                done_ref = 1'b1;
                seq_ref  = arm_seq;
            end
        end else if (overlap) begin
            if (cap_wen === 1'b1 && (cap_waddr !== 7'(word_before) || cap_wdata !== fec_previous))
                fail($sformatf("capture word %0d of the earlier snapshot: addr %0d data %h, expected %h",
                               word_before, cap_waddr, cap_wdata, fec_previous));
        end else if (cap_wen !== 1'b0) begin
            fail("cap_wen outside a snapshot");
        end

        if (arm_cycle >= 0 && cycle_count == arm_cycle + 1)
            done_ref = 1'b0;
        if (cap_done !== done_ref || cap_seq !== seq_ref)
            fail($sformatf("cap_done %b cap_seq %b, expected %b %b", cap_done, cap_seq, done_ref, seq_ref));
    endtask

    task automatic check_outputs();
        logic [BUS_W-1:0] expected;

        if (!checking)
            return;

        // symbol path
        expected = model.fec_sym();
        if (fec_sym !== expected)
            fail($sformatf("fec_sym dut %h model %h", fec_sym, expected));
        if (expect_passthrough || reset_edge_before) begin
            if (fec_sym !== eq_previous)
                fail($sformatf("fec_sym %h does not pass eq_sym %h through", fec_sym, eq_previous));
            passthrough_checks++;
        end
        for (int k = 0; k < LANES; k++)
            if (lane_of(fec_sym, k) == 511 || lane_of(fec_sym, k) == -512)
                saturated_lanes++;

        // capture port
        if (cap_wen !== model.cap_wen())
            fail($sformatf("cap_wen dut %b model %b", cap_wen, model.cap_wen()));
        if (cap_wen && (cap_waddr !== model.cap_waddr() || cap_wdata !== model.cap_wdata()))
            fail($sformatf("capture write dut %0d %h model %0d %h",
                           cap_waddr, cap_wdata, model.cap_waddr(), model.cap_wdata()));
        if (cap_done !== model.cap_done() || cap_seq !== model.cap_seq())
            fail($sformatf("cap_done/cap_seq dut %b %b model %b %b",
                           cap_done, cap_seq, model.cap_done(), model.cap_seq()));
        check_capture();

        // access handshake
        if (acc_ack !== ack_ref)
            fail($sformatf("acc_ack %b, expected %b", acc_ack, ack_ref));
        if (ack_ref && acc_rdata !== model.acc_rdata())
            fail($sformatf("acc_rdata dut %h model %h", acc_rdata, model.acc_rdata()));

        if (power_on)
            power_update();
    endtask

    // ========================================================================
    // Access agent
    // ========================================================================

    task automatic start_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata);
        if (agent_state != AGENT_IDLE || acc_ack)
            fail("access started while the handshake is busy");
        write_drive    = write;
        addr_drive     = addr;
        wdata_drive    = wdata;
        agent_state    = AGENT_LOAD;
        agent_wait     = 0;
        agent_hold     = $urandom_range(2, 0);
        agent_executed = 1'b0;
        agent_acked    = 1'b0;
        agent_status   = STATUS_OK;
    endtask

    // Core-side agent, one step per clk_rx cycle. The request falls a few
    // cycles after the acknowledge is seen, as through the core synchronizer.
    task automatic agent_update();
        case (agent_state)
            AGENT_IDLE: begin
                if (!acc_ack) begin
                    write_drive = 1'($urandom);
                    addr_drive  = 8'($urandom);
                    wdata_drive = $urandom;
                end
            end
            AGENT_LOAD: begin
                req_drive   = 1'b1;
                agent_state = AGENT_REQ;
            end
            AGENT_REQ: begin
                if (acc_ack) begin
                    if (!agent_acked)
                        agent_rdata = acc_rdata;
                    else if (acc_rdata !== agent_rdata)
                        fail("acc_rdata changed while acc_ack is 1");
                    agent_acked = 1'b1;
                    if (agent_hold == 0) begin
                        req_drive   = 1'b0;
                        agent_state = AGENT_DROP;
                        agent_wait  = 0;
                    end else begin
                        agent_hold--;
                    end
                end else if (agent_acked) begin
                    req_drive   = 1'b0;
                    agent_state = AGENT_DROP;
                    agent_wait  = 0;
                end else if (reset_low_cycles >= AGENT_RESET_DELAY) begin
                    req_drive    = 1'b0;
                    agent_status = STATUS_RESET;
                    agent_state  = AGENT_DROP;
                    agent_wait   = 0;
                end else if (++agent_wait > HANDSHAKE_LIMIT) begin
                    fail("no acknowledge");
                end
            end
            AGENT_DROP: begin
                if (!acc_ack)
                    agent_state = AGENT_IDLE;
                else if (++agent_wait > HANDSHAKE_LIMIT)
                    fail("acknowledge does not fall");
            end
        endcase
    endtask

    // ========================================================================
    // One clk_rx cycle
    // ========================================================================

    event cycle_done;

    // All work of a cycle runs in one process, the driver. The test thread
    // only waits for cycle_done and sets the drives of the next cycle, which
    // the driver applies 1 ps later.
    task automatic cycle_step();
        bit execute;
        bit was_active;

        // pins of this cycle
        make_symbols();
        eq_sym    = eq_drive;
        rst_rx_n  = reset_pin;
        acc_req   = req_drive;
        acc_write = write_drive;
        acc_addr  = addr_drive;
        acc_wdata = wdata_drive;
        reset_low_cycles = reset_pin ? 0 : reset_low_cycles + 1;

        // the edge that ends this cycle
        reset_edge_before = reset_edge;
        reset_edge        = !(reset_pin && sync_stable);
        execute           = !reset_edge && req_stable && !ack_ref;

        spec_before(execute);
        if (execute) begin
            if (acc_write && acc_addr == PORT_OFFER && acc_wdata[3:0] < SLOTS) begin
                was_active = model.slot_active(int'(acc_wdata[3:0]));
                if (was_active && model.offer_accepted(acc_wdata))
                    same_cycle_offers++;
            end
            void'(model.execute(acc_write, acc_addr, acc_wdata));
            if (agent_state == AGENT_REQ) begin
                agent_execute  = cycle_count;
                agent_executed = 1'b1;
            end
            if (acc_write && acc_addr == PORT_CAPTURE_ARM) begin
                arm_before = arm_cycle;
                arm_cycle  = cycle_count;
                arm_seq    = acc_wdata[0];
            end
        end
        if (reset_edge) begin
            model.step_reset(eq_drive);
            arm_cycle  = -1;
            arm_before = -1;
            done_ref   = 1'b0;
            seq_ref    = 1'b0;
            reset_edges++;
        end else begin
            model.step(eq_drive);
        end
        spec_after(execute);

        // synchronizers and acknowledge
        if (reset_edge) begin
            ack_ref    = 1'b0;
            req_meta   = 1'b0;
            req_stable = 1'b0;
        end else begin
            if (execute)
                ack_ref = 1'b1;
            else if (!req_stable && ack_ref)
                ack_ref = 1'b0;
            req_stable = req_meta;
            req_meta   = acc_req;
        end
        if (!reset_pin) begin
            sync_meta   = 1'b0;
            sync_stable = 1'b0;
        end else begin
            sync_stable = sync_meta;
            sync_meta   = 1'b1;
        end
        eq_previous = eq_drive;

        @(posedge clk_rx);
        #(drive_ns);
        cycle_count++;

        check_outputs();
        fec_previous = fec_sym;
        agent_update();
        -> cycle_done;
        #(0.001);
    endtask

    task automatic cycle();
        @(cycle_done);
    endtask

    task automatic run_cycles(int count);
        repeat (count)
            cycle();
    endtask

    task automatic wait_until(longint target);
        if (cycle_count > target)
            fail($sformatf("schedule missed cycle %0d", target));
        while (cycle_count < target)
            cycle();
    endtask

    task automatic wait_idle();
        while (agent_state != AGENT_IDLE || acc_ack)
            cycle();
    endtask

    // ========================================================================
    // Register access
    // ========================================================================

    task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic [3:0] status);
        wait_idle();
        start_access(write, addr, wdata);
        while (agent_state != AGENT_IDLE)
            cycle();
        rdata  = agent_rdata;
        status = agent_status;
    endtask

    task automatic write_register(input logic [7:0] addr, input logic [31:0] wdata,
                                  output logic [31:0] reply);
        logic [3:0] status;
        access(1'b1, addr, wdata, reply, status);
        if (status != STATUS_OK)
            fail($sformatf("write to %h returned status %0d", addr, status));
    endtask

    task automatic write_only(input logic [7:0] addr, input logic [31:0] wdata);
        logic [31:0] reply;
        write_register(addr, wdata, reply);
        if (addr != PORT_OFFER && reply !== 32'd0)
            fail($sformatf("write reply %h from %h, expected 0", reply, addr));
    endtask

    task automatic read_register(input logic [7:0] addr, output logic [31:0] rdata);
        logic [3:0] status;
        access(1'b0, addr, 32'd0, rdata, status);
        if (status != STATUS_OK)
            fail($sformatf("read of %h returned status %0d", addr, status));
    endtask

    task automatic expect_register(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] value);
        logic [31:0] rdata;
        read_register(addr, rdata);
        if ((rdata & mask) !== (value & mask))
            fail($sformatf("register %h reads %h, expected %h under mask %h", addr, rdata, value, mask));
    endtask

    function automatic logic [7:0] slot_address(int s, logic [2:0] offset);
        return PORT_SLOT_BASE + 8'(s) * PORT_SLOT_STRIDE + 8'(offset);
    endfunction

    // Staging set, then OFFER, with the accepted bit returned
    task automatic offer(input int s, input bit set, input logic [23:0] freq,
                         input logic [13:0] amp, input logic [15:0] phase16, output bit accepted);
        logic [31:0] reply;
        write_only(set ? PORT_CFG_FREQ : PORT_PICK_FREQ, {8'd0, freq});
        write_only(set ? PORT_CFG_AMPPH : PORT_PICK_AMPPH, {phase16, 2'b00, amp});
        write_register(PORT_OFFER, {27'd0, set, 4'(s)}, reply);
        accepted = reply[0];
    endtask

    // OFFER alone, executing exactly in cycle target
    task automatic offer_at(input longint target, input int s, input bit set, output bit accepted);
        wait_idle();
        wait_until(target - EXECUTE_DELAY);
        start_access(1'b1, PORT_OFFER, {27'd0, set, 4'(s)});
        while (agent_state != AGENT_IDLE)
            cycle();
        if (agent_execute != target)
            fail($sformatf("OFFER executed in cycle %0d, planned %0d", agent_execute, target));
        accepted = agent_rdata[0];
    endtask

    // Any write, executing exactly in cycle target
    task automatic write_at(input longint target, input logic [7:0] addr, input logic [31:0] wdata);
        wait_idle();
        wait_until(target - EXECUTE_DELAY);
        start_access(1'b1, addr, wdata);
        while (agent_state != AGENT_IDLE)
            cycle();
        if (agent_execute != target)
            fail($sformatf("write to %h executed in cycle %0d, planned %0d", addr, agent_execute, target));
    endtask

    // SLOT_AMP against m and ref of the cycle in which the read executes. A
    // read counts as timed when m differs from both neighbouring cycles, so
    // that a register stage more or less would read another value.
    task automatic check_slot_amp(input int s);
        longint at;
        longint expected;
        wait_idle();
        start_access(1'b0, slot_address(s, SLOT_AMP), 32'd0);
        while (agent_state != AGENT_IDLE)
            cycle();
        at = agent_execute;
        history_check(at - 1);
        history_check(at + 1);
        expected = m_at(s, at);
        if (agent_rdata[13:0] !== 14'(expected) || agent_rdata[29:16] !== 14'(spec_ref[s]))
            fail($sformatf("SLOT_AMP %h in cycle %0d: m %0d ref %0d expected (m %0d, %0d, %0d in cycles %0d to %0d)",
                           agent_rdata, at, agent_rdata[13:0], spec_ref[s], m_at(s, at - 1), expected,
                           m_at(s, at + 1), at - 1, at + 1));
        amp_reads++;
        if (m_at(s, at - 1) != expected && m_at(s, at + 1) != expected)
            amp_reads_timed++;
    endtask

    task automatic arm_capture(input bit seq);
        write_only(PORT_CAPTURE_ARM, {31'd0, seq});
    endtask

    // ========================================================================
    // Partition reset
    // ========================================================================

    task automatic assert_reset(int cycles);
        reset_pin = 1'b0;
        run_cycles(cycles);
        reset_pin = 1'b1;
    endtask

    // ========================================================================
    // Run: track
    // ========================================================================

    task automatic run_track();
        longint     freq [TONES];
        real        amp  [TONES];
        bit         accepted;
        logic [31:0] rdata;
        int         length;
        int         reads;
        int         reoffers;

        // Tones without a slot stay under the picker threshold.
        data_on = 1'b1;
        for (int i = 0; i < TONES; i++) begin
            freq[i] = $urandom_range(8_000_000, 20_000);
            amp[i]  = i < SLOTS ? 60.0 + real'($urandom_range(40, 0)) : 20.0 + real'($urandom_range(20, 0));
            set_tone(i, freq[i], amp[i], random_phase());
        end
        run_cycles(100);

        if (seed % 2 == 0)
            write_only(PORT_LOCK, 32'h0402_0301);

        // offers from both staging sets
        for (int s = 0; s < SLOTS; s++) begin
            offer(s, 1'(s == 0), 24'(freq[s] + $urandom_range(2 * QUARTER_STEP, 0) - QUARTER_STEP),
                  14'(round_real(16.0 * amp[s])), 16'($urandom), accepted);
            if (!accepted)
                fail($sformatf("OFFER to free slot %0d refused", s));
        end
        expect_register(PORT_OFFER, 32'hFFFF_FFFF, 32'd1);

        // A slot that the lock detector released is offered its tone again,
        // as the picker would, so the comparison keeps every slot busy.
        length   = 16_000;
        reads    = 0;
        reoffers = 0;
        while (cycle_count < length) begin
            if (cycle_count / 1000 != (cycle_count + 160) / 1000) begin
                for (int s = 0; s < SLOTS; s++) begin
                    read_register(slot_address(s, SLOT_STATUS), rdata);
                    if (!rdata[0]) begin
                        offer(s, 1'b1, 24'(freq[s]), 14'(round_real(16.0 * tone_amp[s])), 16'($urandom), accepted);
                        if (!accepted)
                            fail($sformatf("OFFER to released slot %0d refused", s));
                        reoffers++;
                    end
                end
            end
            run_cycles($urandom_range(150, 20));
            case ($urandom_range(9, 0))
                0:       read_register(PORT_CAPTURE_STATUS, rdata);
                1:       arm_capture(1'($urandom));
                default: read_register(slot_address($urandom_range(SLOTS - 1, 0),
                                                    3'($urandom_range(5, 0))), rdata);
            endcase
            reads++;
            if (cycle_count > length / 2 && tone_amp[0] == amp[0])
                tone_amp[0] = amp[0] * 1.5;
            if (cycle_count > length - 3000 && !power_on)
                power_start(1'b0, 1.0);
        end

        $display("track: %0d accesses, %0d slots offered again, residual at most %.1f dB %s",
                 reads, reoffers, decibel(worst_ratio), "against the tones over the last 3000 cycles");
    endtask

    // ========================================================================
    // Run: acquire
    // ========================================================================

    task automatic run_acquire();
        int          bin;
        int          direction;
        real         amp;
        longint      start;
        logic [15:0] error;
        logic [15:0] handed;
        bit          accepted;
        int          trial_length;
        int          settle;

        trial_length = 12_000;
        settle       = 8_000;
        data_on      = 1'b1;

        for (int trial = 0; trial < 2; trial++) begin
            assert_reset(reset_cycles);
            run_cycles(4);

            bin       = $urandom_range(300, 8);
            direction = trial == 0 ? 1 : -1;
            amp       = 60.0 + real'($urandom_range(40, 0));
            set_tone(0, bin * GRID_STEP + direction * QUARTER_STEP, amp, random_phase());
            set_tone(1, 0, 0.0, 0.0);
            power_start(1'b1, 0.01);

            // The NCO reaches block start + 7 with exactly the handed phase, so
            // the handed phase is set 90 to 270 degrees off the tone there.
            start  = cycle_count + 40;
            error  = 16'($urandom_range(16'hC000, 16'h4000));
            handed = tone_phase16(0, LANES * (start + FIRST_BLOCK)) + error;
            write_only(PORT_PICK_FREQ, 32'(bin * GRID_STEP));
            write_only(PORT_PICK_AMPPH, {handed, 2'b00, 14'(round_real(16.0 * amp))});
            offer_at(start, 0, 1'b0, accepted);
            if (!accepted)
                fail("OFFER refused");

            // m read back while the weights grow
            while (cycle_count < start + 1500) begin
                check_slot_amp(0);
                run_cycles($urandom_range(40, 0));
            end
            wait_until(start + settle);
            power_settled = 1'b1;
            wait_until(start + trial_length);
            expect_register(slot_address(0, SLOT_STATUS), 32'h1, 32'h1);
            $display("acquire: bin %0d %s quarter step, amplitude %.0f, phase off by %0d degrees: %s %.1f dB, %s %.1f dB",
                     bin, direction > 0 ? "plus" : "minus", amp, (int'(error) * 360) / 65536,
                     "worst window", decibel(worst_ratio), "settled", decibel(worst_settled));
            power_on = 1'b0;
        end
        $display("acquire: %0d SLOT_AMP reads, %0d of them in cycles where m changes on both sides",
                 amp_reads, amp_reads_timed);
        if (amp_reads_timed < 20)
            fail("too few SLOT_AMP reads where a shifted m would show");
    endtask

    // ========================================================================
    // Run: acquire_large
    // ========================================================================

    // Tones at and above the slicer's decision distance, up to 511 LSB, the
    // largest that the 10-bit input and the weight range hold. No 64-cycle
    // window after the slot start may carry more residual power than the
    // same stream with no slot.
    task automatic run_acquire_large();
        localparam int AMPLITUDES = 4;
        localparam int PHASES     = 4;
        localparam int LENGTH     = 4000;
        real         amps [AMPLITUDES] = '{96.0, 128.0, 256.0, 511.0};
        int          bin;
        int          direction;
        longint      start;
        logic [15:0] error;
        logic [15:0] handed;
        logic [31:0] rdata;
        bit          accepted;
        int          failures;
        string       slot_state;
        string       over_text;

        data_on  = 1'b1;
        failures = 0;
        for (int trial = 0; trial < AMPLITUDES * PHASES; trial++) begin
            assert_reset(reset_cycles);
            run_cycles(4);

            // handed phase 90 to 270 degrees off in four steps, with jitter
            bin       = $urandom_range(300, 8);
            direction = trial % 2 == 0 ? 1 : -1;
            error     = 16'h4000 + 16'((trial % PHASES) * 16'h2AAA) + 16'($urandom_range(16'h0800, 0)) - 16'h0400;
            set_tone(0, bin * GRID_STEP + direction * QUARTER_STEP, amps[trial / PHASES], random_phase());
            set_tone(1, 0, 0.0, 0.0);

            start  = cycle_count + 40;
            handed = tone_phase16(0, LANES * (start + FIRST_BLOCK)) + error;
            write_only(PORT_PICK_FREQ, 32'(bin * GRID_STEP));
            write_only(PORT_PICK_AMPPH, {handed, 2'b00, 14'(round_real(16.0 * amps[trial / PHASES]))});
            wait_until(start - EXECUTE_DELAY - 1);
            power_start(1'b0, 1.0);
            power_from = start;
            offer_at(start, 0, 1'b0, accepted);
            if (!accepted)
                fail("OFFER refused");

            wait_until(start + LENGTH);
            power_on = 1'b0;
            read_register(slot_address(0, SLOT_STATUS), rdata);
            slot_state = rdata[0] ? "active" : "released";
            over_text  = windows_over == 0 ? "none above it"
                       : $sformatf("%0d above it, ending %0d to %0d cycles after the start", windows_over,
                                   window_first_over - start, window_last_over - start);
            $display("acquire_large: %0.0f LSB, bin %0d %s quarter step, phase off by %0d degrees: %s %.2f dB, %s, slot %s",
                     amps[trial / PHASES], bin, direction > 0 ? "plus" : "minus", (int'(error) * 360) / 65536,
                     "worst window against the uncancelled tone", decibel(worst_ratio), over_text, slot_state);
            if (windows_over > 0 || !rdata[0])
                failures++;
        end
        if (failures > 0)
            fail($sformatf("%0d of %0d large tones left a window above the uncancelled tone or lost the slot",
                           failures, AMPLITUDES * PHASES));
    endtask

    // ========================================================================
    // Run: lock
    // ========================================================================

    task automatic run_lock();
        int          bin;
        real         amp;
        longint      start;
        logic [31:0] rdata;
        int          step_acq;
        int          step_track;
        int          step_seen;
        int          step_now;
        bit          accepted;
        int          interval;

        step_acq   = int'(STEP_RESET[4:0]);
        step_track = step_acq + 3;
        interval   = 64;
        data_on    = 1'b1;

        write_only(PORT_STEP, {19'd0, 5'(step_track), 3'd0, 5'(step_acq)});
        write_only(PORT_LOCK, 32'h0402_0300);

        // step-down to the tracking step
        bin = $urandom_range(250, 10);
        amp = 100.0;
        set_tone(0, bin * GRID_STEP, amp, random_phase());
        start = cycle_count + 30;
        write_only(PORT_CFG_FREQ, 32'(bin * GRID_STEP));
        write_only(PORT_CFG_AMPPH, {tone_phase16(0, LANES * (start + FIRST_BLOCK)), 2'b00,
                                    14'(round_real(16.0 * amp))});
        offer_at(start, 0, 1'b1, accepted);
        if (!accepted)
            fail("OFFER refused");
        step_seen = step_acq;
        while (cycle_count < start + 40 * interval) begin
            read_register(slot_address(0, SLOT_STATUS), rdata);
            step_now = int'(rdata[8:4]);
            if (!rdata[0])
                fail("slot released while tracking a steady tone");
            if (step_now < step_seen || step_now > step_track || step_now > step_seen + 1)
                fail($sformatf("step %0d after %0d", step_now, step_seen));
            if (rdata[9] !== (step_now == step_track))
                fail($sformatf("locked bit %b at step %0d", rdata[9], step_now));
            step_seen = step_now;
            check_slot_amp(0);
        end
        if (step_seen != step_track)
            fail($sformatf("step stays at %0d, tracking step %0d", step_seen, step_track));
        $display("lock: step %0d to %0d reached by cycle %0d after the start",
                 step_acq, step_track, cycle_count - start);

        // release after the tone goes
        tone_amp[0] = 0.0;
        start = cycle_count;
        do begin
            run_cycles(40);
            read_register(slot_address(0, SLOT_STATUS), rdata);
            if (cycle_count - start > 8000)
                fail("slot not released after the tone went away");
        end while (rdata[0]);
        $display("lock: released %0d cycles after the tone went away", cycle_count - start);
        expect_register(slot_address(0, SLOT_WEIGHT), 32'hFFFF_FFFF, 32'd0);
        expect_register(slot_address(0, SLOT_FREQ), 32'hFFFF_FFFF, 32'd0);
        run_cycles(8);
        expect_passthrough = 1'b1;
        run_cycles(200);
        expect_passthrough = 1'b0;

        // A weak tone holds the slot until RELEASE_MIN rises above it.
        write_only(PORT_LOCK, 32'h0202_0300);
        amp = 20.0;
        set_tone(0, bin * GRID_STEP, amp, random_phase());
        start = cycle_count + 30;
        write_only(PORT_CFG_AMPPH, {tone_phase16(0, LANES * (start + FIRST_BLOCK)), 2'b00,
                                    14'(round_real(16.0 * amp))});
        offer_at(start, 0, 1'b1, accepted);
        if (!accepted)
            fail("OFFER refused");
        while (cycle_count < start + 20 * interval) begin
            run_cycles(50);
            expect_register(slot_address(0, SLOT_STATUS), 32'h1, 32'h1);
        end
        read_register(slot_address(0, SLOT_AMP), rdata);
        if (rdata[13:0] < 14'd200 || rdata[13:0] > 14'd440)
            fail($sformatf("weak tone measured at m = %0d", rdata[13:0]));
        write_only(PORT_RELEASE_MIN, 32'd500);
        start = cycle_count;
        do begin
            run_cycles(10);
            read_register(slot_address(0, SLOT_STATUS), rdata);
            if (cycle_count - start > 4 * interval)
                fail("slot not released under the release_min floor");
        end while (rdata[0]);
        $display("lock: floor release %0d cycles after RELEASE_MIN rose", cycle_count - start);

        // threshold timing
        for (int variant = 0; variant < 4; variant++)
            threshold_case(bin, variant);
        $display("lock: %0d SLOT_AMP reads, %0d of them in cycles where m changes on both sides",
                 amp_reads, amp_reads_timed);
    endtask

    // The threshold is registered, so a RELEASE_MIN or LOCK write that
    // executes two cycles before an interval end is compared at that end, and
    // one executed a cycle later only at the next. The slot is handed a
    // reference of 1200 for a tone of 60 LSB (m near 960), which puts m
    // between the threshold before the write (300) and after it (1200 or
    // 16383). The reference stays below that of a large-tone acquisition.
    task automatic threshold_case(input int bin, input int variant);
        localparam logic [31:0] LOCK_COUNT_ONE = 32'h0102_0302;
        localparam int          INTERVAL       = 256;
        localparam int          REFERENCE      = 1200;
        bit          late;
        bit          accepted;
        bit          released;
        longint      start;
        longint      ending;
        longint      m_end;
        longint      thr_end;
        logic [31:0] rdata;
        string       register_name;
        string       outcome;

        late = variant % 2;
        write_only(PORT_RELEASE_MIN, 32'd32);
        write_only(PORT_LOCK, LOCK_COUNT_ONE);
        set_tone(0, bin * GRID_STEP, 60.0, random_phase());
        start = cycle_count + 30;
        write_only(PORT_CFG_AMPPH, {tone_phase16(0, LANES * (start + FIRST_BLOCK)), 2'b00, 14'(REFERENCE)});
        offer_at(start, 0, 1'b1, accepted);
        if (!accepted)
            fail("OFFER refused");

        ending = start + 4 * INTERVAL;
        wait_until(ending - 60);
        expect_register(slot_address(0, SLOT_STATUS), 32'h1, 32'h1);
        if (variant < 2)
            write_at(ending - 2 + late, PORT_RELEASE_MIN, 32'd16383);
        else
            write_at(ending - 2 + late, PORT_LOCK, LOCK_COUNT_ONE & 32'hFFF0_FFFF);

        wait_until(ending + 20);
        history_check(ending);
        m_end         = m_at(0, ending);
        thr_end       = thr_at(0, ending);
        released      = m_end < thr_end;
        register_name = variant < 2 ? "RELEASE_MIN" : "LOCK";
        outcome       = released ? "released" : "kept";
        if (released == late || m_end < (REFERENCE >> 2))
            fail($sformatf("threshold case %0d not reached: m %0d threshold %0d at the interval end",
                           variant, m_end, thr_end));
        read_register(slot_address(0, SLOT_STATUS), rdata);
        if (rdata[0] !== !released)
            fail($sformatf("%s write %0d cycles before an interval end: slot active %b, expected %b",
                           register_name, 2 - late, rdata[0], !released));
        if (late) begin
            wait_until(ending + INTERVAL + 20);
            history_check(ending + INTERVAL);
            if (m_at(0, ending + INTERVAL) >= thr_at(0, ending + INTERVAL))
                fail($sformatf("threshold case %0d not reached at the next interval end", variant));
            expect_register(slot_address(0, SLOT_STATUS), 32'h1, 32'h0);
        end
        $display("lock: %s write %0d cycles before an interval end, m %0d threshold %0d, %s at that end",
                 register_name, 2 - late, m_end, thr_end, outcome);
        write_only(slot_address(0, SLOT_RELEASE), 32'd0);
    endtask

    // ========================================================================
    // Run: capture
    // ========================================================================

    task automatic run_capture();
        logic [31:0] rdata;
        longint      armed;
        bit          seq;
        int          gaps [8] = '{9, 12, 50, 126, 127, 128, 129, 140};

        data_on = 1'b1;
        set_tone(0, $urandom_range(4_000_000, 100_000), 60.0, random_phase());
        expect_passthrough = 1'b1;
        run_cycles(20);

        // single snapshot
        arm_capture(1'b1);
        armed = arm_cycle;
        expect_register(PORT_CAPTURE_STATUS, 32'h7, 32'h4);
        wait_until(armed + CAP_WORDS + 2);
        expect_register(PORT_CAPTURE_STATUS, 32'h7, 32'h3);
        if (!cap_done || !cap_seq)
            fail("cap_done/cap_seq after a full snapshot");

        // second arm, new seq
        arm_capture(1'b0);
        armed = arm_cycle;
        expect_register(PORT_CAPTURE_STATUS, 32'h7, 32'h6);
        wait_until(armed + CAP_WORDS + 4);
        expect_register(PORT_CAPTURE_STATUS, 32'h7, 32'h1);

        // re-arms at chosen distances
        seq = 1'b1;
        for (int i = 0; i < 8; i++) begin
            arm_capture(seq);
            armed = arm_cycle;
            wait_idle();
            wait_until(armed + gaps[i] - EXECUTE_DELAY);
            seq = !seq;
            arm_capture(seq);
            if (arm_cycle != armed + gaps[i])
                fail($sformatf("re-arm executed %0d cycles after the arm, planned %0d", arm_cycle - armed, gaps[i]));
            seq = !seq;
        end
        wait_until(arm_cycle + CAP_WORDS + 4);

        // back-to-back re-arms
        for (int i = 0; i < 6; i++) begin
            arm_capture(seq);
            seq = !seq;
        end
        if (cap_done)
            fail("cap_done during back-to-back re-arms");
        wait_until(arm_cycle + CAP_WORDS + 4);
        expect_register(PORT_CAPTURE_STATUS, 32'h7, {30'd0, !seq, 1'b1});
        expect_passthrough = 1'b0;
        $display("capture: %0d words checked against the residual", capture_words);
    endtask

    // ========================================================================
    // Run: access
    // ========================================================================

    function automatic logic [31:0] register_mask(logic [7:0] addr);
        case (addr)
            PORT_CONTROL:      return 32'h0000_0001;
            PORT_PICK_FREQ:    return 32'h00FF_FFFF;
            PORT_PICK_AMPPH:   return 32'hFFFF_3FFF;
            PORT_CFG_FREQ:     return 32'h00FF_FFFF;
            PORT_CFG_AMPPH:    return 32'hFFFF_3FFF;
            PORT_STEP:         return 32'h0000_1F1F;
            PORT_LOCK:         return 32'h0F0F_0F0F;
            PORT_RELEASE_MIN:  return 32'h0000_3FFF;
            PORT_LOOP:         return 32'h0000_1F1F;
            default:           return 32'h0000_0000;
        endcase
    endfunction

    function automatic logic [31:0] reset_value(logic [7:0] addr);
        case (addr)
            PORT_INFO:         return {16'd0, PORT_VERSION, 4'd0, 4'(SLOTS)};
            PORT_STEP:         return STEP_RESET;
            PORT_LOCK:         return LOCK_RESET;
            PORT_RELEASE_MIN:  return {18'd0, RELEASE_MIN_RESET};
            PORT_LOOP:         return LOOP_RESET;
            default:           return 32'd0;
        endcase
    endfunction

    task automatic run_access();
        logic [31:0] shadow [256];
        logic [31:0] rdata;
        logic [31:0] value;
        logic [7:0]  addr;
        logic [3:0]  status;
        int          order [256];
        int          swap;
        int          place;
        longint      raise;

        data_on = 1'b1;

        // reset values of the whole map
        for (int a = 0; a < 256; a++) begin
            shadow[a] = reset_value(8'(a));
            expect_register(8'(a), 32'hFFFF_FFFF, shadow[a]);
        end

        // random writes, then read back
        for (int a = 0; a < 256; a++)
            order[a] = a;
        for (int a = 255; a > 0; a--) begin
            place        = $urandom_range(a, 0);
            swap         = order[a];
            order[a]     = order[place];
            order[place] = swap;
        end
        for (int i = 0; i < 256; i++) begin
            addr = 8'(order[i]);
            if (addr == PORT_OFFER || addr == PORT_CAPTURE_ARM)
                continue;
            value = $urandom;
            write_only(addr, value);
            if (register_mask(addr) != 0)
                shadow[addr] = value & register_mask(addr);
        end
        for (int a = 0; a < 256; a++)
            expect_register(8'(a), 32'hFFFF_FFFF, shadow[a]);

        // A request held after the acknowledge executes once. An OFFER shows
        // it, because a second execution would be refused.
        for (int hold = 0; hold < 4; hold++) begin
            write_only(slot_address(0, SLOT_RELEASE), 32'd0);
            wait_idle();
            start_access(1'b1, PORT_OFFER, 32'd0);
            agent_hold = 4 * hold;
            while (agent_state != AGENT_IDLE)
                cycle();
            if (agent_rdata !== 32'd1)
                fail("OFFER to a released slot refused");
            expect_register(PORT_OFFER, 32'hFFFF_FFFF, 32'd1);
        end

        // reset in each handshake cycle
        for (int k = -1; k < 9; k++) begin
            wait_idle();
            run_cycles(3);
            value = $urandom;
            start_access(1'b1, PORT_CFG_FREQ, value);
            if (k < 0)
                reset_pin = 1'b0;
            cycle();
            raise = cycle_count;
            while (cycle_count < raise + k)
                cycle();
            reset_pin = 1'b0;
            run_cycles(reset_cycles);
            if (agent_state != AGENT_IDLE)
                fail("handshake still open after the reset");
            if (agent_status != (k >= 3 ? STATUS_OK : STATUS_RESET))
                fail($sformatf("reset in handshake cycle %0d: status %0d", k, agent_status));
            if (agent_executed != (k >= 3) || (agent_executed && agent_execute != raise + 2))
                fail($sformatf("reset in handshake cycle %0d: executed %b in cycle %0d", k,
                               agent_executed, agent_execute - raise));
            reset_pin = 1'b1;
            run_cycles((k + 1) % 4);
            start_access(1'b0, PORT_CFG_FREQ, 32'd0);
            while (agent_state != AGENT_IDLE)
                cycle();
            if (agent_status != STATUS_OK || agent_rdata !== 32'd0)
                fail($sformatf("first read after release: status %0d data %h", agent_status, agent_rdata));
            expect_register(PORT_STEP, 32'hFFFF_FFFF, STEP_RESET);
        end

        access(1'b1, PORT_CONTROL, 32'd1, rdata, status);
        expect_register(PORT_CONTROL, 32'hFFFF_FFFF, 32'd1);
        $display("access: map, writes, held request and reset in each handshake cycle checked");
    endtask

    // ========================================================================
    // Run: offer
    // ========================================================================

    task automatic run_offer();
        logic [31:0] reply;
        logic [23:0] freq [2];
        logic [13:0] amp  [2];
        logic [15:0] phase [2];
        bit          accepted;
        longint      start;
        int          interval;
        int          slot;

        data_on  = 1'b1;
        interval = 64;
        write_only(PORT_LOCK, 32'h0102_0304);

        // slot indices beyond SLOTS
        for (int s = SLOTS; s < 16; s++) begin
            write_register(PORT_OFFER, {$urandom_range(1, 0) ? 27'($urandom) : 27'd0, 1'($urandom), 4'(s)}, reply);
            if (reply !== 32'd0)
                fail($sformatf("OFFER to slot %0d replied %h", s, reply));
            expect_register(PORT_OFFER, 32'hFFFF_FFFF, 32'd0);
        end

        // Both staging sets. The amplitudes stay below the large-tone
        // reference of 1280, because with no tone the half decision leaves an
        // error that moves the weights and so F + I.
        for (int set = 0; set < 2; set++) begin
            freq[set]  = 24'($urandom);
            amp[set]   = 14'($urandom_range(1279, 256));
            phase[set] = 16'($urandom);
        end
        write_only(PORT_PICK_FREQ, {8'd0, freq[0]});
        write_only(PORT_PICK_AMPPH, {phase[0], 2'b00, amp[0]});
        write_only(PORT_CFG_FREQ, {8'd0, freq[1]});
        write_only(PORT_CFG_AMPPH, {phase[1], 2'b00, amp[1]});
        for (int set = 0; set < 2; set++) begin
            slot = set == 0 ? 0 : SLOTS - 1;
            if (set == 1 && SLOTS == 1)
                write_only(slot_address(slot, SLOT_RELEASE), $urandom);
            write_register(PORT_OFFER, {27'd0, 1'(set), 4'(slot)}, reply);
            if (reply !== 32'd1)
                fail($sformatf("OFFER to free slot %0d replied %h", slot, reply));
            expect_register(PORT_OFFER, 32'hFFFF_FFFF, 32'd1);
            expect_register(slot_address(slot, SLOT_FREQ), 32'hFFFF_FFFF, {8'd0, freq[set]});
            expect_register(slot_address(slot, SLOT_AMP), 32'h3FFF_0000, {2'd0, amp[set], 16'd0});
            expect_register(slot_address(slot, SLOT_STATUS), 32'h3F1, {22'd0, 1'b0, STEP_RESET[4:0], 4'h1});
        end

        // busy slot refuses
        write_register(PORT_OFFER, {27'd0, 1'b0, 4'(SLOTS - 1)}, reply);
        if (reply !== 32'd0)
            fail("OFFER to an active slot accepted");
        expect_register(PORT_OFFER, 32'hFFFF_FFFF, 32'd0);
        expect_register(slot_address(SLOTS - 1, SLOT_FREQ), 32'hFFFF_FFFF, {8'd0, freq[1]});

        // SLOT_RELEASE frees a slot at once
        write_only(slot_address(SLOTS - 1, SLOT_RELEASE), $urandom);
        expect_register(slot_address(SLOTS - 1, SLOT_STATUS), 32'hFFFF_FFFF, 32'd0);
        write_register(PORT_OFFER, {27'd0, 1'b1, 4'(SLOTS - 1)}, reply);
        if (reply !== 32'd1)
            fail("OFFER after SLOT_RELEASE refused");

        // Without a tone, slot 0 releases itself at the end of its first lock
        // interval. The second OFFER is swept across that cycle.
        write_only(slot_address(0, SLOT_RELEASE), 32'd0);
        write_only(PORT_LOCK, 32'h0102_0300);
        for (int offset = -3; offset <= 3; offset++) begin
            wait_idle();
            run_cycles(4);
            start = cycle_count + EXECUTE_DELAY;
            offer_at(start, 0, 1'b1, accepted);
            if (!accepted)
                fail("OFFER to a free slot refused");
            offer_at(start + interval + offset, 0, 1'b0, accepted);
            $display("offer: second OFFER %0d cycles after the start %s", interval + offset,
                     accepted ? "accepted" : "refused");
            write_only(slot_address(0, SLOT_RELEASE), 32'd0);
        end
        if (same_cycle_offers == 0)
            fail("no OFFER met a self-release in its execute cycle");
        $display("offer: %0d OFFER met a self-release in the same cycle", same_cycle_offers);
    endtask

    // ========================================================================
    // Run: reset
    // ========================================================================

    task automatic run_reset();
        longint     freq [TONES];
        real        amp  [TONES];
        bit         accepted;
        longint     checks;

        data_on = 1'b1;
        for (int i = 0; i < TONES; i++) begin
            freq[i] = $urandom_range(6_000_000, 50_000);
            amp[i]  = 60.0 + real'($urandom_range(40, 0));
            set_tone(i, freq[i], amp[i], random_phase());
        end

        for (int round = 0; round < 6; round++) begin
            // traffic on every interface
            write_only(PORT_LOCK, 32'h0402_0301);
            for (int s = 0; s < SLOTS; s++) begin
                offer(s, 1'(s), 24'(freq[s]), 14'(round_real(16.0 * amp[s])), 16'($urandom), accepted);
                if (!accepted)
                    fail($sformatf("OFFER to slot %0d refused after reset", s));
            end
            run_cycles($urandom_range(600, 300));
            arm_capture(1'($urandom));
            run_cycles($urandom_range(100, 10));
            if (round % 2 == 1) begin
                start_access(1'b0, slot_address(0, SLOT_WEIGHT), 32'd0);
                run_cycles($urandom_range(6, 0));
            end

            // reset, minimum length first
            checks = passthrough_checks;
            assert_reset(round < 3 ? reset_cycles : reset_cycles + $urandom_range(20, 1));
            if (passthrough_checks - checks < reset_cycles - 1)
                fail("symbols not checked through the reset");

            // first access after release
            wait_idle();
            run_cycles(round % 3);
            start_access(1'b0, PORT_STEP, 32'd0);
            while (agent_state != AGENT_IDLE)
                cycle();
            if (agent_status != STATUS_OK || agent_rdata !== STEP_RESET)
                fail($sformatf("first access after release: status %0d data %h", agent_status, agent_rdata));
            expect_register(PORT_CAPTURE_STATUS, 32'hFFFF_FFFF, 32'd0);
            expect_register(PORT_LOCK, 32'hFFFF_FFFF, LOCK_RESET);
            for (int s = 0; s < SLOTS; s++)
                expect_register(slot_address(s, SLOT_STATUS), 32'hFFFF_FFFF, 32'd0);
            expect_passthrough = 1'b1;
            run_cycles(20);
            expect_passthrough = 1'b0;
        end
        $display("reset: %0d reset edges, %0d cycles checked for pass-through", reset_edges, passthrough_checks);
    endtask

    // ========================================================================
    // Run: saturate
    // ========================================================================

    task automatic run_saturate();
        int          bin;
        bit          accepted;
        logic [31:0] rdata;
        longint      saturated_before;
        longint      start;
        int          wi;
        int          wq;

        // full-scale input passes unchanged
        data_on = 1'b1;
        bin = $urandom_range(200, 20);
        set_tone(0, bin * GRID_STEP, 700.0, random_phase());
        expect_passthrough = 1'b1;
        saturated_before = saturated_lanes;
        run_cycles(300);
        if (saturated_lanes == saturated_before)
            fail("no full-scale symbol seen");
        expect_passthrough = 1'b0;

        // weight saturation in bypass
        set_tone(0, bin * GRID_STEP, 200.0, random_phase());
        write_only(PORT_CONTROL, 32'd1);
        write_only(PORT_LOOP, 32'h0000_1F1F);
        write_only(PORT_STEP, 32'h0000_0202);
        write_only(PORT_CFG_FREQ, 32'(bin * GRID_STEP));
        run_cycles(2);
        expect_passthrough = 1'b1;

        // The NCO leads the tone by about 45 degrees and then by about 135,
        // so wi runs to each end of its range. wq stays positive, and the
        // held loop (WQ >>> 31 = 0) leaves the NCO alone.
        for (int round = 0; round < 2; round++) begin
            for (int s = 0; s < SLOTS; s++) begin
                start = cycle_count + 20;
                write_only(PORT_CFG_AMPPH, {tone_phase16(0, LANES * (start + FIRST_BLOCK))
                                            + (round == 0 ? 16'h2000 : 16'h6000) - 16'($urandom_range(16'h0800, 0)),
                                            2'b00, 14'd3200});
                offer_at(start, s, 1'b1, accepted);
                if (!accepted)
                    fail("OFFER refused");
            end
            run_cycles(600);
            for (int s = 0; s < SLOTS; s++) begin
                wi = round == 0 ? -8192 : 8191;
                wq = -8192;
                for (int i = 0; i < 16; i++) begin
                    read_register(slot_address(s, SLOT_WEIGHT), rdata);
                    if (round == 0 ? int'($signed(rdata[15:0])) > wi : int'($signed(rdata[15:0])) < wi)
                        wi = int'($signed(rdata[15:0]));
                    if (int'($signed(rdata[31:16])) > wq)
                        wq = int'($signed(rdata[31:16]));
                end
                if (wi != (round == 0 ? 8191 : -8192) || wq != 8191)
                    fail($sformatf("slot %0d weights reach %0d %0d, not full scale", s, wi, wq));
                if (round == 0)
                    write_only(slot_address(s, SLOT_RELEASE), 32'd0);
            end
        end
        expect_passthrough = 1'b0;

        // residual saturation
        saturated_before = saturated_lanes;
        write_only(PORT_CONTROL, 32'd0);
        run_cycles(400);
        if (saturated_lanes - saturated_before < 20)
            fail("residual saturation not reached");
        write_only(PORT_LOOP, LOOP_RESET);
        write_only(PORT_STEP, STEP_RESET);
        run_cycles(2000);
        $display("saturate: %0d saturated residual symbols", saturated_lanes);
    endtask

    // ========================================================================
    // Main sequence
    // ========================================================================

    initial begin
        test_name = "track";
        seed      = 1;
        period_ns = DEFAULT_PERIOD_NS;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($urandom(seed));

        high_ns      = $floor(period_ns * 500.0 + 0.5) / 1000.0;
        drive_ns     = $floor(period_ns * 250.0 + 0.5) / 1000.0;
        reset_cycles = $rtoi($ceil(RESET_MIN_NS / period_ns));

        // bench state
        failed             = 1'b0;
        cycle_count        = 0;
        reset_pin          = 1'b0;
        reset_low_cycles   = 0;
        eq_drive           = '0;
        eq_previous        = '0;
        fec_previous       = '0;
        data_on            = 1'b0;
        for (int i = 0; i < TONES; i++)
            set_tone(i, 0, 0.0, 0.0);
        for (int k = 0; k < LANES; k++) begin
            data_sent[k] = 0;
            tone_sent[k] = 0;
        end
        sync_meta          = 1'b0;
        sync_stable        = 1'b0;
        req_meta           = 1'b0;
        req_stable         = 1'b0;
        ack_ref            = 1'b0;
        reset_edge         = 1'b1;
        reset_edge_before  = 1'b1;
        checking           = 1'b0;
        reset_edges        = 0;
        passthrough_checks = 0;
        same_cycle_offers  = 0;
        arm_cycle          = -1;
        arm_seq            = 1'b0;
        arm_before         = -1;
        done_ref           = 1'b0;
        seq_ref            = 1'b0;
        capture_words      = 0;
        power_on           = 1'b0;
        power_judged       = 1'b0;
        power_settled      = 1'b0;
        expect_passthrough = 1'b0;
        saturated_lanes    = 0;
        agent_state        = AGENT_IDLE;
        req_drive          = 1'b0;
        write_drive        = 1'b0;
        addr_drive         = '0;
        wdata_drive        = '0;
        agent_rdata        = '0;
        agent_status       = STATUS_OK;
        agent_wait         = 0;
        agent_hold         = 0;
        agent_execute      = -1;
        agent_executed     = 1'b0;
        agent_acked        = 1'b0;
        model              = new();
        power_from         = 0;
        windows_over       = 0;
        amp_reads          = 0;
        amp_reads_timed    = 0;
        spec_clear();
        for (int s = 0; s < SLOTS; s++) begin
            for (int i = 0; i < HISTORY; i++) begin
                m_history[s][i]   = 0;
                thr_history[s][i] = 0;
            end
        end

        // pins
        clk_rx    = 1'b0;
        rst_rx_n  = 1'b0;
        eq_sym    = '0;
        acc_req   = 1'b0;
        acc_write = 1'b0;
        acc_addr  = '0;
        acc_wdata = '0;
        scan_en   = 1'b0;
        test_mode = 1'b0;
        scan_in   = '0;

        fork
            forever begin
                #(period_ns - high_ns) clk_rx = 1'b1;
                #(high_ns) clk_rx = 1'b0;
            end
            begin
                #(period_ns * 200_000.0);
                fail("watchdog");
            end
            forever
                cycle_step();
        join_none

        // initial reset at the minimum length
        run_cycles(4);
        checking = 1'b1;
        run_cycles(reset_cycles - 4);
        reset_pin = 1'b1;
        run_cycles(4);

        case (test_name)
            "track":         run_track();
            "acquire":       run_acquire();
            "acquire_large": run_acquire_large();
            "lock":          run_lock();
            "capture":       run_capture();
            "access":        run_access();
            "offer":         run_offer();
            "reset":         run_reset();
            "saturate":      run_saturate();
            default:         fail($sformatf("unknown test %s", test_name));
        endcase

        wait_idle();
        run_cycles(8);
        $display("%s: %0d cycles", test_name, cycle_count);
        if (!failed)
            $display("BENCH PASS");
        $finish;
    end

endmodule
