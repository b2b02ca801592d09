# nbic_port_agent with its state and owner brought out for the proof
s/^    input  logic \[31:0\] acc_rdata$/    input  logic [31:0] acc_rdata,\n    output logic [1:0]  probe_state,\n    output logic [1:0]  probe_owner/
s/^endmodule/    assign probe_state = state;\n    assign probe_owner = owner;\nendmodule/
