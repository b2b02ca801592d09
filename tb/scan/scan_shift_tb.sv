// ============================================================================
// scan_shift_tb.sv    Scan chain length and inversion by shifting
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef NBIC_TOP
    localparam int CHAINS = 36;
`else
    localparam int CHAINS = 4;
`endif
    localparam int MARKER_BITS = 8;

    logic              scan_clk = 1'b0;
    logic [CHAINS-1:0] chain_in = '0;
    wire  [CHAINS-1:0] chain_out;

    always #5 scan_clk = ~scan_clk;

    // ------------------------------------------------------------------------
    // Design in shift mode
    // ------------------------------------------------------------------------
    // Every reset pin is held asserted and every functional input at 0. Only
    // the scan path matters while scan_en is 1.
`ifdef NBIC_TOP
    nbic_top dut (
        .clk_core      (1'b0),
        .rst_core_n    (1'b0),
        .clk_rx0       (1'b0), .clk_rx1 (1'b0), .clk_rx2 (1'b0), .clk_rx3 (1'b0),
        .clk_rx4       (1'b0), .clk_rx5 (1'b0), .clk_rx6 (1'b0), .clk_rx7 (1'b0),
        .rst_rx0_n     (1'b0), .rst_rx1_n (1'b0), .rst_rx2_n (1'b0), .rst_rx3_n (1'b0),
        .rst_rx4_n     (1'b0), .rst_rx5_n (1'b0), .rst_rx6_n (1'b0), .rst_rx7_n (1'b0),
        .eq0_sym       ('0), .eq1_sym ('0), .eq2_sym ('0), .eq3_sym ('0),
        .eq4_sym       ('0), .eq5_sym ('0), .eq6_sym ('0), .eq7_sym ('0),
        .fec0_sym      (), .fec1_sym (), .fec2_sym (), .fec3_sym (),
        .fec4_sym      (), .fec5_sym (), .fec6_sym (), .fec7_sym (),
        .cfg_in_data   ('0),
        .cfg_in_valid  (1'b0),
        .cfg_in_ready  (),
        .cfg_out_data  (),
        .cfg_out_valid (),
        .cfg_out_ready (1'b0),
        .scan_clk      (scan_clk),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_core_in  (chain_in[3:0]),
        .scan_core_out (chain_out[3:0]),
        .scan_rx0_in   (chain_in[7:4]),   .scan_rx0_out (chain_out[7:4]),
        .scan_rx1_in   (chain_in[11:8]),  .scan_rx1_out (chain_out[11:8]),
        .scan_rx2_in   (chain_in[15:12]), .scan_rx2_out (chain_out[15:12]),
        .scan_rx3_in   (chain_in[19:16]), .scan_rx3_out (chain_out[19:16]),
        .scan_rx4_in   (chain_in[23:20]), .scan_rx4_out (chain_out[23:20]),
        .scan_rx5_in   (chain_in[27:24]), .scan_rx5_out (chain_out[27:24]),
        .scan_rx6_in   (chain_in[31:28]), .scan_rx6_out (chain_out[31:28]),
        .scan_rx7_in   (chain_in[35:32]), .scan_rx7_out (chain_out[35:32])
    );

    function automatic string chain_name(int chain);
        if (chain < 4) return $sformatf("scan_core_in[%0d]", chain);
        return $sformatf("scan_rx%0d_in[%0d]", (chain - 4) / 4, chain % 4);
    endfunction
`else
    nbic_port dut (
        .clk_rx    (scan_clk),
        .rst_rx_n  (1'b0),
        .eq_sym    ('0),
        .fec_sym   (),
        .cap_wen   (),
        .cap_waddr (),
        .cap_wdata (),
        .acc_req   (1'b0),
        .acc_write (1'b0),
        .acc_addr  ('0),
        .acc_wdata ('0),
        .acc_ack   (),
        .acc_rdata (),
        .cap_done  (),
        .cap_seq   (),
        .test_mode (1'b1),
        .scan_en   (1'b1),
        .scan_in   (chain_in),
        .scan_out  (chain_out)
    );

    function automatic string chain_name(int chain);
        return $sformatf("scan_in[%0d]", chain);
    endfunction
`endif

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------
    // The marker goes in first and 0s follow. Every flop starts unknown, so
    // the first known output is the marker's first bit, exactly a chain
    // length later, and a chain that never clears stays unknown. Each
    // marker carries its chain's number, so crossed chains are seen.
    int                window;
    logic [CHAINS-1:0] observed [$];

    function automatic logic [MARKER_BITS-1:0] marker(int chain);
        return {1'b1, 6'(chain), 1'b1};
    endfunction

    initial begin
        if (!$value$plusargs("window=%d", window)) begin
            $display("scan_shift: +window is required");
            $fatal(1);
        end

        for (int cycle = 0; cycle < window; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                chain_in[chain] = cycle < MARKER_BITS ? marker(chain) >> cycle : 1'b0;
            end
            #4;
            observed.push_back(chain_out);
            @(posedge scan_clk);
            #1;
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            report(chain);
        end
        $finish;
    end

    function automatic logic seen(int cycle, int chain);
        logic [CHAINS-1:0] word;
        word = observed[cycle];
        return word[chain];
    endfunction

    // ------------------------------------------------------------------------
    // Length and inversion of one chain
    // ------------------------------------------------------------------------
    task automatic report(int chain);
        int   length;
        logic inversion;
        logic changed;

        // Copied to a variable first, because Icarus 13 gets $isunknown of
        // the function result wrong
        length = -1;
        for (int cycle = 0; cycle < window && length < 0; cycle++) begin
            logic value;
            value = seen(cycle, chain);
            if (!$isunknown(value)) length = cycle;
        end
        if (length < 0) begin
            $display("chain %s unknown", chain_name(chain));
            return;
        end

        inversion = !seen(length, chain);
        changed   = 1'b0;
        for (int cycle = length; cycle < window; cycle++) begin
            if (seen(cycle, chain) !== seen(length, chain)) changed = 1'b1;
        end
        if (!changed) begin
            $display("chain %s stuck %0d from %0d", chain_name(chain), seen(length, chain), length);
            return;
        end

        for (int cycle = length; cycle < window; cycle++) begin
            logic expected;
            expected = cycle < length + MARKER_BITS ? marker(chain) >> (cycle - length) : 1'b0;
            if (seen(cycle, chain) !== (expected ^ inversion)) begin
                $display("chain %s garbled %b at %0d", chain_name(chain), seen(cycle, chain), cycle);
                return;
            end
        end
        $display("chain %s length %0d inversion %0d", chain_name(chain), length, inversion);
    endtask

endmodule
