# Bad input: the agent keeps acc_req high after its answer in REQUEST
/^                REQUEST: begin$/,/^                end$/ s/acc_req <= 1'b0;/acc_req <= acc_req;/
