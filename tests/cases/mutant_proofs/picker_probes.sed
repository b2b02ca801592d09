# nbic_picker_back with its access wait and port brought out for the proof
s/^    output logic                                  offer_accepted$/    output logic                                  offer_accepted,\n    output logic                                  probe_wait,\n    output logic [2:0]                            probe_port/
s/^endmodule/    assign probe_wait = access_step \&\& !answered;\n    assign probe_port = port;\nendmodule/
