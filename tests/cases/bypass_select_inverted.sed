s/^  assign rdata = scan_mode ? bypass_rdata : macro_rdata;$/  assign rdata = ~scan_mode ? bypass_rdata : macro_rdata;/
