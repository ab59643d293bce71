s/^  wire \(select1*\) = cs1* & ~scan_mode;$/&\n  reg  \1_late;\n\n  always @(posedge clk)\n    \1_late <= \1;/
s/\.enable  (\(select1*\))/.enable  (\1_late)/
