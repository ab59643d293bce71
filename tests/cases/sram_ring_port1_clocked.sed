s/\.clk1   (1'b0)/.clk1   (macro_clk)/
