/u_write (/,/);/s/\.dst_rst_n(crst_t_n)/.dst_rst_n(trst_n)/
