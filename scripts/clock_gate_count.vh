  // CYCLE COUNTS
  // Cycles are counted only while the core reset is released, which needs an upward reference to the top (trk).
  // The enable is read at the rising edge, where the cell's latch holds it for the high phase.
  integer cycles = 0;
  integer enabled = 0;

  always @(posedge clk)
    if (trk.core_rst_n === 1'b1) begin
      cycles = cycles + 1;
      if (enable === 1'b1)
        enabled = enabled + 1;
    end

  final
    $display("gate %m enabled %0d of %0d cycles", enabled, cycles);

