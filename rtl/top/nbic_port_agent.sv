// ============================================================================
// nbic_port_agent.sv    Register access handshake to one port
// ============================================================================

module nbic_port_agent
    import nbic_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        port_in_reset,
    input  logic        mark_lost,
    output logic        lost,

    input  logic        arm_request,
    input  logic        arm_seq,
    output logic        arm_done,

    input  logic        pick_request,
    input  logic        pick_write,
    input  logic [7:0]  pick_address,
    input  logic [31:0] pick_data,
    output logic        pick_done,

    input  logic        config_request,
    input  logic        config_write,
    input  logic [7:0]  config_address,
    input  logic [31:0] config_data,
    output logic        config_done,

    output logic [3:0]  status,
    output logic [31:0] rdata,

    output logic        acc_req,
    output logic        acc_write,
    output logic [7:0]  acc_addr,
    output logic [31:0] acc_wdata,
    input  logic        acc_ack,
    input  logic [31:0] acc_rdata
);

    typedef enum logic [1:0] {
        IDLE,
        LOAD,
        REQUEST,
        DROP
    } agent_t;

    typedef enum logic [1:0] {
        OWNER_ARM,
        OWNER_PICK,
        OWNER_CONFIG
    } owner_t;

    agent_t     state;
    owner_t     owner;
    owner_t     winner;
    logic       ack_s;
    logic [7:0] timer;
    logic       expired;
    logic       answering;
    logic       any_request;
    logic       refused;
    logic       answer;
    logic [3:0] answer_status;
    logic       answer_from_port;
    owner_t     owner_now;
    logic       timed_out;

    // The acknowledge synchronizer resets to 1. A fresh access then waits
    // until the port has really dropped its acknowledge.
    nbic_sync #(
        .RESET_VALUE (1'b1)
    ) u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (acc_ack),
        .q     (ack_s)
    );

    // ------------------------------------------------------------------------
    // Arbitration
    // ------------------------------------------------------------------------
    assign answering   = arm_done || pick_done || config_done;
    assign any_request = arm_request || pick_request || config_request;

    always_comb begin
        if (arm_request) begin
            winner = OWNER_ARM;
        end else if (pick_request) begin
            winner = OWNER_PICK;
        end else begin
            winner = OWNER_CONFIG;
        end
    end

    assign refused = (winner == OWNER_CONFIG) && config_write
                     && ((config_address == PORT_CAPTURE_ARM)
                         || (config_address == PORT_PICK_FREQ)
                         || (config_address == PORT_PICK_AMPPH));

    assign expired = (timer == 8'(ACCESS_TIMEOUT));

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------
    always_comb begin
        answer           = 1'b0;
        answer_status    = STATUS_OK;
        answer_from_port = 1'b0;
        if (state == IDLE) begin
            if (any_request && !answering) begin
                if (refused) begin
                    answer        = 1'b1;
                    answer_status = STATUS_READONLY;
                end else if (port_in_reset) begin
                    answer        = 1'b1;
                    answer_status = STATUS_RESET;
                end else if (lost) begin
                    answer        = 1'b1;
                    answer_status = STATUS_TIMEOUT;
                end
            end
        end else if (state == LOAD) begin
            if (port_in_reset) begin
                answer        = 1'b1;
                answer_status = STATUS_RESET;
            end else if (ack_s && expired) begin
                answer        = 1'b1;
                answer_status = STATUS_TIMEOUT;
            end
        end else if (state == REQUEST) begin
            if (port_in_reset) begin
                answer        = 1'b1;
                answer_status = STATUS_RESET;
            end else if (ack_s) begin
                answer           = 1'b1;
                answer_from_port = 1'b1;
            end else if (expired) begin
                answer        = 1'b1;
                answer_status = STATUS_TIMEOUT;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state   <= IDLE;
            owner   <= OWNER_ARM;
            acc_req <= 1'b0;
            timer   <= '0;
        end else begin
            timer <= timer + 8'd1;
            case (state)
                IDLE: begin
                    owner <= winner;
                    timer <= '0;
                    if (any_request && !answering && !answer) begin
                        state <= LOAD;
                    end
                end
                LOAD: begin
                    if (answer) begin
                        state <= IDLE;
                    end else if (!ack_s) begin
                        state   <= REQUEST;
                        acc_req <= 1'b1;
                        timer   <= '0;
                    end
                end
                REQUEST: begin
                    if (answer) begin
                        acc_req <= 1'b0;
                        timer   <= '0;
                        state   <= answer_from_port ? DROP : IDLE;
                    end
                end
                default: begin
                    if (!ack_s || port_in_reset || expired) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Outgoing fields carry no reset and change only while req and ack are low
    always_ff @(posedge clk) begin
        if ((state == LOAD) && !ack_s && !port_in_reset) begin
            case (owner)
                OWNER_ARM: begin
                    acc_write <= 1'b1;
                    acc_addr  <= PORT_CAPTURE_ARM;
                    acc_wdata <= {31'd0, arm_seq};
                end
                OWNER_PICK: begin
                    acc_write <= pick_write;
                    acc_addr  <= pick_address;
                    acc_wdata <= pick_data;
                end
                default: begin
                    acc_write <= config_write;
                    acc_addr  <= config_address;
                    acc_wdata <= config_data;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Answers
    // ------------------------------------------------------------------------
    assign owner_now = (state == IDLE) ? winner : owner;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            arm_done    <= 1'b0;
            pick_done   <= 1'b0;
            config_done <= 1'b0;
            status      <= STATUS_OK;
        end else begin
            arm_done    <= answer && (owner_now == OWNER_ARM);
            pick_done   <= answer && (owner_now == OWNER_PICK);
            config_done <= answer && (owner_now == OWNER_CONFIG);
            if (answer) begin
                status <= answer_status;
            end
        end
    end

    // acc_rdata is stable while the port holds its acknowledge
    always_ff @(posedge clk) begin
        if (answer) begin
            rdata <= answer_from_port ? acc_rdata : '0;
        end
    end

    // Lost port
    assign timed_out = (answer && (answer_status == STATUS_TIMEOUT) && (state != IDLE))
                       || ((state == DROP) && expired && ack_s && !port_in_reset);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lost <= 1'b0;
        end else if (port_in_reset) begin
            lost <= 1'b0;
        end else if (mark_lost || timed_out) begin
            lost <= 1'b1;
        end
    end

endmodule
