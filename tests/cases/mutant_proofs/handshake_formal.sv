// ============================================================================
// handshake_formal.sv    Agents and picker back end for the handshake proof
// ============================================================================

module handshake_formal
    import nbic_pkg::*;
(
    input  logic                               clk,
    input  logic                               rst_n,
    input  logic [PORTS-1:0]                   port_in_reset,
    input  logic [PORTS-1:0]                   mark_lost,
    input  logic [PORTS-1:0]                   arm_request,
    input  logic [PORTS-1:0]                   arm_seq,
    input  logic [PORTS-1:0]                   config_request,
    input  logic                               config_write,
    input  logic [7:0]                         config_address,
    input  logic [31:0]                        config_data,
    input  logic [PORTS-1:0]                   acc_ack,
    input  logic [PORTS-1:0][31:0]             acc_rdata,
    input  logic [PHASE_W-1:0]                 grid_base,
    input  logic [PHASE_W-1:0]                 grid_step,
    input  logic [PHASE_W-1:0]                 peak_distance,
    input  logic [15:0]                        amp_scale,
    input  logic [1:0]                         list_valid,
    input  logic [1:0][2:0]                    list_port,
    input  logic [1:0][SLOTS-1:0]              list_entry_valid,
    input  logic [1:0][SLOTS-1:0][7:0]         list_bin,
    input  logic [1:0][SLOTS-1:0][STATE_W-1:0] list_s0,
    input  logic [1:0][SLOTS-1:0][STATE_W-1:0] list_s1,
    input  logic                               cordic_done,
    input  logic signed [17:0]                 cordic_cosine,
    input  logic signed [17:0]                 cordic_sine,
    input  logic signed [27:0]                 cordic_magnitude,
    input  logic [15:0]                        cordic_phase
);
    logic [PORTS-1:0]        pick_request;
    logic                    pick_write;
    logic [7:0]              pick_address;
    logic [31:0]             pick_data;
    logic [PORTS-1:0]        pick_done;
    logic [PORTS-1:0][3:0]   agent_status;
    logic [PORTS-1:0][31:0]  agent_rdata;
    logic [PORTS-1:0]        acc_req;
    logic [PORTS-1:0][1:0]   state;
    logic [PORTS-1:0][1:0]   owner;
    logic                    picker_wait;
    logic [2:0]              picker_port;

    for (genvar p = 0; p < PORTS; p++) begin : g_port
        logic        lost, arm_done, config_done, acc_write;
        logic [7:0]  acc_addr;
        logic [31:0] acc_wdata;
        nbic_port_agent u_agent (
            .clk(clk), .rst_n(rst_n), .port_in_reset(port_in_reset[p]), .mark_lost(mark_lost[p]), .lost(lost),
            .arm_request(arm_request[p]), .arm_seq(arm_seq[p]), .arm_done(arm_done),
            .pick_request(pick_request[p]), .pick_write(pick_write), .pick_address(pick_address),
            .pick_data(pick_data), .pick_done(pick_done[p]),
            .config_request(config_request[p]), .config_write(config_write), .config_address(config_address),
            .config_data(config_data), .config_done(config_done),
            .status(agent_status[p]), .rdata(agent_rdata[p]),
            .acc_req(acc_req[p]), .acc_write(acc_write), .acc_addr(acc_addr), .acc_wdata(acc_wdata),
            .acc_ack(acc_ack[p]), .acc_rdata(acc_rdata[p]),
            .probe_state(state[p]), .probe_owner(owner[p])
        );
    end

    logic list_take, busy, cordic_start, cordic_vector, offer_made, offer_accepted;
    logic [15:0] cordic_theta;
    logic signed [27:0] cordic_re, cordic_im;

    nbic_picker_back u_picker_back (
        .clk(clk), .rst_n(rst_n), .grid_base(grid_base), .grid_step(grid_step),
        .peak_distance(peak_distance), .amp_scale(amp_scale),
        .list_valid(list_valid), .list_port(list_port), .list_entry_valid(list_entry_valid),
        .list_bin(list_bin), .list_s0(list_s0), .list_s1(list_s1), .list_take(list_take), .busy(busy),
        .access_request(pick_request), .access_write(pick_write), .access_address(pick_address),
        .access_data(pick_data), .access_done(pick_done), .access_status(agent_status),
        .access_rdata(agent_rdata),
        .cordic_start(cordic_start), .cordic_vector(cordic_vector), .cordic_theta(cordic_theta),
        .cordic_re(cordic_re), .cordic_im(cordic_im), .cordic_done(cordic_done),
        .cordic_cosine(cordic_cosine), .cordic_sine(cordic_sine), .cordic_magnitude(cordic_magnitude),
        .cordic_phase(cordic_phase), .offer_made(offer_made), .offer_accepted(offer_accepted),
        .probe_wait(picker_wait), .probe_port(picker_port)
    );

    // Reset in the first cycle, every input free after it
    logic first = 1'b1;
    always_ff @(posedge clk) first <= 1'b0;

    always_comb begin
        if (first) assume (!rst_n);
    end

    // The agent's acc_req is high only in REQUEST, so its hold in LOAD is
    // always low and forcing that hold low changes nothing (sign-off's top
    // mutant 7). A picker done comes only while the picker waits on that
    // port's access, so the wait term of answer_taken is always true when
    // it counts (mutant 29). The other three assertions make the first two
    // inductive.
    always_comb begin
        if (!first) begin
            assert (!pick_done[picker_port] || picker_wait);
            for (int p = 0; p < PORTS; p++) begin
                assert (!acc_req[p] || state[p] == 2'd2);
                assert (!pick_done[p] || (picker_wait && picker_port == 3'(p)));
                assert (!((state[p] == 2'd1 || state[p] == 2'd2) && owner[p] == 2'd1)
                        || (picker_wait && picker_port == 3'(p)));
                assert (!((state[p] == 2'd1 || state[p] == 2'd2) && pick_done[p]));
            end
`ifdef REACH_CHECK
            // Bad input: a picker access on port 3 is reachable
            assert (!pick_done[3]);
`endif
        end
    end
endmodule
