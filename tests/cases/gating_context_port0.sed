/u_clk_gate0 (/,/);/s/\.enable  *([^)]*)/.enable  (1'b0)/
