/u_clk_gate1 (/,/);/s/\.enable  *([^)]*)/.enable  (1'b0)/
