`timescale 1ns/1ps
module sram_wrapper_tb;

  logic clk = 1'b0;
  logic clock_stopped = 1'b0;   // holds clk low
  logic scan_mode = 1'b0;

  always #6.10945 clk = clock_stopped ? 1'b0 : ~clk;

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

  // SCAN BYPASS
  localparam int RING_INPUTS = 43;      // wdata, addr, we, cs
  localparam int CONTEXT_INPUTS = 51;   // wdata, addr, we, cs, addr1, cs1
  localparam int BACKGROUNDS = 34;

  int bypass_checks = 0;
  int ring_bypass_faults = 0;
  int context_bypass_faults0 = 0;
  int context_bypass_faults1 = 0;
  int ring_selected = 0;
  int context_selected = 0;

  // Only the first few wrong reads of each port are printed, as one stuck input fails most vectors.
  task automatic bypass_check(string what, logic [31:0] got, logic [31:0] expected, ref int faults);
    bypass_checks++;
    if (got === expected)
      return;
    errors++;
    faults++;
    if (faults <= 8)
      $error("%s returned %h, expected %h, bits %h wrong", what, got, expected, got ^ expected);
  endtask

  // Zeros and ones first, then random words.
  function automatic logic [63:0] background(int index);
    if (index == 0)
      return 64'd0;
    if (index == 1)
      return ~64'd0;
    return {$urandom(), $urandom()};
  endfunction

  function automatic string ring_input_name(int index);
    if (index >= 11)
      return $sformatf("wdata[%0d]", index - 11);
    if (index >= 2)
      return $sformatf("addr[%0d]", index - 2);
    return index == 1 ? "we" : "cs";
  endfunction

  function automatic string context_input_name(int index);
    if (index >= 19)
      return $sformatf("wdata[%0d]", index - 19);
    if (index >= 11)
      return $sformatf("addr[%0d]", index - 11);
    if (index == 10)
      return "we";
    if (index == 9)
      return "cs";
    if (index >= 1)
      return $sformatf("addr1[%0d]", index - 1);
    return "cs1";
  endfunction

  task automatic ring_bypass_read(logic [RING_INPUTS-1:0] inputs, output logic [31:0] data);
    {ring_wdata, ring_addr, ring_we, ring_cs} = inputs;
    #1;
    bypass_check($sformatf("ring bypass with wdata %h, addr %h, we %b, cs %b", ring_wdata, ring_addr, ring_we,
                 ring_cs), ring_rdata, ring_wdata ^ {21'd0, ring_addr, ring_we, ring_cs}, ring_bypass_faults);
    if (u_ring.u_macro.csb0 !== 1'b1)
      ring_selected++;
    data = ring_rdata;
  endtask

  task automatic context_bypass_read(logic [CONTEXT_INPUTS-1:0] inputs, output logic [63:0] data);
    {context_wdata, context_addr, context_we, context_cs, context_addr1, context_cs1} = inputs;
    #1;
    bypass_check($sformatf("context port 0 bypass with wdata %h, addr %h, we %b, cs %b", context_wdata,
                 context_addr, context_we, context_cs), context_rdata,
                 context_wdata ^ {22'd0, context_addr, context_we, context_cs}, context_bypass_faults0);
    bypass_check($sformatf("context port 1 bypass with wdata %h, addr1 %h, cs1 %b", context_wdata, context_addr1,
                 context_cs1), context_rdata1,
                 {context_wdata[15:0], context_wdata[31:16]} ^ {23'd0, context_addr1, context_cs1},
                 context_bypass_faults1);
    if (u_context.u_macro.csb0 !== 1'b1 || u_context.u_macro.csb1 !== 1'b1)
      context_selected++;
    data = {context_rdata, context_rdata1};
  endtask

  // Each background is read as it is and with every input bit flipped in turn. A flip that leaves the read data
  // unchanged is counted against that input.
  task automatic ring_bypass_sweep();
    logic [63:0] random;
    logic [RING_INPUTS-1:0] base;
    logic [RING_INPUTS-1:0] one = 1;
    logic [31:0] base_data;
    logic [31:0] data;
    int unchanged [RING_INPUTS];

    foreach (unchanged[index])
      unchanged[index] = 0;
    for (int vector = 0; vector < BACKGROUNDS; vector++) begin
      random = background(vector);
      base = random[RING_INPUTS-1:0];
      ring_bypass_read(base, base_data);
      for (int index = 0; index < RING_INPUTS; index++) begin
        ring_bypass_read(base ^ (one << index), data);
        if (data === base_data)
          unchanged[index]++;
      end
    end

    foreach (unchanged[index])
      if (unchanged[index] != 0) begin
        errors++;
        $error("ring bypass input %s flips no read-data bit in %0d of %0d backgrounds", ring_input_name(index),
               unchanged[index], BACKGROUNDS);
      end
    if (ring_selected != 0) begin
      errors++;
      $error("ring macro selected in scan mode for %0d input words", ring_selected);
    end
  endtask

  task automatic context_bypass_sweep();
    logic [63:0] random;
    logic [CONTEXT_INPUTS-1:0] base;
    logic [CONTEXT_INPUTS-1:0] one = 1;
    logic [63:0] base_data;
    logic [63:0] data;
    int unchanged [CONTEXT_INPUTS];

    foreach (unchanged[index])
      unchanged[index] = 0;
    for (int vector = 0; vector < BACKGROUNDS; vector++) begin
      random = background(vector);
      base = random[CONTEXT_INPUTS-1:0];
      context_bypass_read(base, base_data);
      for (int index = 0; index < CONTEXT_INPUTS; index++) begin
        context_bypass_read(base ^ (one << index), data);
        if (data === base_data)
          unchanged[index]++;
      end
    end

    foreach (unchanged[index])
      if (unchanged[index] != 0) begin
        errors++;
        $error("context bypass input %s flips no read-data bit in %0d of %0d backgrounds",
               context_input_name(index), unchanged[index], BACKGROUNDS);
      end
    if (context_selected != 0) begin
      errors++;
      $error("context RAM macro selected in scan mode for %0d input words", context_selected);
    end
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

    // Known words are left on every read port, so that the macros' own data can be told from the bypass.
    ring_cs <= 1'b1;
    ring_we <= 1'b0;
    ring_addr <= 9'd5;
    context_cycle(1'b1, 1'b0, 6, 32'd0, 1'b1, 7);
    ring_cs <= 1'b0;
    context_cycle(1'b0, 1'b0, 0, 32'd0, 1'b0, 0);

    // The bypass is combinational, so it is checked with the clock held low and no macro clocked.
    clock_stopped = 1'b1;
    @(negedge clk);
    scan_mode = 1'b1;
    ring_bypass_sweep();
    context_bypass_sweep();

    {ring_cs, ring_we, ring_addr, ring_wdata} = '0;
    {context_cs, context_we, context_addr, context_wdata, context_cs1, context_addr1} = '0;
    scan_mode = 1'b0;
    #1;
    check("ring read data held through scan mode: row 5", ring_rdata, ring_expect[5]);
    check("context port 0 read data held through scan mode: row 6", context_rdata, context_expect[6]);
    check("context port 1 read data held through scan mode: row 7", context_rdata1, context_expect[7]);

    // A macro clock edge during the stop is caught by the edge checks at the first falling edge.
    clock_stopped = 1'b0;
    ring_cs <= 1'b1;
    ring_addr <= 9'd8;
    context_cycle(1'b1, 1'b0, 9, 32'd0, 1'b1, 10);
    ring_cs <= 1'b0;
    context_cycle(1'b0, 1'b0, 0, 32'd0, 1'b0, 0);
    check("ring read in the first cycle after the bypass: row 8", ring_rdata, ring_expect[8]);
    check("context port 0 read in the first cycle after the bypass: row 9", context_rdata, context_expect[9]);
    check("context port 1 read in the first cycle after the bypass: row 10", context_rdata1, context_expect[10]);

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
    $display("sram_wrapper_tb: %0d bypass reads checked, %0d wrong (ring %0d, context port 0 %0d, port 1 %0d)",
             bypass_checks, ring_bypass_faults + context_bypass_faults0 + context_bypass_faults1, ring_bypass_faults,
             context_bypass_faults0, context_bypass_faults1);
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
