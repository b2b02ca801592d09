// ============================================================================
// nbic_top_tb_packets.svh    Configuration packet driver and reply checker
// ============================================================================

    // ------------------------------------------------------------------------
    // Stream state
    // ------------------------------------------------------------------------
    localparam logic [3:0]  STATUS_ABORTED  = 4'hF;
    localparam logic [31:0] PORT_INFO_VALUE = {16'd0, PORT_VERSION, 4'd0, 4'(SLOTS)};

    logic [7:0]      next_tag        = 8'h00;
    int unsigned     core_resets     = 0;
    logic [31:0]     reply_words [$];
    bit              reply_stall     = 1'b0;
    bit              word_gaps       = 1'b0;
    int unsigned     reply_limit     = 4000;
    longint unsigned last_word_cycle = 0;
    longint unsigned header_cycle    = 0;
    bit              stream_checks   = 1'b0;
    bit              trace           = 1'b0;

    // ------------------------------------------------------------------------
    // Reply collector and reset gating check
    // ------------------------------------------------------------------------
    always @(posedge clk_core) begin
        core_cycle = core_cycle + 1;

        if (stream_checks && !rst_core_n && (cfg_in_ready !== 1'b0 || cfg_out_valid !== 1'b0)) begin
            fail($sformatf("cfg_in_ready %b cfg_out_valid %b while rst_core_n is low", cfg_in_ready, cfg_out_valid));
        end
        if (stream_checks && rst_core_n && ($isunknown(cfg_in_ready) || $isunknown(cfg_out_valid))) begin
            fail("unknown handshake output after reset");
        end

        if (cfg_out_valid === 1'b1 && cfg_out_ready) begin
            reply_words.push_back(cfg_out_data);
        end

        if (reply_stall) begin
            cfg_out_ready <= ($urandom_range(3) != 0);
        end else begin
            cfg_out_ready <= 1'b1;
        end
    end

    task automatic wait_core(input int unsigned cycles);
        repeat (cycles) @(posedge clk_core);
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    // A partial reply is dropped with the reset, because the core sends whole
    // replies only after it.
    // A reset that would fall on a clk_core edge is moved off it, because the
    // order of the two within one time step is not defined.
    task automatic assert_core_reset();
        if ($realtime == core_edge_time) begin
            #(0.3 * core_period_ns);
        end
        rst_core_n = 1'b0;
        core_resets = core_resets + 1;
        reply_words.delete();
    endtask

    task automatic pulse_core_reset(input realtime length_ns);
        assert_core_reset();
        #(length_ns);
        rst_core_n = 1'b1;
    endtask

    task automatic pulse_port_reset(input int p, input realtime length_ns);
        rst_rx_n[p] = 1'b0;
        #(length_ns);
        rst_rx_n[p] = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Words
    // ------------------------------------------------------------------------
    // The stream is driven at the falling edge, clear of the sampling edge
    realtime drive_time = -1.0;

    task automatic drive_edge();
        if ($realtime != drive_time) begin
            @(negedge clk_core);
            drive_time = $realtime;
        end
    endtask

    task automatic send_word(input logic [31:0] word, input int unsigned resets_before, output bit aborted);
        aborted = 1'b0;
        if (word_gaps) begin
            repeat ($urandom_range(2)) @(posedge clk_core);
        end
        drive_edge();
        if (core_resets != resets_before) begin
            aborted = 1'b1;
            return;
        end

        cfg_in_data  = word;
        cfg_in_valid = 1'b1;
        forever begin
            @(posedge clk_core);
            if (core_resets != resets_before) begin
                aborted = 1'b1;
                break;
            end
            if (cfg_in_ready === 1'b1) begin
                break;
            end
        end
        last_word_cycle = core_cycle;
        @(negedge clk_core);
        drive_time = $realtime;
        cfg_in_valid = 1'b0;
    endtask

    // Words that are not headers are dropped and counted by the core
    task automatic send_junk(input int unsigned count);
        bit aborted;
        logic [31:0] word;
        for (int i = 0; i < count; i++) begin
            word = $urandom;
            if (word[31:24] == HEADER_SYNC) begin
                word[31:24] = 8'h00;
            end
            send_word(word, core_resets, aborted);
        end
    endtask

    task automatic take_reply(input logic [3:0] target, input logic [7:0] tag, input logic [7:0] address,
                              input int unsigned resets_before,
                              output logic [3:0] status, output logic [31:0] data, output bit aborted);
        int unsigned waited = 0;
        logic [31:0] head;

        aborted = 1'b0;
        while (reply_words.size() < 2) begin
            @(posedge clk_core);
            if (core_resets != resets_before) begin
                aborted = 1'b1;
                status  = STATUS_ABORTED;
                data    = '0;
                return;
            end
            waited = waited + 1;
            if (waited > reply_limit) begin
                fail($sformatf("no reply to tag %0d target %0d address %h", tag, target, address));
            end
        end

        head = reply_words.pop_front();
        data = reply_words.pop_front();
        if (head[31:24] != REPLY_SYNC || head[19:16] != target || head[15:8] != tag || head[7:0] != address) begin
            fail($sformatf("reply header %h for target %0d tag %0d address %h", head, target, tag, address));
        end
        status = head[23:20];
    endtask

    // ------------------------------------------------------------------------
    // Packet driver
    // ------------------------------------------------------------------------
    // One process owns both streams and checks every reply. Callers hand it
    // one packet at a time, which keeps background traffic and the test in
    // order, and keeps the driver and its checks in one place in the build.
    localparam logic [3:0] STATUS_ANY = 4'hE;

    bit              request_write    = 1'b0;
    logic [3:0]      request_target   = '0;
    logic [7:0]      request_address  = '0;
    logic [31:0]     request_data     = '0;
    logic [3:0]      request_status   = STATUS_ANY;
    bit              request_compare  = 1'b0;
    logic [31:0]     request_expected = '0;
    logic [31:0]     request_mask     = '0;
    logic [3:0]      answer_status    = '0;
    logic [31:0]     answer_data      = '0;
    int unsigned     requests_sent    = 0;
    int unsigned     requests_done    = 0;
    bit              driver_busy      = 1'b0;

    function automatic string place(input bit write, input logic [3:0] target, input logic [7:0] address);
        string kind;
        kind = "read";
        if (write) begin
            kind = "write";
        end
        if (target == TARGET_CORE) begin
            return $sformatf("%s core %h", kind, address);
        end
        return $sformatf("%s target %0d %h", kind, target, address);
    endfunction

    initial begin : packet_driver
        int unsigned resets_before;
        logic [7:0]  tag;
        logic [31:0] header;
        bit          aborted;

        forever begin
            wait (requests_sent != requests_done);
            resets_before = core_resets;
            tag = next_tag;
            next_tag = next_tag + 1;
            header = {HEADER_SYNC, request_write, request_target, 3'($urandom), tag, request_address};
            answer_status = STATUS_ABORTED;
            answer_data = '0;

            send_word(header, resets_before, aborted);
            header_cycle = last_word_cycle;
            if (!aborted && request_write) begin
                send_word(request_data, resets_before, aborted);
            end
            if (!aborted) begin
                take_reply(request_target, tag, request_address, resets_before, answer_status, answer_data, aborted);
            end

            if (trace) begin
                $display("%0d: %s data %h: status %0d data %h", core_cycle,
                         place(request_write, request_target, request_address), request_data, answer_status, answer_data);
            end
            if (request_status != STATUS_ANY && answer_status != request_status) begin
                fail($sformatf("%s status %0d, expected %0d", place(request_write, request_target, request_address),
                               answer_status, request_status));
            end
            if (request_compare && (answer_data & request_mask) !== (request_expected & request_mask)) begin
                fail($sformatf("%s gives %h, expected %h (mask %h)", place(request_write, request_target, request_address),
                               answer_data, request_expected, request_mask));
            end
            requests_done = requests_sent;
        end
    end

    task automatic access(input bit write, input logic [3:0] target, input logic [7:0] address,
                          input logic [31:0] wdata, input logic [3:0] expected_status, input bit compare,
                          input logic [31:0] expected, input logic [31:0] mask,
                          output logic [3:0] status, output logic [31:0] rdata);
        while (driver_busy) begin
            wait (!driver_busy);
        end
        driver_busy = 1'b1;
        request_write    = write;
        request_target   = target;
        request_address  = address;
        request_data     = wdata;
        request_status   = expected_status;
        request_compare  = compare;
        request_expected = expected;
        request_mask     = mask;
        requests_sent    = requests_sent + 1;
        wait (requests_done == requests_sent);
        status = answer_status;
        rdata  = answer_data;
        driver_busy = 1'b0;
    endtask

    // Unchecked packet
    task automatic packet(input bit write, input logic [3:0] target, input logic [7:0] address,
                          input logic [31:0] wdata, output logic [3:0] status, output logic [31:0] rdata);
        access(write, target, address, wdata, STATUS_ANY, 1'b0, '0, '0, status, rdata);
    endtask

    task automatic read_expect_status(input logic [3:0] target, input logic [7:0] address,
                                      input logic [3:0] expected, output logic [31:0] data);
        logic [3:0] status;
        access(1'b0, target, address, '0, expected, 1'b0, '0, '0, status, data);
    endtask

    task automatic write_expect_status(input logic [3:0] target, input logic [7:0] address, input logic [31:0] data,
                                       input logic [3:0] expected, output logic [31:0] reply);
        logic [3:0] status;
        access(1'b1, target, address, data, expected, 1'b0, '0, '0, status, reply);
    endtask

    // ------------------------------------------------------------------------
    // Register helpers
    // ------------------------------------------------------------------------
    task automatic core_read(input logic [7:0] address, output logic [31:0] data);
        logic [3:0] status;
        access(1'b0, TARGET_CORE, address, '0, STATUS_OK, 1'b0, '0, '0, status, data);
    endtask

    task automatic core_write(input logic [7:0] address, input logic [31:0] data);
        logic [3:0]  status;
        logic [31:0] reply;
        access(1'b1, TARGET_CORE, address, data, STATUS_OK, 1'b1, '0, '1, status, reply);
    endtask

    task automatic core_check(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
        logic [3:0]  status;
        logic [31:0] data;
        access(1'b0, TARGET_CORE, address, '0, STATUS_OK, 1'b1, expected, mask, status, data);
    endtask

    task automatic port_read(input int p, input logic [7:0] address, output logic [31:0] data);
        logic [3:0] status;
        access(1'b0, 4'(p), address, '0, STATUS_OK, 1'b0, '0, '0, status, data);
    endtask

    // Only an OFFER write has a nonzero reply
    task automatic port_write(input int p, input logic [7:0] address, input logic [31:0] data);
        logic [3:0]  status;
        logic [31:0] reply;
        access(1'b1, 4'(p), address, data, STATUS_OK, address != PORT_OFFER, '0, '1, status, reply);
    endtask

    task automatic port_check(input int p, input logic [7:0] address, input logic [31:0] expected);
        logic [3:0]  status;
        logic [31:0] data;
        access(1'b0, 4'(p), address, '0, STATUS_OK, 1'b1, expected, '1, status, data);
    endtask

    function automatic logic [7:0] slot_address(input int slot, input logic [2:0] field);
        return PORT_SLOT_BASE + 8'(slot) * PORT_SLOT_STRIDE + 8'(field);
    endfunction

    // Offer from the CFG staging set, giving the accepted bit
    task automatic cfg_offer(input int p, input int slot, input logic [23:0] frequency,
                             input logic [13:0] amplitude, input logic [15:0] phase, output bit accepted);
        logic [31:0] reply;
        port_write(p, PORT_CFG_FREQ, {8'h00, frequency});
        port_write(p, PORT_CFG_AMPPH, {phase, 2'b00, amplitude});
        write_expect_status(4'(p), PORT_OFFER, {27'd0, 1'b1, 4'(slot)}, STATUS_OK, reply);
        accepted = reply[0];
    endtask

    // Every port register that a reset returns to its reset value. A sweep
    // that runs after the reset may have captured the port again.
    task automatic do_check_port_reset_values(input int p, input bit idle);
        port_check(p, PORT_INFO, PORT_INFO_VALUE);
        if (idle) begin
            port_check(p, PORT_CAPTURE_STATUS, 32'd0);
        end
        port_check(p, PORT_CONTROL, 32'd0);
        port_check(p, PORT_PICK_FREQ, 32'd0);
        port_check(p, PORT_PICK_AMPPH, 32'd0);
        port_check(p, PORT_CFG_FREQ, 32'd0);
        port_check(p, PORT_CFG_AMPPH, 32'd0);
        port_check(p, PORT_OFFER, 32'd0);
        port_check(p, PORT_STEP, STEP_RESET);
        port_check(p, PORT_LOCK, LOCK_RESET);
        port_check(p, PORT_RELEASE_MIN, {18'd0, RELEASE_MIN_RESET});
        port_check(p, PORT_LOOP, LOOP_RESET);
        for (int s = 0; s < SLOTS; s++) begin
            port_check(p, slot_address(s, SLOT_STATUS), 32'd0);
            port_check(p, slot_address(s, SLOT_FREQ), 32'd0);
            port_check(p, slot_address(s, SLOT_WEIGHT), 32'd0);
            port_check(p, slot_address(s, SLOT_AMP), 32'd0);
            port_check(p, slot_address(s, SLOT_PHASE), 32'd0);
        end
    endtask

    // Core registers after a core reset, with the load phase possibly running
    task automatic do_check_core_reset_values();
        core_check(CORE_ID, ID_VALUE);
        core_check(CORE_SWEEP_CTRL, 32'd0);
        core_check(CORE_SWEEP_STATUS, 32'd0, 32'hFFFF_FFFD);
        core_check(CORE_SWEEP_CYCLES, 32'd0);
        core_check(CORE_GRID_BASE, {8'd0, GRID_BASE_RESET});
        core_check(CORE_GRID_STEP, {8'd0, GRID_STEP_RESET});
        core_check(CORE_PASS_WORDS, {24'd0, PASS_WORDS_RESET});
        core_check(CORE_BIN_COUNT, {24'd0, BIN_COUNT_RESET});
        core_check(CORE_AVG_SHIFT, {29'd0, AVG_SHIFT_RESET});
        core_check(CORE_PEAK_THRESHOLD, PEAK_THRESHOLD_RESET);
        core_check(CORE_PEAK_DISTANCE, {8'd0, PEAK_DISTANCE_RESET});
        core_check(CORE_AMP_SCALE, {16'd0, AMP_SCALE_RESET});
        core_check(CORE_PORT_ENABLE, {24'd0, PORT_ENABLE_RESET});
        core_check(CORE_HEADER_ERRORS, 32'd0);
        core_check(CORE_OFFERS, 32'd0);
        core_check(CORE_BIN_SELECT, 32'd0);
    endtask
