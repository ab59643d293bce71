diff -ru a/rtl/sram_256x32.v b/rtl/sram_256x32.v
--- a/rtl/sram_256x32.v
+++ b/rtl/sram_256x32.v
@@ -20,6 +20,20 @@
   wire select = cs & ~scan_mode;
   wire select1 = cs1 & ~scan_mode;
 
+  // SCAN BYPASS
+  // In scan mode both ports are deselected and hold unknown words, so the read data comes from the ports' own
+  // inputs instead. Port 0 reads its write data with chip select, write enable and the address added into the
+  // low ten bits. Port 1 has no data input: it reads the write data turned by half a word, with its own select
+  // and address added into the low nine bits. Every input reaches a read-data bit through one exclusive OR, and
+  // the write data sets each bit to either value. Outside scan mode the read data is the array's.
+  wire [31:0] macro_rdata;
+  wire [31:0] macro_rdata1;
+  wire [31:0] bypass_rdata = wdata ^ {22'd0, addr, we, cs};
+  wire [31:0] bypass_rdata1 = {wdata[15:0], wdata[31:16]} ^ {23'd0, addr1, cs1};
+
+  assign rdata = scan_mode ? bypass_rdata : macro_rdata;
+  assign rdata1 = scan_mode ? bypass_rdata1 : macro_rdata1;
+
   // Each port's clock pulses only in the cycles of its own access; the macro reads or writes at the falling edge of
   // that pulse. The test enables are tied low: in scan modes the selects are low and the macro sees no clock.
   wire macro_clk0;
@@ -46,11 +60,11 @@
     .wmask0 (4'hf),
     .addr0  (addr),
     .din0   (wdata),
-    .dout0  (rdata),
+    .dout0  (macro_rdata),
     .clk1   (macro_clk1),
     .csb1   (~select1),
     .addr1  (addr1),
-    .dout1  (rdata1)
+    .dout1  (macro_rdata1)
   );
 
 endmodule
diff -ru a/rtl/sram_512x32.v b/rtl/sram_512x32.v
--- a/rtl/sram_512x32.v
+++ b/rtl/sram_512x32.v
@@ -12,6 +12,16 @@
   // Chip select is held off in scan mode, so shifting never reads or writes the array.
   wire select = cs & ~scan_mode;
 
+  // SCAN BYPASS
+  // In scan mode the array is deselected and its read port holds an unknown word, so the read data comes from
+  // this port's own inputs instead: the write data, with chip select, write enable and the address added into
+  // the low eleven bits. Every input reaches a read-data bit through one exclusive OR, and the write data sets
+  // each bit to either value. Outside scan mode the read data is the array's.
+  wire [31:0] macro_rdata;
+  wire [31:0] bypass_rdata = wdata ^ {21'd0, addr, we, cs};
+
+  assign rdata = scan_mode ? bypass_rdata : macro_rdata;
+
   // Port 0's clock pulses only in the cycles of an access. The macro takes its inputs at the rising edge and reads
   // or writes at the falling edge of the same pulse, so no later edge is needed; between accesses the read data
   // holds. The test enable is tied low: in scan modes the select is low and the macro sees no clock.
@@ -34,7 +44,7 @@
     .wmask0 (4'hf),
     .addr0  (addr),
     .din0   (wdata),
-    .dout0  (rdata),
+    .dout0  (macro_rdata),
     .clk1   (1'b0),
     .csb1   (1'b1),
     .addr1  (9'd0),
