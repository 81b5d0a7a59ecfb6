/u_req_h (/,/);/s/\.B(enable_s_seen_h)/.B(1'b0)/
