/\\u_hub\.u_mux_a2\.u_req_h /,/);/s/\.B([^)]*)/.B(1'b0)/
