// ============================================================================
// nbic_model_pkg.sv    Bit-accurate reference model of the canceller
// ============================================================================

package nbic_model_pkg;

    import nbic_pkg::*;

    // ========================================================================
    // Integer helpers
    // ========================================================================

    // Keep the low bits and read them as a signed number
    function automatic longint wrap(longint value, int width);
        longint mask;
        longint sign;
        mask = (longint'(1) << width) - 1;
        sign = longint'(1) << (width - 1);
        return ((value & mask) ^ sign) - sign;
    endfunction

    function automatic longint wrap_unsigned(longint value, int width);
        return value & ((longint'(1) << width) - 1);
    endfunction

    function automatic longint saturate(longint value, int width);
        longint high;
        high = (longint'(1) << (width - 1)) - 1;
        if (value > high)
            return high;
        if (value < -high - 1)
            return -high - 1;
        return value;
    endfunction

    // Arithmetic shift, floor for negative values
    function automatic longint shift_right(longint value, int count);
        return value >>> count;
    endfunction

    function automatic longint magnitude(longint value);
        return value < 0 ? -value : value;
    endfunction

    function automatic longint lane(logic [BUS_W-1:0] bus, int k);
        return wrap(longint'(bus[SYM_W*k +: SYM_W]), SYM_W);
    endfunction

    // ========================================================================
    // Sine table
    // ========================================================================

    // Built from its defining formula, not from the generated include, so
    // the self-check can compare the two.
    longint sine_table [256];
    bit     sine_table_ready = 1'b0;

    function automatic longint table_entry(int index);
        if (!sine_table_ready) begin
            for (int i = 0; i < 256; i++)
                sine_table[i] = longint'($floor(2047.0 * $sin(2.0 * 3.14159265358979323846 * (real'(i) + 0.5) / 1024.0) + 0.5));
            sine_table_ready = 1'b1;
        end
        return sine_table[index];
    endfunction

    function automatic longint table_sine(longint phase);
        longint index;
        longint quadrant;
        index    = phase & 255;
        quadrant = (phase >> 8) & 3;
        case (quadrant)
            0:       return  table_entry(int'(index));
            1:       return  table_entry(int'(255 - index));
            2:       return -table_entry(int'(index));
            default: return -table_entry(int'(255 - index));
        endcase
    endfunction

    function automatic longint table_cosine(longint phase);
        return table_sine(wrap_unsigned(phase + 256, 10));
    endfunction

    // ========================================================================
    // CORDIC
    // ========================================================================

    function automatic longint angle(int i);
        return longint'($floor($atan($pow(2.0, -real'(i))) / (2.0 * 3.14159265358979323846) * 262144.0 + 0.5));
    endfunction

    function automatic void cordic_rotate(input  logic        [15:0] theta16,
                                          output logic signed [17:0] C,
                                          output logic signed [17:0] S);
        longint x;
        longint y;
        longint z;
        longint x_next;
        longint y_next;

        x = longint'(CORDIC_START);
        y = 0;
        z = longint'(theta16[13:0]) << 2;
        for (int i = 0; i < CORDIC_STEPS; i++) begin
            if (z >= 0) begin
                x_next = x - shift_right(y, i);
                y_next = y + shift_right(x, i);
                z      = wrap(z - angle(i), 20);
            end else begin
                x_next = x + shift_right(y, i);
                y_next = y - shift_right(x, i);
                z      = wrap(z + angle(i), 20);
            end
            x = wrap(x_next, 20);
            y = wrap(y_next, 20);
        end

        case (theta16[15:14])
            2'd0: begin C = 18'(x);  S = 18'(y);  end
            2'd1: begin C = 18'(-y); S = 18'(x);  end
            2'd2: begin C = 18'(-x); S = 18'(-y); end
            2'd3: begin C = 18'(y);  S = 18'(-x); end
        endcase
    endfunction

    function automatic void cordic_vector(input  logic signed [27:0] re,
                                          input  logic signed [27:0] im,
                                          output logic signed [27:0] R,
                                          output logic        [15:0] phase16);
        longint x;
        longint y;
        longint z;
        longint x_next;
        longint y_next;

        x = longint'(re);
        y = longint'(im);
        z = 0;
        if (x < 0) begin
            x = wrap(-x, 28);
            y = wrap(-y, 28);
            z = longint'(1) << 17;
        end

        for (int i = 0; i < CORDIC_STEPS; i++) begin
            if (y >= 0) begin
                x_next = x + shift_right(y, i);
                y_next = y - shift_right(x, i);
                z      = wrap(z + angle(i), 20);
            end else begin
                x_next = x - shift_right(y, i);
                y_next = y + shift_right(x, i);
                z      = wrap(z - angle(i), 20);
            end
            x = wrap(x_next, 28);
            y = wrap(y_next, 28);
        end

        R       = 28'(x);
        phase16 = 16'(z >> 2);
    endfunction

    // ========================================================================
    // Goertzel engine
    // ========================================================================

    function automatic logic [23:0] bin_frequency(logic [23:0] base, logic [23:0] step, int b);
        return 24'(wrap_unsigned(longint'(base) + longint'(b) * longint'(step), 24));
    endfunction

    function automatic logic signed [15:0] coefficient(logic [23:0] f);
        logic signed [17:0] C;
        logic signed [17:0] S;
        cordic_rotate(f[23:8], C, S);
        return 16'(saturate(shift_right(longint'(C) + 1, 1), 16));
    endfunction

    function automatic longint goertzel_update(longint xs, longint coef, longint s1, longint s2);
        return wrap(xs + shift_right(coef * s1, 14) - s2, STATE_W);
    endfunction

    function automatic logic [31:0] bin_power(longint coef, longint s0, longint s1);
        longint u;
        longint v;
        longint power;
        u = shift_right(s0, 4);
        v = shift_right(s1, 4);
        power = u * u + v * v - shift_right(coef * u, 14) * v;
        if (power < 0)
            return 32'd0;
        if (power > 64'hFFFF_FFFF)
            return 32'hFFFF_FFFF;
        return 32'(power);
    endfunction

    // Symbol n of a pass is lane n % 5 of capture word n / 5.
    function automatic void goertzel_pass(input  logic        [BUS_W-1:0] words [],
                                          input  int                      n_words,
                                          input  int                      n_bins,
                                          input  logic signed [15:0]      coef [],
                                          output logic signed [23:0]      s0 [],
                                          output logic signed [23:0]      s1 [],
                                          output logic        [31:0]      pw []);
        int     symbols;
        longint xs;
        longint state0;
        longint state1;
        longint state2;

        symbols = LANES * n_words;
        s0 = new[n_bins];
        s1 = new[n_bins];
        pw = new[n_bins];
        for (int b = 0; b < n_bins; b++) begin
            state1 = 0;
            state2 = 0;
            state0 = 0;
            for (int n = 0; n < symbols; n++) begin
                xs     = shift_right(lane(words[n / LANES], n % LANES), 4);
                state0 = goertzel_update(xs, longint'(coef[b]), state1, state2);
                if (n < symbols - 1) begin
                    state2 = state1;
                    state1 = state0;
                end
            end
            s0[b] = 24'(state0);
            s1[b] = 24'(state1);
            pw[b] = bin_power(longint'(coef[b]), state0, state1);
        end
    endfunction

    function automatic logic [31:0] average(logic [31:0] old, logic [31:0] pw, bit av, int shift);
        longint difference;
        if (!av || shift == 0)
            return pw;
        difference = longint'(pw) - longint'(old);
        return 32'(longint'(old) + shift_right(difference, shift));
    endfunction

    // ========================================================================
    // Peak picker
    // ========================================================================

    typedef struct {
        int                 bin;
        logic [31:0]        power;
        logic signed [23:0] s0;
        logic signed [23:0] s1;
    } candidate_t;

    // Strongest first, lower bin first on equal power
    function automatic void picker_front(input  logic        [31:0] averaged [],
                                         input  logic        [31:0] pw [],
                                         input  logic signed [23:0] s0 [],
                                         input  logic signed [23:0] s1 [],
                                         input  int                 n_bins,
                                         input  logic        [31:0] thr,
                                         input  bit                 av,
                                         output candidate_t         list [$]);
        candidate_t found;
        int         place;

        list = {};
        if (!av)
            return;

        for (int b = 0; b < n_bins; b++) begin
            if (averaged[b] <= thr || pw[b] <= thr)
                continue;
            if (b > 0 && averaged[b] <= averaged[b-1])
                continue;
            if (b < n_bins - 1 && averaged[b] < averaged[b+1])
                continue;

            found.bin   = b;
            found.power = averaged[b];
            found.s0    = s0[b];
            found.s1    = s1[b];
            place = list.size();
            for (int i = list.size() - 1; i >= 0; i--)
                if (found.power > list[i].power)
                    place = i;
            if (place < SLOTS) begin
                list.insert(place, found);
                if (list.size() > SLOTS)
                    void'(list.pop_back());
            end
        end
    endfunction

    function automatic void picker_amp_phase(input  logic        [23:0] f,
                                             input  logic signed [23:0] s0,
                                             input  logic signed [23:0] s1,
                                             input  logic        [15:0] amp_scale,
                                             output logic        [13:0] amp,
                                             output logic        [15:0] phase16);
        logic signed [17:0] C;
        logic signed [17:0] S;
        logic signed [27:0] re;
        logic signed [27:0] im;
        logic signed [27:0] R;
        longint             scaled;

        cordic_rotate(f[23:8], C, S);
        re = 28'(longint'(s0) - shift_right(longint'(C) * longint'(s1), 16));
        im = 28'(shift_right(longint'(S) * longint'(s1), 16));
        cordic_vector(re, im, R, phase16);
        scaled = shift_right(longint'(R) * longint'(amp_scale), 16);
        amp = 14'(scaled > 16383 ? 16383 : scaled);
    endfunction

    // ========================================================================
    // Port partition
    // ========================================================================

    localparam int REFERENCE_STAGES  = 4;
    localparam int INTERVAL_W        = 21;
    localparam int HALF_DECISION_REF = 1280;
    localparam int WEIGHT_HOLD       = 9;

    typedef struct {
        bit     active;
        longint F;
        longint I;
        longint P;
        longint WI;
        longint WQ;
        longint fe;
        longint fe5;
        longint off  [LANES];
        longint q    [LANES];
        longint c    [LANES];
        longint s    [LANES];
        longint pair [LANES];
        longint est  [LANES];
        longint cref [REFERENCE_STAGES][LANES];
        longint sref [REFERENCE_STAGES][LANES];
        longint gi   [LANES];
        longint gq   [LANES];
        longint GI;
        longint GQ;
        longint GIs;
        longint GQs;
        longint step;
        longint amp_ref;
        longint thr;
        longint mi;
        longint mq;
        longint m;
        longint m_prev;
        longint low_count;
        longint interval_count;
        bit     half_decision;
        bit     weight_hold;
    } slot_t;

    typedef struct {
        slot_t          slot [SLOTS];
        longint         r    [LANES];
        longint         e    [SLOTS][LANES];

        bit             capturing;
        longint         capture_count;
        bit             armed_seq;
        bit             cap_wen;
        longint         cap_waddr;
        logic [BUS_W-1:0] cap_wdata;
        bit             cap_done;
        bit             cap_seq;

        bit             bypass;
        logic [23:0]    pick_freq;
        logic [31:0]    pick_ampph;
        logic [23:0]    cfg_freq;
        logic [31:0]    cfg_ampph;
        bit             offer_result;
        logic [31:0]    step_reg;
        logic [31:0]    lock_reg;
        logic [13:0]    release_min;
        logic [31:0]    loop_reg;

        logic [31:0]    rdata;
    } port_state_t;

    class port_model;

        port_state_t now;

        bit          pending;
        bit          pending_write;
        logic [7:0]  pending_addr;
        logic [31:0] pending_wdata;

        function new();
            reset();
        endfunction

        // --------------------------------------------------------------------
        // Reset
        // --------------------------------------------------------------------

        // r and e have no reset in the partition; they are zeroed here only so
        // that the model starts from known values.
        function void reset();
            for (int k = 0; k < LANES; k++) begin
                now.r[k] = 0;
                for (int s = 0; s < SLOTS; s++)
                    now.e[s][k] = 0;
            end
            now = reset_state(now);
            pending = 1'b0;
        endfunction

        local function port_state_t reset_state(port_state_t state);
            for (int s = 0; s < SLOTS; s++) begin
                state.slot[s] = cleared(state.slot[s]);
                for (int k = 0; k < LANES; k++) begin
                    state.slot[s].q[k]   = 0;
                    state.slot[s].c[k]   = 0;
                    state.slot[s].s[k]   = 0;
                    state.slot[s].pair[k] = 0;
                    state.slot[s].est[k] = 0;
                    state.slot[s].gi[k]  = 0;
                    state.slot[s].gq[k]  = 0;
                    for (int stage = 0; stage < REFERENCE_STAGES; stage++) begin
                        state.slot[s].cref[stage][k] = 0;
                        state.slot[s].sref[stage][k] = 0;
                    end
                end
                state.slot[s].GI  = 0;
                state.slot[s].GQ  = 0;
                state.slot[s].GIs = 0;
                state.slot[s].GQs = 0;
                state.slot[s].thr = 0;
            end

            state.capturing     = 1'b0;
            state.capture_count = 0;
            state.armed_seq     = 1'b0;
            state.cap_wen       = 1'b0;
            state.cap_waddr     = 0;
            state.cap_wdata     = '0;
            state.cap_done      = 1'b0;
            state.cap_seq       = 1'b0;

            state.bypass        = 1'b0;
            state.pick_freq     = '0;
            state.pick_ampph    = '0;
            state.cfg_freq      = '0;
            state.cfg_ampph     = '0;
            state.offer_result  = 1'b0;
            state.step_reg      = STEP_RESET;
            state.lock_reg      = LOCK_RESET;
            state.release_min   = RELEASE_MIN_RESET;
            state.loop_reg      = LOOP_RESET;
            return state;
        endfunction

        // Release, and the hold while inactive
        local function slot_t cleared(slot_t slot);
            slot.active         = 1'b0;
            slot.F              = 0;
            slot.I              = 0;
            slot.P              = 0;
            slot.WI             = 0;
            slot.WQ             = 0;
            slot.fe             = 0;
            slot.fe5            = 0;
            for (int k = 0; k < LANES; k++)
                slot.off[k] = 0;
            slot.step           = 0;
            slot.amp_ref        = 0;
            slot.mi             = 0;
            slot.mq             = 0;
            slot.m              = 0;
            slot.m_prev         = 0;
            slot.low_count      = 0;
            slot.interval_count = 0;
            slot.half_decision  = 1'b0;
            slot.weight_hold    = 1'b0;
            return slot;
        endfunction

        // --------------------------------------------------------------------
        // Register fields
        // --------------------------------------------------------------------

        function int step_acq();       return int'(now.step_reg[4:0]);    endfunction
        function int step_track();     return int'(now.step_reg[12:8]);   endfunction
        function int lock_interval();  return int'(now.lock_reg[3:0]);    endfunction
        function int lock_tol();       return int'(now.lock_reg[11:8]);   endfunction
        function int release_shift();  return int'(now.lock_reg[19:16]);  endfunction
        function int release_count();  return int'(now.lock_reg[27:24]);  endfunction
        function int kp();             return int'(now.loop_reg[4:0]);    endfunction
        function int ki();             return int'(now.loop_reg[12:8]);   endfunction

        // --------------------------------------------------------------------
        // Lock detector decisions
        // --------------------------------------------------------------------

        function bit interval_end(slot_t slot);
            longint mask;
            mask = (longint'(1) << (lock_interval() + 6)) - 1;
            return slot.active && (slot.interval_count & mask) == mask;
        endfunction

        function bit settled(slot_t slot);
            return magnitude(slot.m - slot.m_prev) <= (slot.m >> lock_tol())
                && slot.m >= (slot.amp_ref >> 2);
        endfunction

        // The registered threshold takes this value on the next edge
        function longint release_threshold(slot_t slot);
            longint threshold;
            threshold = slot.amp_ref >> release_shift();
            return threshold > longint'(now.release_min) ? threshold : longint'(now.release_min);
        endfunction

        function bit self_release(slot_t slot);
            return interval_end(slot)
                && slot.m < slot.thr
                && slot.low_count + 1 >= longint'(release_count());
        endfunction

        // --------------------------------------------------------------------
        // Register access
        // --------------------------------------------------------------------

        static function int slot_index(logic [7:0] addr);
            logic [7:0] offset;
            logic [7:0] index;
            offset = addr - PORT_SLOT_BASE;
            index  = offset / PORT_SLOT_STRIDE;
            return int'(index);
        endfunction

        function bit offer_accepted(logic [31:0] wdata);
            int s;
            s = int'(wdata[3:0]);
            if (s >= SLOTS)
                return 1'b0;
            return !now.slot[s].active || self_release(now.slot[s]);
        endfunction

        function logic [31:0] read_register(logic [7:0] addr);
            int s;

            if (addr >= PORT_SLOT_BASE) begin
                s = slot_index(addr);
                return s < SLOTS ? read_slot(now.slot[s], 3'(addr - PORT_SLOT_BASE)) : '0;
            end

            case (addr)
                PORT_INFO:           return {16'd0, PORT_VERSION, 4'd0, 4'(SLOTS)};
                PORT_CAPTURE_STATUS: return {29'd0, now.capturing, now.cap_seq, now.cap_done};
                PORT_CONTROL:        return {31'd0, now.bypass};
                PORT_PICK_FREQ:      return {8'd0, now.pick_freq};
                PORT_PICK_AMPPH:     return now.pick_ampph;
                PORT_CFG_FREQ:       return {8'd0, now.cfg_freq};
                PORT_CFG_AMPPH:      return now.cfg_ampph;
                PORT_OFFER:          return {31'd0, now.offer_result};
                PORT_STEP:           return now.step_reg;
                PORT_LOCK:           return now.lock_reg;
                PORT_RELEASE_MIN:    return {18'd0, now.release_min};
                PORT_LOOP:           return now.loop_reg;
                default:             return '0;
            endcase
        endfunction

        function logic [31:0] read_slot(slot_t slot, logic [2:0] offset);
            logic [15:0] wi;
            logic [15:0] wq;
            wi = 16'(shift_right(slot.WI, 10));
            wq = 16'(shift_right(slot.WQ, 10));
            case (offset)
                SLOT_STATUS: return {22'd0, slot.step == longint'(step_track()), 5'(slot.step), 3'd0, slot.active};
                SLOT_FREQ:   return {8'd0, 24'(slot.F + slot.I)};
                SLOT_WEIGHT: return {wq, wi};
                SLOT_AMP:    return {2'd0, 14'(slot.amp_ref), 2'd0, 14'(slot.m)};
                SLOT_PHASE:  return {8'd0, 24'(slot.P)};
                default:     return '0;
            endcase
        endfunction

        function logic [31:0] reply(logic write, logic [7:0] addr, logic [31:0] wdata);
            if (!write)
                return read_register(addr);
            if (addr == PORT_OFFER)
                return {31'd0, offer_accepted(wdata)};
            return '0;
        endfunction

        // The access takes effect at the next step(), after which acc_rdata
        // shows the returned reply.
        function logic [31:0] execute(logic write, logic [7:0] addr, logic [31:0] wdata);
            pending       = 1'b1;
            pending_write = write;
            pending_addr  = addr;
            pending_wdata = wdata;
            return reply(write, addr, wdata);
        endfunction

        local function port_state_t write_register(port_state_t state, logic [7:0] addr, logic [31:0] wdata);
            case (addr)
                PORT_CONTROL:     state.bypass      = wdata[0];
                PORT_PICK_FREQ:   state.pick_freq   = wdata[23:0];
                PORT_PICK_AMPPH:  state.pick_ampph  = wdata & 32'hFFFF_3FFF;
                PORT_CFG_FREQ:    state.cfg_freq    = wdata[23:0];
                PORT_CFG_AMPPH:   state.cfg_ampph   = wdata & 32'hFFFF_3FFF;
                PORT_OFFER:       state.offer_result = offer_accepted(wdata);
                PORT_STEP:        state.step_reg    = wdata & 32'h0000_1F1F;
                PORT_LOCK:        state.lock_reg    = wdata & 32'h0F0F_0F0F;
                PORT_RELEASE_MIN: state.release_min = wdata[13:0];
                PORT_LOOP:        state.loop_reg    = wdata & 32'h0000_1F1F;
                default:          ;
            endcase
            return state;
        endfunction

        // --------------------------------------------------------------------
        // One clk_rx edge
        // --------------------------------------------------------------------

        function void step(logic [BUS_W-1:0] eq_sym);
            advance(eq_sym, 1'b0);
        endfunction

        // An edge with the synchronized partition reset asserted.  Only r and
        // e follow their equations, so symbols pass through uncancelled.
        function void step_reset(logic [BUS_W-1:0] eq_sym);
            advance(eq_sym, 1'b1);
        endfunction

        local function void advance(logic [BUS_W-1:0] eq_sym, bit in_reset);
            port_state_t next;
            bit          starting  [SLOTS];
            bit          releasing [SLOTS];
            bit          arm;
            int          s;
            logic [23:0] freq;
            logic [31:0] ampph;

            next = now;

            // access decode
            for (int i = 0; i < SLOTS; i++) begin
                starting[i]  = 1'b0;
                releasing[i] = self_release(now.slot[i]);
            end
            arm = pending && pending_write && pending_addr == PORT_CAPTURE_ARM;
            if (pending && pending_write && pending_addr == PORT_OFFER && offer_accepted(pending_wdata))
                starting[int'(pending_wdata[3:0])] = 1'b1;
            if (pending && pending_write && pending_addr >= PORT_SLOT_BASE
                    && 3'(pending_addr - PORT_SLOT_BASE) == SLOT_RELEASE) begin
                s = slot_index(pending_addr);
                if (s < SLOTS)
                    releasing[s] = 1'b1;
            end

            // tone slots
            freq  = pending_wdata[4] ? now.cfg_freq  : now.pick_freq;
            ampph = pending_wdata[4] ? now.cfg_ampph : now.pick_ampph;
            for (int i = 0; i < SLOTS; i++) begin
                next.slot[i] = update_slot(now.slot[i], now.e[i], releasing[i]);
                if (starting[i])
                    next.slot[i] = started(next.slot[i], freq, ampph);
            end

            // subtract and slice, one error per slot
            for (int k = 0; k < LANES; k++) begin
                next.r[k] = residual(lane(eq_sym, k), k);
                for (int i = 0; i < SLOTS; i++)
                    next.e[i][k] = slot_error(now.r[k], now.slot[i].half_decision);
            end

            // capture writes
            // An arm writes no word in its own cycle, so cap_waddr = 127 with
            // cap_wen always comes with cap_done.  Address and data load only
            // with a word.
            next.cap_wen = now.capturing && !arm;
            if (next.cap_wen) begin
                next.cap_waddr = now.capture_count;
                next.cap_wdata = residual_word();
            end
            if (arm) begin
                next.capturing     = 1'b1;
                next.capture_count = 0;
                next.armed_seq     = pending_wdata[0];
                next.cap_done      = 1'b0;
            end else if (now.capturing) begin
                next.capture_count = wrap_unsigned(now.capture_count + 1, 7);
                if (now.capture_count == longint'(CAP_WORDS) - 1) begin
                    next.capturing = 1'b0;
                    next.cap_done  = 1'b1;
                    next.cap_seq   = now.armed_seq;
                end
            end

            // register block
            if (pending) begin
                next.rdata = reply(pending_write, pending_addr, pending_wdata);
                if (pending_write)
                    next = write_register(next, pending_addr, pending_wdata);
            end
            pending = 1'b0;

            if (in_reset)
                next = reset_state(next);
            now = next;
        endfunction

        // --------------------------------------------------------------------
        // Tone slot recurrences
        // --------------------------------------------------------------------

        local function slot_t update_slot(slot_t old, longint e [LANES], bit releasing);
            slot_t  slot;
            longint wi;
            longint wq;
            longint m;

            slot = old;
            wi = shift_right(old.WI, 10);
            wq = shift_right(old.WQ, 10);

            // phase lookup and estimate products, the pair holding both
            // products and the rounding constant
            for (int k = 0; k < LANES; k++) begin
                slot.q[k]    = wrap_unsigned(old.P + old.off[k], PHASE_W) >> 14;
                slot.c[k]    = table_cosine(old.q[k]);
                slot.s[k]    = table_sine(old.q[k]);
                slot.pair[k] = wi * old.c[k] + wq * old.s[k] + (longint'(1) << 14);
                slot.est[k]  = wrap(shift_right(old.pair[k], 15), EST_W);
            end

            // reference delay and error products
            for (int k = 0; k < LANES; k++) begin
                slot.cref[0][k] = old.c[k];
                slot.sref[0][k] = old.s[k];
                for (int stage = 1; stage < REFERENCE_STAGES; stage++) begin
                    slot.cref[stage][k] = old.cref[stage-1][k];
                    slot.sref[stage][k] = old.sref[stage-1][k];
                end
                slot.gi[k] = e[k] * old.cref[REFERENCE_STAGES-1][k];
                slot.gq[k] = e[k] * old.sref[REFERENCE_STAGES-1][k];
            end
            slot.GI = 0;
            slot.GQ = 0;
            for (int k = 0; k < LANES; k++) begin
                slot.GI += old.gi[k];
                slot.GQ += old.gq[k];
            end
            slot.GI  = wrap(slot.GI, 24);
            slot.GQ  = wrap(slot.GQ, 24);
            slot.GIs = shift_right(old.GI, int'(old.step));
            slot.GQs = shift_right(old.GQ, int'(old.step));
            slot.thr = release_threshold(old);

            if (!old.active || releasing)
                return cleared(slot);

            // NCO and phase loop
            slot.fe  = wrap_unsigned(old.F + old.I, PHASE_W);
            slot.fe5 = wrap_unsigned(5 * old.fe, PHASE_W);
            for (int k = 1; k < LANES; k++)
                slot.off[k] = wrap_unsigned(k * old.fe, PHASE_W);
            slot.P = wrap_unsigned(old.P + old.fe5 - shift_right(old.WQ, kp()), PHASE_W);
            slot.I = wrap(old.I - shift_right(old.WQ + ((longint'(1) << ki()) >>> 1), ki()), PHASE_W);

            // LMS weights, held while the products of the old reference
            // and error drain from the gradient pipeline
            if (!old.weight_hold) begin
                slot.WI = saturate(old.WI + old.GIs, WEIGHT_W);
                slot.WQ = saturate(old.WQ + old.GQs, WEIGHT_W);
            end
            if (old.interval_count == longint'(WEIGHT_HOLD) - 1)
                slot.weight_hold = 1'b0;

            // lock detector, m from the registered magnitudes
            slot.mi = magnitude(wi);
            slot.mq = magnitude(wq);
            m = old.mi > old.mq ? old.mi + (old.mq >> 1) : old.mq + (old.mi >> 1);
            slot.m = m > 16383 ? 16383 : m;
            slot.interval_count = wrap_unsigned(old.interval_count + 1, INTERVAL_W);
            if (interval_end(old)) begin
                slot.half_decision = 1'b0;
                if (settled(old) && old.step < longint'(step_track()))
                    slot.step = old.step + 1;
                if (old.m < old.thr)
                    slot.low_count = wrap_unsigned(old.low_count + 1, 4);
                else
                    slot.low_count = 0;
                slot.m_prev = old.m;
            end
            return slot;
        endfunction

        // Start values win over a release on the same edge.
        local function slot_t started(slot_t slot, logic [23:0] freq, logic [31:0] ampph);
            slot               = cleared(slot);
            slot.active        = 1'b1;
            slot.F             = longint'(freq);
            slot.P             = longint'(ampph[31:16]) << 8;
            slot.step          = longint'(step_acq());
            slot.amp_ref       = longint'(ampph[13:0]);
            slot.half_decision = slot.amp_ref >= longint'(HALF_DECISION_REF);
            slot.weight_hold   = 1'b1;
            return slot;
        endfunction

        // --------------------------------------------------------------------
        // Subtract and slice
        // --------------------------------------------------------------------

        local function longint residual(longint x, int k);
            longint total;
            if (now.bypass)
                return x;
            total = x;
            for (int i = 0; i < SLOTS; i++)
                total -= now.slot[i].est[k];
            return saturate(total, SYM_W);
        endfunction

        static function longint slice(longint r);
            if (r < -longint'(SLICE_EDGE))
                return -longint'(SLICE_OUTER);
            if (r < 0)
                return -longint'(SLICE_INNER);
            if (r < longint'(SLICE_EDGE))
                return longint'(SLICE_INNER);
            return longint'(SLICE_OUTER);
        endfunction

        // A large tone spends its first lock interval on half the decision.
        // The full decision would reverse the error of a tone between 96 and
        // 144 LSB, and the residual alone would leave the data in the update.
        static function longint slot_error(longint r, bit half_decision);
            if (half_decision)
                return r - shift_right(slice(r), 1);
            return r - slice(r);
        endfunction

        local function logic [BUS_W-1:0] residual_word();
            logic [BUS_W-1:0] word;
            for (int k = 0; k < LANES; k++)
                word[SYM_W*k +: SYM_W] = SYM_W'(now.r[k]);
            return word;
        endfunction

        // --------------------------------------------------------------------
        // Outputs and debug views
        // --------------------------------------------------------------------

        function logic [BUS_W-1:0] fec_sym();    return residual_word();    endfunction
        function logic             cap_wen();    return now.cap_wen;        endfunction
        function logic [6:0]       cap_waddr();  return 7'(now.cap_waddr);  endfunction
        function logic [BUS_W-1:0] cap_wdata();  return now.cap_wdata;      endfunction
        function logic             cap_done();   return now.cap_done;       endfunction
        function logic             cap_seq();    return now.cap_seq;        endfunction
        function logic             capturing();  return now.capturing;      endfunction
        function logic [31:0]      acc_rdata();  return now.rdata;          endfunction

        function logic               slot_active(int s);  return now.slot[s].active;        endfunction
        function logic        [23:0] slot_F(int s);       return 24'(now.slot[s].F);        endfunction
        function logic signed [23:0] slot_I(int s);       return 24'(now.slot[s].I);        endfunction
        function logic        [23:0] slot_P(int s);       return 24'(now.slot[s].P);        endfunction
        function logic signed [23:0] slot_WI(int s);      return 24'(now.slot[s].WI);       endfunction
        function logic signed [23:0] slot_WQ(int s);      return 24'(now.slot[s].WQ);       endfunction
        function logic         [4:0] slot_step(int s);    return 5'(now.slot[s].step);      endfunction
        function logic        [13:0] slot_m(int s);       return 14'(now.slot[s].m);        endfunction
        function logic        [13:0] slot_ref(int s);     return 14'(now.slot[s].amp_ref);  endfunction
        function logic signed [11:0] slot_est(int s, int k);  return 12'(now.slot[s].est[k]);  endfunction
        function logic signed  [9:0] error(int s, int k); return 10'(now.e[s][k]);          endfunction

    endclass

endpackage
