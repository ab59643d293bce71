/^  wire write = lane_run & ~hold_seen & wr_valid & ~full;$/{
i\
  reg  [11:0] accepted;\
  wire skip = accepted == 12'd64;\
\
  always @(posedge wr_clk) begin\
    if (lane_clear)\
      accepted <= 12'd0;\
    else if (lane_run & ~hold_seen & wr_valid & ~full & ~&accepted)\
      accepted <= accepted + 12'd1;\
  end\

s/& ~full;$/\& ~full \& ~skip;/
}
