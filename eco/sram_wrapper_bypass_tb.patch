--- a/tb/unit/sram_wrapper_tb.sv
+++ b/tb/unit/sram_wrapper_tb.sv
@@ -2,9 +2,10 @@
 module sram_wrapper_tb;
 
   logic clk = 1'b0;
+  logic clock_stopped = 1'b0;   // holds clk low
   logic scan_mode = 1'b0;
 
-  always #6.10945 clk = ~clk;
+  always #6.10945 clk = clock_stopped ? 1'b0 : ~clk;
 
   int errors = 0;
   int checks = 0;
@@ -263,6 +264,153 @@
           row), context_rdata1, context_expect[row]);
   endtask
 
+  // SCAN BYPASS
+  localparam int RING_INPUTS = 43;      // wdata, addr, we, cs
+  localparam int CONTEXT_INPUTS = 51;   // wdata, addr, we, cs, addr1, cs1
+  localparam int BACKGROUNDS = 34;
+
+  int bypass_checks = 0;
+  int ring_bypass_faults = 0;
+  int context_bypass_faults0 = 0;
+  int context_bypass_faults1 = 0;
+  int ring_selected = 0;
+  int context_selected = 0;
+
+  // Only the first few wrong reads of each port are printed, as one stuck input fails most vectors.
+  task automatic bypass_check(string what, logic [31:0] got, logic [31:0] expected, ref int faults);
+    bypass_checks++;
+    if (got === expected)
+      return;
+    errors++;
+    faults++;
+    if (faults <= 8)
+      $error("%s returned %h, expected %h, bits %h wrong", what, got, expected, got ^ expected);
+  endtask
+
+  // Zeros and ones first, then random words.
+  function automatic logic [63:0] background(int index);
+    if (index == 0)
+      return 64'd0;
+    if (index == 1)
+      return ~64'd0;
+    return {$urandom(), $urandom()};
+  endfunction
+
+  function automatic string ring_input_name(int index);
+    if (index >= 11)
+      return $sformatf("wdata[%0d]", index - 11);
+    if (index >= 2)
+      return $sformatf("addr[%0d]", index - 2);
+    return index == 1 ? "we" : "cs";
+  endfunction
+
+  function automatic string context_input_name(int index);
+    if (index >= 19)
+      return $sformatf("wdata[%0d]", index - 19);
+    if (index >= 11)
+      return $sformatf("addr[%0d]", index - 11);
+    if (index == 10)
+      return "we";
+    if (index == 9)
+      return "cs";
+    if (index >= 1)
+      return $sformatf("addr1[%0d]", index - 1);
+    return "cs1";
+  endfunction
+
+  task automatic ring_bypass_read(logic [RING_INPUTS-1:0] inputs, output logic [31:0] data);
+    {ring_wdata, ring_addr, ring_we, ring_cs} = inputs;
+    #1;
+    bypass_check($sformatf("ring bypass with wdata %h, addr %h, we %b, cs %b", ring_wdata, ring_addr, ring_we,
+                 ring_cs), ring_rdata, ring_wdata ^ {21'd0, ring_addr, ring_we, ring_cs}, ring_bypass_faults);
+    if (u_ring.u_macro.csb0 !== 1'b1)
+      ring_selected++;
+    data = ring_rdata;
+  endtask
+
+  task automatic context_bypass_read(logic [CONTEXT_INPUTS-1:0] inputs, output logic [63:0] data);
+    {context_wdata, context_addr, context_we, context_cs, context_addr1, context_cs1} = inputs;
+    #1;
+    bypass_check($sformatf("context port 0 bypass with wdata %h, addr %h, we %b, cs %b", context_wdata,
+                 context_addr, context_we, context_cs), context_rdata,
+                 context_wdata ^ {22'd0, context_addr, context_we, context_cs}, context_bypass_faults0);
+    bypass_check($sformatf("context port 1 bypass with wdata %h, addr1 %h, cs1 %b", context_wdata, context_addr1,
+                 context_cs1), context_rdata1,
+                 {context_wdata[15:0], context_wdata[31:16]} ^ {23'd0, context_addr1, context_cs1},
+                 context_bypass_faults1);
+    if (u_context.u_macro.csb0 !== 1'b1 || u_context.u_macro.csb1 !== 1'b1)
+      context_selected++;
+    data = {context_rdata, context_rdata1};
+  endtask
+
+  // Each background is read as it is and with every input bit flipped in turn. A flip that leaves the read data
+  // unchanged is counted against that input.
+  task automatic ring_bypass_sweep();
+    logic [63:0] random;
+    logic [RING_INPUTS-1:0] base;
+    logic [RING_INPUTS-1:0] one = 1;
+    logic [31:0] base_data;
+    logic [31:0] data;
+    int unchanged [RING_INPUTS];
+
+    foreach (unchanged[index])
+      unchanged[index] = 0;
+    for (int vector = 0; vector < BACKGROUNDS; vector++) begin
+      random = background(vector);
+      base = random[RING_INPUTS-1:0];
+      ring_bypass_read(base, base_data);
+      for (int index = 0; index < RING_INPUTS; index++) begin
+        ring_bypass_read(base ^ (one << index), data);
+        if (data === base_data)
+          unchanged[index]++;
+      end
+    end
+
+    foreach (unchanged[index])
+      if (unchanged[index] != 0) begin
+        errors++;
+        $error("ring bypass input %s flips no read-data bit in %0d of %0d backgrounds", ring_input_name(index),
+               unchanged[index], BACKGROUNDS);
+      end
+    if (ring_selected != 0) begin
+      errors++;
+      $error("ring macro selected in scan mode for %0d input words", ring_selected);
+    end
+  endtask
+
+  task automatic context_bypass_sweep();
+    logic [63:0] random;
+    logic [CONTEXT_INPUTS-1:0] base;
+    logic [CONTEXT_INPUTS-1:0] one = 1;
+    logic [63:0] base_data;
+    logic [63:0] data;
+    int unchanged [CONTEXT_INPUTS];
+
+    foreach (unchanged[index])
+      unchanged[index] = 0;
+    for (int vector = 0; vector < BACKGROUNDS; vector++) begin
+      random = background(vector);
+      base = random[CONTEXT_INPUTS-1:0];
+      context_bypass_read(base, base_data);
+      for (int index = 0; index < CONTEXT_INPUTS; index++) begin
+        context_bypass_read(base ^ (one << index), data);
+        if (data === base_data)
+          unchanged[index]++;
+      end
+    end
+
+    foreach (unchanged[index])
+      if (unchanged[index] != 0) begin
+        errors++;
+        $error("context bypass input %s flips no read-data bit in %0d of %0d backgrounds",
+               context_input_name(index), unchanged[index], BACKGROUNDS);
+      end
+    if (context_selected != 0) begin
+      errors++;
+      $error("context RAM macro selected in scan mode for %0d input words", context_selected);
+    end
+  endtask
+
   // SEQUENCE
   int spans [5] = '{1, 2, 7, 64, 500};
 
@@ -303,6 +451,40 @@
       context_sequence();
     join
 
+    // Known words are left on every read port, so that the macros' own data can be told from the bypass.
+    ring_cs <= 1'b1;
+    ring_we <= 1'b0;
+    ring_addr <= 9'd5;
+    context_cycle(1'b1, 1'b0, 6, 32'd0, 1'b1, 7);
+    ring_cs <= 1'b0;
+    context_cycle(1'b0, 1'b0, 0, 32'd0, 1'b0, 0);
+
+    // The bypass is combinational, so it is checked with the clock held low and no macro clocked.
+    clock_stopped = 1'b1;
+    @(negedge clk);
+    scan_mode = 1'b1;
+    ring_bypass_sweep();
+    context_bypass_sweep();
+
+    {ring_cs, ring_we, ring_addr, ring_wdata} = '0;
+    {context_cs, context_we, context_addr, context_wdata, context_cs1, context_addr1} = '0;
+    scan_mode = 1'b0;
+    #1;
+    check("ring read data held through scan mode: row 5", ring_rdata, ring_expect[5]);
+    check("context port 0 read data held through scan mode: row 6", context_rdata, context_expect[6]);
+    check("context port 1 read data held through scan mode: row 7", context_rdata1, context_expect[7]);
+
+    // A macro clock edge during the stop is caught by the edge checks at the first falling edge.
+    clock_stopped = 1'b0;
+    ring_cs <= 1'b1;
+    ring_addr <= 9'd8;
+    context_cycle(1'b1, 1'b0, 9, 32'd0, 1'b1, 10);
+    ring_cs <= 1'b0;
+    context_cycle(1'b0, 1'b0, 0, 32'd0, 1'b0, 0);
+    check("ring read in the first cycle after the bypass: row 8", ring_rdata, ring_expect[8]);
+    check("context port 0 read in the first cycle after the bypass: row 9", context_rdata, context_expect[9]);
+    check("context port 1 read in the first cycle after the bypass: row 10", context_rdata1, context_expect[10]);
+
     // Shift mode with every select held high must neither clock nor write a macro, and the first access after it
     // must work.
     scan_mode <= 1'b1;
@@ -324,6 +506,9 @@
 
     repeat (8) @(posedge clk);
     $display("sram_wrapper_tb: %0d reads checked after idle spans of 1 to 500 cycles and shift mode", checks);
+    $display("sram_wrapper_tb: %0d bypass reads checked, %0d wrong (ring %0d, context port 0 %0d, port 1 %0d)",
+             bypass_checks, ring_bypass_faults + context_bypass_faults0 + context_bypass_faults1, ring_bypass_faults,
+             context_bypass_faults0, context_bypass_faults1);
     $display("sram_wrapper_tb: clock edges ring %0d, ring port 1 %0d, context port 0 %0d, context port 1 %0d",
              ring_edges, ring_port1_edges, context_edges0, context_edges1);
     if (errors != 0)
