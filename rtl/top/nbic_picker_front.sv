// ============================================================================
// nbic_picker_front.sv    Local power maxima of one engine pass
// ============================================================================

module nbic_picker_front
    import nbic_pkg::*;
(
    input  logic                            clk,
    input  logic                            rst_n,
    input  logic [POWER_W-1:0]              threshold,

    input  logic                            pass_start,
    input  logic [2:0]                      pass_port,

    input  logic                            stream_valid,
    input  logic                            stream_enable,
    input  logic                            stream_last,
    input  logic [7:0]                      stream_bin,
    input  logic [POWER_W-1:0]              stream_power,
    input  logic [POWER_W-1:0]              stream_average,
    input  logic [STATE_W-1:0]              stream_s0,
    input  logic [STATE_W-1:0]              stream_s1,

    output logic                            list_valid,
    output logic [2:0]                      list_port,
    output logic [SLOTS-1:0]                list_entry_valid,
    output logic [SLOTS-1:0][7:0]           list_bin,
    output logic [SLOTS-1:0][STATE_W-1:0]   list_s0,
    output logic [SLOTS-1:0][STATE_W-1:0]   list_s1,
    input  logic                            list_take
);

    typedef struct packed {
        logic [7:0]         bin;
        logic [POWER_W-1:0] average;
        logic [STATE_W-1:0] s0;
        logic [STATE_W-1:0] s1;
    } peak_t;

    logic [POWER_W-1:0]     threshold_copy;
    peak_t                  pending;
    logic                   pending_ok;
    logic                   flush;
    peak_t                  beat;
    logic                   beat_ok;
    logic                   insert;
    peak_t [SLOTS-1:0]      entry;
    logic  [SLOTS-1:0]      entry_valid;
    peak_t [SLOTS:0]        stack;
    logic  [SLOTS-1:0]      beats;
    logic  [SLOTS:0]        beats_before;
    logic  [SLOTS-1:0]      valid_grown;

    // Each front end keeps its own copy of the threshold, which changes only
    // at a sweep start, to keep the long wire from the register file out of
    // the qualification path. The copy loads only while this engine's stream
    // is enabled, which is the only time it is used, so that synthesis cannot
    // merge the two copies into one.
    always_ff @(posedge clk) begin
        if (stream_enable) begin
            threshold_copy <= threshold;
        end
    end

    assign beat.bin     = stream_bin;
    assign beat.average = stream_average;
    assign beat.s0      = stream_s0;
    assign beat.s1      = stream_s1;

    // A bin qualifies on its own and on its lower neighbour here, and on its
    // upper neighbour when the next beat arrives.
    assign beat_ok = stream_enable
                     && (stream_average > threshold_copy)
                     && (stream_power > threshold_copy)
                     && ((stream_bin == '0) || (stream_average > pending.average));

    assign insert = pending_ok
                    && (flush || (stream_valid && (pending.average >= stream_average)));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending_ok <= 1'b0;
            flush      <= 1'b0;
        end else begin
            flush <= stream_valid && stream_last;
            if (pass_start || flush) begin
                pending_ok <= 1'b0;
            end else if (stream_valid) begin
                pending_ok <= beat_ok;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (stream_valid) begin
            pending <= beat;
        end
    end

    // Sorted insertion, strongest first, ties keep the lower bin
    assign stack        = {entry, pending};
    assign beats_before = {beats, 1'b0};
    assign valid_grown  = SLOTS'({entry_valid, 1'b1});

    always_comb begin
        for (int i = 0; i < SLOTS; i++) begin
            beats[i] = !entry_valid[i] || (pending.average > entry[i].average);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= '0;
        end else if (pass_start) begin
            entry_valid <= '0;
        end else if (insert) begin
            entry_valid <= valid_grown;
        end
    end

    always_ff @(posedge clk) begin
        if (insert) begin
            for (int i = 0; i < SLOTS; i++) begin
                if (beats[i]) begin
                    entry[i] <= beats_before[i] ? stack[i] : pending;
                end
            end
        end
    end

    // Hand-off
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            list_valid <= 1'b0;
        end else if (flush) begin
            list_valid <= 1'b1;
        end else if (list_take) begin
            list_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (pass_start) begin
            list_port <= pass_port;
        end
    end

    always_comb begin
        for (int i = 0; i < SLOTS; i++) begin
            list_bin[i] = entry[i].bin;
            list_s0[i]  = entry[i].s0;
            list_s1[i]  = entry[i].s1;
        end
    end

    assign list_entry_valid = entry_valid;

endmodule
