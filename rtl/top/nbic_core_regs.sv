// ============================================================================
// nbic_core_regs.sv    Core register file, grid shadows and counters
// ============================================================================

module nbic_core_regs
    import nbic_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst_n,

    input  logic                   request,
    input  logic                   write,
    input  logic [7:0]             address,
    input  logic [31:0]            data,
    output logic                   done,
    output logic [31:0]            rdata,

    input  logic                   header_error,
    input  logic                   offer_made,
    input  logic                   offer_accepted,

    output logic                   run,
    output logic                   single,
    output logic                   load_pending,
    input  logic                   load_take,
    input  logic                   sweep_start,
    input  logic                   sweeping,
    input  logic                   loading,
    input  logic [15:0]            sweep_count,
    input  logic [31:0]            sweep_cycles,

    output logic [PHASE_W-1:0]     grid_base,
    output logic [PHASE_W-1:0]     grid_step,
    output logic [7:0]             pass_words,
    output logic [7:0]             bin_last,
    output logic [2:0]             average_shift,
    output logic [POWER_W-1:0]     peak_threshold,
    output logic [PHASE_W-1:0]     peak_distance,
    output logic [15:0]            amp_scale,
    output logic [PORTS-1:0]       port_enable,

    input  logic [PORTS-1:0]       port_skipped,
    input  logic [PORTS-1:0]       port_average_valid,
    input  logic [PORTS-1:0]       port_lost,
    input  logic [PORTS-1:0]       port_in_reset,

    output logic                   power_request,
    output logic [2:0]             power_port,
    output logic [7:0]             power_bin,
    input  logic                   power_done,
    input  logic [POWER_W-1:0]     power_data
);

    // ------------------------------------------------------------------------
    // Programmed values
    // ------------------------------------------------------------------------
    logic [PHASE_W-1:0]  shadow_base;
    logic [PHASE_W-1:0]  shadow_step;
    logic [7:0]          shadow_words;
    logic [7:0]          shadow_bins;
    logic [2:0]          set_shift;
    logic [POWER_W-1:0]  set_threshold;
    logic [PHASE_W-1:0]  set_distance;
    logic [15:0]         set_scale;
    logic [PORTS-1:0]    set_enable;
    logic [15:0]         header_errors;
    logic                header_error_seen;
    logic [15:0]         offers_made;
    logic [15:0]         offers_accepted;
    logic [31:0]         port_state;
    logic                execute;
    logic                write_now;
    logic                power_read;
    logic                grid_write;
    logic [7:0]          words_limited;
    logic [7:0]          bins_limited;

    assign power_read = (address == CORE_BIN_POWER) && !write;
    assign execute    = request && !done && !power_read;
    assign write_now  = execute && write;
    assign grid_write = write_now && ((address == CORE_GRID_BASE) || (address == CORE_GRID_STEP)
                                      || (address == CORE_PASS_WORDS) || (address == CORE_BIN_COUNT));

    // Out-of-range pass and bin counts are stored as the nearest legal value
    always_comb begin
        if (data[7:0] == '0) begin
            words_limited = 8'd1;
        end else if (data[7:0] > 8'd128) begin
            words_limited = 8'd128;
        end else begin
            words_limited = data[7:0];
        end
        if (data[7:0] < BIN_COUNT_MIN) begin
            bins_limited = BIN_COUNT_MIN;
        end else begin
            bins_limited = data[7:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            single <= 1'b0;
        end else begin
            single <= write_now && (address == CORE_SWEEP_CTRL) && data[1];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            run           <= 1'b0;
            shadow_base   <= GRID_BASE_RESET;
            shadow_step   <= GRID_STEP_RESET;
            shadow_words  <= PASS_WORDS_RESET;
            shadow_bins   <= BIN_COUNT_RESET;
            set_shift     <= AVG_SHIFT_RESET;
            set_threshold <= PEAK_THRESHOLD_RESET;
            set_distance  <= PEAK_DISTANCE_RESET;
            set_scale     <= AMP_SCALE_RESET;
            set_enable    <= PORT_ENABLE_RESET;
            power_port    <= '0;
            power_bin     <= '0;
        end else begin
            if (write_now && (address == CORE_SWEEP_CTRL)) begin
                run <= data[0];
            end
            if (write_now && (address == CORE_GRID_BASE)) begin
                shadow_base <= data[PHASE_W-1:0];
            end
            if (write_now && (address == CORE_GRID_STEP)) begin
                shadow_step <= data[PHASE_W-1:0];
            end
            if (write_now && (address == CORE_PASS_WORDS)) begin
                shadow_words <= words_limited;
            end
            if (write_now && (address == CORE_BIN_COUNT)) begin
                shadow_bins <= bins_limited;
            end
            if (write_now && (address == CORE_AVG_SHIFT)) begin
                set_shift <= data[2:0];
            end
            if (write_now && (address == CORE_PEAK_THRESHOLD)) begin
                set_threshold <= data;
            end
            if (write_now && (address == CORE_PEAK_DISTANCE)) begin
                set_distance <= data[PHASE_W-1:0];
            end
            if (write_now && (address == CORE_AMP_SCALE)) begin
                set_scale <= data[15:0];
            end
            if (write_now && (address == CORE_PORT_ENABLE)) begin
                set_enable <= data[PORTS-1:0];
            end
            if (write_now && (address == CORE_BIN_SELECT)) begin
                power_port <= data[10:8];
                power_bin  <= data[7:0];
            end
        end
    end

    // A load follows every reset release, so load_pending resets to 1
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            load_pending <= 1'b1;
        end else if (grid_write) begin
            load_pending <= 1'b1;
        end else if (load_take) begin
            load_pending <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Active grid and sweep settings
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            grid_base  <= GRID_BASE_RESET;
            grid_step  <= GRID_STEP_RESET;
            pass_words <= PASS_WORDS_RESET;
            bin_last   <= BIN_COUNT_RESET;
        end else if (load_take) begin
            grid_base  <= shadow_base;
            grid_step  <= shadow_step;
            pass_words <= shadow_words;
            bin_last   <= shadow_bins;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            average_shift  <= AVG_SHIFT_RESET;
            peak_threshold <= PEAK_THRESHOLD_RESET;
            peak_distance  <= PEAK_DISTANCE_RESET;
            amp_scale      <= AMP_SCALE_RESET;
            port_enable    <= PORT_ENABLE_RESET;
        end else if (sweep_start) begin
            average_shift  <= set_shift;
            peak_threshold <= set_threshold;
            peak_distance  <= set_distance;
            amp_scale      <= set_scale;
            port_enable    <= set_enable;
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------
    // A sync error is decoded from the cfg_in pins late in the cycle, so it
    // is registered before it reaches the counter and its clock gate.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            header_error_seen <= 1'b0;
        end else begin
            header_error_seen <= header_error;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            header_errors   <= '0;
            offers_made     <= '0;
            offers_accepted <= '0;
        end else begin
            if (header_error_seen && (header_errors != '1)) begin
                header_errors <= header_errors + 16'd1;
            end
            if (offer_made && (offers_made != '1)) begin
                offers_made <= offers_made + 16'd1;
            end
            if (offer_accepted && (offers_accepted != '1)) begin
                offers_accepted <= offers_accepted + 16'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reads
    // ------------------------------------------------------------------------
    always_comb begin
        for (int p = 0; p < PORTS; p++) begin
            port_state[4*p +: 4] = {port_skipped[p], port_average_valid[p], port_lost[p], port_in_reset[p]};
        end
    end

    assign power_request = request && power_read && !done;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done <= 1'b0;
        end else begin
            done <= execute || (power_request && power_done);
        end
    end

    always_ff @(posedge clk) begin
        if (power_request && power_done) begin
            rdata <= power_data;
        end else if (write_now) begin
            rdata <= '0;
        end else if (execute) begin
            case (address)
                CORE_ID:             rdata <= ID_VALUE;
                CORE_SWEEP_CTRL:     rdata <= {31'd0, run};
                CORE_SWEEP_STATUS:   rdata <= {sweep_count, 14'd0, loading, sweeping};
                CORE_SWEEP_CYCLES:   rdata <= sweep_cycles;
                CORE_GRID_BASE:      rdata <= 32'(shadow_base);
                CORE_GRID_STEP:      rdata <= 32'(shadow_step);
                CORE_PASS_WORDS:     rdata <= 32'(shadow_words);
                CORE_BIN_COUNT:      rdata <= 32'(shadow_bins);
                CORE_AVG_SHIFT:      rdata <= 32'(set_shift);
                CORE_PEAK_THRESHOLD: rdata <= set_threshold;
                CORE_PEAK_DISTANCE:  rdata <= 32'(set_distance);
                CORE_AMP_SCALE:      rdata <= 32'(set_scale);
                CORE_PORT_ENABLE:    rdata <= 32'(set_enable);
                CORE_PORT_STATE:     rdata <= port_state;
                CORE_HEADER_ERRORS:  rdata <= 32'(header_errors);
                CORE_OFFERS:         rdata <= {offers_made, offers_accepted};
                CORE_BIN_SELECT:     rdata <= {21'd0, power_port, power_bin};
                default:             rdata <= '0;
            endcase
        end
    end

endmodule
