s/(type_write && type_write_ch == type_ch) ? p0_wdata\[52:51\]/(host_hit \&\& host_row9 \&\& host_ch == type_ch) ? ctx_wdata[52:51]/
