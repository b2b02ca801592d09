// ============================================================================
// nbic_cfg_engine.sv    Configuration packet parser and replies
// ============================================================================

module nbic_cfg_engine
    import nbic_pkg::*;
(
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     rst_core_n,

    input  logic [31:0]              cfg_in_data,
    input  logic                     cfg_in_valid,
    output logic                     cfg_in_ready,
    output logic [31:0]              cfg_out_data,
    output logic                     cfg_out_valid,
    input  logic                     cfg_out_ready,
    output logic                     header_error,

    output logic [PORTS-1:0]         port_request,
    output logic                     request_write,
    output logic [7:0]               request_address,
    output logic [31:0]              request_data,
    input  logic [PORTS-1:0]         port_done,
    input  logic [PORTS-1:0][3:0]    port_status,
    input  logic [PORTS-1:0][31:0]   port_rdata,

    output logic                     core_request,
    input  logic                     core_done,
    input  logic [31:0]              core_rdata
);

    typedef enum logic [2:0] {
        HEADER,
        DATA,
        EXECUTE,
        REPLY_HEADER,
        REPLY_DATA
    } packet_t;

    packet_t     state;
    packet_t     next_state;
    logic        ready_q;
    logic        valid_q;
    logic        pin_in_move;
    logic        pin_out_move;
    logic        word_in;
    logic        word_out;
    logic [31:0] word_data;
    logic        synced;
    logic [3:0]  target;
    logic [7:0]  tag;
    logic [2:0]  port;
    logic        to_port;
    logic        to_core;
    logic        executed;
    logic [3:0]  reply_status;
    logic [31:0] reply_data;

    // Raw reset gates the handshake outputs after their registers
    assign cfg_in_ready  = ready_q && rst_core_n;
    assign cfg_out_valid = valid_q && rst_core_n;

    // The raw reset masks only the pins; inside, the synchronous reset
    // already clears the packet state on the edge on which reset arrives.
    assign pin_in_move  = cfg_in_valid && ready_q;
    assign pin_out_move = valid_q && cfg_out_ready;
    assign synced       = (word_data[31:24] == HEADER_SYNC);

    assign port    = target[2:0];
    assign to_port = !target[3];
    assign to_core = (target == TARGET_CORE);

    assign header_error = (state == HEADER) && word_in && !synced;

    // ------------------------------------------------------------------------
    // Packet sequence
    // ------------------------------------------------------------------------
    always_comb begin
        next_state = state;
        case (state)
            HEADER: begin
                if (word_in && synced) begin
                    next_state = word_data[23] ? DATA : EXECUTE;
                end
            end
            DATA: begin
                if (word_in) begin
                    next_state = EXECUTE;
                end
            end
            EXECUTE: begin
                if (executed) begin
                    next_state = REPLY_HEADER;
                end
            end
            REPLY_HEADER: begin
                if (word_out) begin
                    next_state = REPLY_DATA;
                end
            end
            default: begin
                if (word_out) begin
                    next_state = HEADER;
                end
            end
        endcase
    end

    // Each word is registered at the pins and handled in the next cycle, so
    // ready and valid drop for one cycle after every word that moves. The
    // pins then reach registers through two gates, inside the 500 ps budget
    // with room for hold delay in shift.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state    <= HEADER;
            ready_q  <= 1'b0;
            valid_q  <= 1'b0;
            word_in  <= 1'b0;
            word_out <= 1'b0;
        end else begin
            state    <= next_state;
            ready_q  <= ((next_state == HEADER) || (next_state == DATA)) && !pin_in_move;
            valid_q  <= ((next_state == REPLY_HEADER) || (next_state == REPLY_DATA)) && !pin_out_move;
            word_in  <= pin_in_move;
            word_out <= pin_out_move;
        end
    end

    always_ff @(posedge clk) begin
        if (pin_in_move) begin
            word_data <= cfg_in_data;
        end
    end

    // Header fields
    always_ff @(posedge clk) begin
        if ((state == HEADER) && word_in && synced) begin
            request_write   <= word_data[23];
            target          <= word_data[22:19];
            tag             <= word_data[15:8];
            request_address <= word_data[7:0];
            request_data    <= '0;
        end else if ((state == DATA) && word_in) begin
            request_data <= word_data;
        end
    end

    // ------------------------------------------------------------------------
    // Execution
    // ------------------------------------------------------------------------
    assign port_request = ((state == EXECUTE) && to_port) ? (PORTS'(1) << port) : '0;
    assign core_request = (state == EXECUTE) && to_core;

    always_comb begin
        if (to_port) begin
            executed     = port_done[port];
            reply_status = port_status[port];
            reply_data   = port_rdata[port];
        end else if (to_core) begin
            executed     = core_done;
            reply_status = STATUS_OK;
            reply_data   = core_rdata;
        end else begin
            executed     = 1'b1;
            reply_status = STATUS_BADTARGET;
            reply_data   = '0;
        end
    end

    // ------------------------------------------------------------------------
    // Reply words
    // ------------------------------------------------------------------------
    logic [31:0] reply_word;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_out_data <= '0;
            reply_word   <= '0;
        end else if ((state == EXECUTE) && executed) begin
            cfg_out_data <= {REPLY_SYNC, reply_status, target, tag, request_address};
            reply_word   <= reply_data;
        end else if ((state == REPLY_HEADER) && word_out) begin
            cfg_out_data <= reply_word;
        end
    end

endmodule
