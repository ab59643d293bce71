/u_clk_gate1 (/,/);/s/\.enable  (select1)/.enable  (1'b1)/
