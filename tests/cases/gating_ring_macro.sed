/u_clk_gate (/,/);/s/\.enable  *([^)]*)/.enable  (1'b0)/
