s/^  wire \[31:0\] bypass_rdata = wdata ^ {22'd0, addr, we, cs};$/  wire [31:0] bypass_rdata = wdata ^ {22'd0, addr, we, 1'b0};/
