`timescale 1ns/1ps
module sram_wrapper_tb;

  logic clk = 1'b0;
  logic scan_mode = 1'b0;

  always #6.10945 clk = ~clk;

  int errors = 0;
  int checks = 0;
  int stamp = 0;

  // RING WRAPPER
  logic        ring_cs = 1'b0;
  logic        ring_we = 1'b0;
  logic [8:0]  ring_addr = 9'd0;
  logic [31:0] ring_wdata = 32'd0;
  wire  [31:0] ring_rdata;

  sram_512x32 u_ring (
    .clk       (clk),
    .scan_mode (scan_mode),
    .cs        (ring_cs),
    .we        (ring_we),
    .addr      (ring_addr),
    .wdata     (ring_wdata),
    .rdata     (ring_rdata)
  );

  // CONTEXT RAM WRAPPER
  logic        context_cs = 1'b0;
  logic        context_we = 1'b0;
  logic [7:0]  context_addr = 8'd0;
  logic [31:0] context_wdata = 32'd0;
  wire  [31:0] context_rdata;
  logic        context_cs1 = 1'b0;
  logic [7:0]  context_addr1 = 8'd0;
  wire  [31:0] context_rdata1;

  sram_256x32 u_context (
    .clk       (clk),
    .scan_mode (scan_mode),
    .cs        (context_cs),
    .we        (context_we),
    .addr      (context_addr),
    .wdata     (context_wdata),
    .rdata     (context_rdata),
    .cs1       (context_cs1),
    .addr1     (context_addr1),
    .rdata1    (context_rdata1)
  );

  logic [31:0] ring_expect [0:511];
  logic [31:0] context_expect [0:255];

  // MACRO CLOCK EDGES
  // Every macro clock pin must rise exactly once for each cycle whose select is high, and the rings' port 1 never.
  int ring_edges = 0;
  int ring_accesses = 0;
  int ring_port1_edges = 0;
  int context_edges0 = 0;
  int context_accesses0 = 0;
  int context_edges1 = 0;
  int context_accesses1 = 0;
  int edge_faults = 0;

  always @(posedge u_ring.u_macro.clk0) ring_edges++;
  always @(posedge u_ring.u_macro.clk1) ring_port1_edges++;
  always @(posedge u_context.u_macro.clk0) context_edges0++;
  always @(posedge u_context.u_macro.clk1) context_edges1++;

  always @(posedge clk) begin
    if (ring_cs && !scan_mode)
      ring_accesses++;
    if (context_cs && !scan_mode)
      context_accesses0++;
    if (context_cs1 && !scan_mode)
      context_accesses1++;
  end

  // Each cycle's edges are compared with its accesses once the falling edge has passed.
  int ring_edges_seen = 0;
  int ring_accesses_seen = 0;
  int context_edges0_seen = 0;
  int context_accesses0_seen = 0;
  int context_edges1_seen = 0;
  int context_accesses1_seen = 0;
  logic ring_port1_seen = 1'b0;

  task automatic edge_check(string port, int edges, int accesses);
    if (edges == accesses)
      return;
    errors++;
    edge_faults++;
    if (edge_faults > 10)
      return;
    if (accesses == 0)
      $error("%s clock rose in a cycle without an access at %.1f ns", port, $realtime);
    else if (edges == 0)
      $error("%s clock did not rise for an access at %.1f ns", port, $realtime);
    else
      $error("%s clock rose %0d times for one access at %.1f ns", port, edges, $realtime);
  endtask

  always @(negedge clk) begin
    if ((u_ring.u_macro.clk1 !== 1'b0 || ring_port1_edges != 0) && !ring_port1_seen) begin
      errors++;
      ring_port1_seen = 1'b1;
      $error("ring port 1 clock is not held low: %b after %0d rising edges at %.1f ns", u_ring.u_macro.clk1,
             ring_port1_edges, $realtime);
    end
    edge_check("ring port 0", ring_edges - ring_edges_seen, ring_accesses - ring_accesses_seen);
    edge_check("context port 0", context_edges0 - context_edges0_seen, context_accesses0 - context_accesses0_seen);
    edge_check("context port 1", context_edges1 - context_edges1_seen, context_accesses1 - context_accesses1_seen);
    ring_edges_seen = ring_edges;
    ring_accesses_seen = ring_accesses;
    context_edges0_seen = context_edges0;
    context_accesses0_seen = context_accesses0;
    context_edges1_seen = context_edges1;
    context_accesses1_seen = context_accesses1;
  end

  // PORT CYCLES
  // Each call sets the inputs just after a rising edge, as a register would, and returns at the edge that takes them.
  function automatic logic [31:0] next_word(logic [3:0] tag, int row);
    stamp++;
    return {tag, 3'd0, 9'(row), 16'(stamp)};
  endfunction

  int ring_edge = 0;
  int ring_last = 0;
  int context_edge = 0;
  int context_last = 0;

  task automatic ring_cycle(logic cs, logic we, int row, logic [31:0] data);
    ring_cs <= cs;
    ring_we <= we;
    ring_addr <= 9'(row);
    ring_wdata <= data;
    @(posedge clk);
    ring_edge++;
    if (cs && !scan_mode)
      ring_last = ring_edge;
  endtask

  task automatic context_cycle(logic cs, logic we, int row, logic [31:0] data, logic cs1, int row1);
    context_cs <= cs;
    context_we <= we;
    context_addr <= 8'(row);
    context_wdata <= data;
    context_cs1 <= cs1;
    context_addr1 <= 8'(row1);
    @(posedge clk);
    context_edge++;
    if ((cs || cs1) && !scan_mode)
      context_last = context_edge;
  endtask

  // Pads the span since the port's last access, so that the next access comes after exactly this many idle cycles.
  task automatic ring_idle(int span);
    if (ring_edge - ring_last > span)
      $fatal(1, "ring port already idle for %0d cycles, more than %0d", ring_edge - ring_last, span);
    while (ring_edge - ring_last < span)
      ring_cycle(1'b0, 1'b0, 0, 32'd0);
  endtask

  task automatic context_idle(int span);
    if (context_edge - context_last > span)
      $fatal(1, "context RAM already idle for %0d cycles, more than %0d", context_edge - context_last, span);
    while (context_edge - context_last < span)
      context_cycle(1'b0, 1'b0, 0, 32'd0, 1'b0, 0);
  endtask

  task automatic check(string what, logic [31:0] got, logic [31:0] expected);
    checks++;
    if (got !== expected) begin
      errors++;
      $error("%s returned %h, expected %h", what, got, expected);
    end
  endtask

  // RING CASES
  task automatic ring_fill(int first, int count);
    for (int row = first; row < first + count; row++) begin
      ring_expect[row] = next_word(4'ha, row);
      ring_cycle(1'b1, 1'b1, row, ring_expect[row]);
    end
    ring_cycle(1'b0, 1'b0, 0, 32'd0);
  endtask

  // The read data settles after the falling edge and is taken at the next rising edge.
  task automatic ring_read_after_idle(int span, int row);
    ring_cycle(1'b1, 1'b0, row, 32'd0);
    ring_cycle(1'b0, 1'b0, 0, 32'd0);
    check($sformatf("ring read in the first cycle after %0d idle cycles: row %0d", span, row), ring_rdata,
          ring_expect[row]);
  endtask

  task automatic ring_write_after_idle(int row);
    ring_expect[row] = next_word(4'hb, row);
    ring_cycle(1'b1, 1'b1, row, ring_expect[row]);
    ring_cycle(1'b0, 1'b0, 0, 32'd0);
  endtask

  // A read of another row opens the gate first, so that a lost write is not mistaken for a late read.
  task automatic ring_read_back(int span, int row, int other);
    ring_cycle(1'b1, 1'b0, other, 32'd0);
    ring_cycle(1'b1, 1'b0, row, 32'd0);
    check($sformatf("ring read of row %0d after a read", other), ring_rdata, ring_expect[other]);
    ring_cycle(1'b0, 1'b0, 0, 32'd0);
    check($sformatf("ring write in the first cycle after %0d idle cycles did not land: row %0d", span, row),
          ring_rdata, ring_expect[row]);
  endtask

  // CONTEXT RAM CASES
  task automatic context_fill(int first, int count);
    for (int row = first; row < first + count; row++) begin
      context_expect[row] = next_word(4'hc, row);
      context_cycle(1'b1, 1'b1, row, context_expect[row], 1'b0, 0);
    end
    context_cycle(1'b0, 1'b0, 0, 32'd0, 1'b0, 0);
  endtask

  task automatic context_read_after_idle(int span, int row);
    context_cycle(1'b1, 1'b0, row, 32'd0, 1'b0, 0);
    context_cycle(1'b0, 1'b0, 0, 32'd0, 1'b0, 0);
    check($sformatf("context port 0 read in the first cycle after %0d idle cycles: row %0d", span, row),
          context_rdata, context_expect[row]);
  endtask

  task automatic context_write_after_idle(int row);
    context_expect[row] = next_word(4'hc, row);
    context_cycle(1'b1, 1'b1, row, context_expect[row], 1'b0, 0);
    context_cycle(1'b0, 1'b0, 0, 32'd0, 1'b0, 0);
  endtask

  task automatic context_read1_after_idle(int span, int row);
    context_cycle(1'b0, 1'b0, 0, 32'd0, 1'b1, row);
    context_cycle(1'b0, 1'b0, 0, 32'd0, 1'b0, 0);
    check($sformatf("context port 1 read in the first cycle after %0d idle cycles: row %0d", span, row),
          context_rdata1, context_expect[row]);
  endtask

  // Port 0 writes one row while port 1 reads another, both in the first cycle after the idle span.
  task automatic context_both_after_idle(int span, int row, int row1);
    logic [31:0] data = next_word(4'hd, row);
    context_cycle(1'b1, 1'b1, row, data, 1'b1, row1);
    context_expect[row] = data;
    context_cycle(1'b0, 1'b0, 0, 32'd0, 1'b0, 0);
    check($sformatf("context port 1 read beside a port 0 write, first cycle after %0d idle cycles: row %0d", span,
          row1), context_rdata1, context_expect[row1]);
  endtask

  task automatic context_read_back(int span, int row, int other);
    context_cycle(1'b1, 1'b0, other, 32'd0, 1'b0, 0);
    context_cycle(1'b1, 1'b0, row, 32'd0, 1'b0, 0);
    check($sformatf("context port 0 read of row %0d after a read", other), context_rdata, context_expect[other]);
    context_cycle(1'b0, 1'b0, 0, 32'd0, 1'b1, row);
    check($sformatf("context write in the first cycle after %0d idle cycles did not land: row %0d, port 0", span,
          row), context_rdata, context_expect[row]);
    context_cycle(1'b0, 1'b0, 0, 32'd0, 1'b0, 0);
    check($sformatf("context write in the first cycle after %0d idle cycles did not land: row %0d, port 1", span,
          row), context_rdata1, context_expect[row]);
  endtask

  // SEQUENCE
  int spans [5] = '{1, 2, 7, 64, 500};

  task automatic ring_sequence();
    ring_fill(0, 64);
    foreach (spans[n]) begin
      ring_idle(spans[n]);
      ring_read_after_idle(spans[n], 3 * n + 1);
      ring_idle(spans[n]);
      ring_write_after_idle(100 + n);
      ring_idle(spans[n]);
      ring_read_back(spans[n], 100 + n, 3 * n + 2);
    end
  endtask

  task automatic context_sequence();
    context_fill(0, 64);
    foreach (spans[n]) begin
      context_idle(spans[n]);
      context_read_after_idle(spans[n], 3 * n + 1);
      context_idle(spans[n]);
      context_read1_after_idle(spans[n], 3 * n + 2);
      context_idle(spans[n]);
      context_write_after_idle(100 + n);
      context_idle(spans[n]);
      context_read_back(spans[n], 100 + n, 3 * n + 3);
      context_idle(spans[n]);
      context_both_after_idle(spans[n], 150 + n, 3 * n + 4);
      context_idle(spans[n]);
      context_read_back(spans[n], 150 + n, 3 * n + 5);
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    fork
      ring_sequence();
      context_sequence();
    join

    // Shift mode with every select held high must neither clock nor write a macro, and the first access after it
    // must work.
    scan_mode <= 1'b1;
    ring_cs <= 1'b1;
    ring_we <= 1'b1;
    ring_addr <= 9'd40;
    ring_wdata <= 32'hdead_beef;
    for (int cycle = 0; cycle < 20; cycle++)
      context_cycle(1'b1, 1'b1, 40, 32'hdead_beef, 1'b1, 41);

    scan_mode <= 1'b0;
    ring_we <= 1'b0;
    context_cycle(1'b1, 1'b0, 40, 32'd0, 1'b1, 41);
    ring_cs <= 1'b0;
    context_cycle(1'b0, 1'b0, 0, 32'd0, 1'b0, 0);
    check("ring read in the first cycle after shift mode: row 40", ring_rdata, ring_expect[40]);
    check("context port 0 read in the first cycle after shift mode: row 40", context_rdata, context_expect[40]);
    check("context port 1 read in the first cycle after shift mode: row 41", context_rdata1, context_expect[41]);

    repeat (8) @(posedge clk);
    $display("sram_wrapper_tb: %0d reads checked after idle spans of 1 to 500 cycles and shift mode", checks);
    $display("sram_wrapper_tb: clock edges ring %0d, ring port 1 %0d, context port 0 %0d, context port 1 %0d",
             ring_edges, ring_port1_edges, context_edges0, context_edges1);
    if (errors != 0)
      $fatal(1, "sram_wrapper_tb: %0d errors", errors);
    $display("PASS sram_wrapper_tb");
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "sram_wrapper_tb: time-out");
  end

endmodule
