// 512 x 32 single-port view of the kit's 2 kB SRAM macro.
module sram_512x32 (
  input         clk,
  input         scan_mode,
  input         cs,
  input         we,
  input  [8:0]  addr,
  input  [31:0] wdata,
  output [31:0] rdata
);

  // Chip select is held off in scan mode, so shifting never reads or writes the array.
  wire select = cs & ~scan_mode;

  // SCAN BYPASS
  // In scan mode the array is deselected and its read port holds an unknown word, so the read data comes from
  // this port's own inputs instead: the write data, with chip select, write enable and the address added into
  // the low eleven bits. Every input reaches a read-data bit through one exclusive OR, and the write data sets
  // each bit to either value. Outside scan mode the read data is the array's.
  wire [31:0] macro_rdata;
  wire [31:0] bypass_rdata = wdata ^ {21'd0, addr, we, cs};

  assign rdata = scan_mode ? bypass_rdata : macro_rdata;

  // Port 0's clock pulses only in the cycles of an access. The macro takes its inputs at the rising edge and reads
  // or writes at the falling edge of the same pulse, so no later edge is needed; between accesses the read data
  // holds. The test enable is tied low: in scan modes the select is low and the macro sees no clock.
  wire macro_clk;

  clock_gate u_clk_gate (
    .clk     (clk),
    .enable  (select),
    .scan_en (1'b0),
    .gclk    (macro_clk)
  );

  wire [31:0] unused_rdata1;

  // Port 1 is never used: its clock is tied low and it stays deselected, so it draws no clock power.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (macro_clk),
    .csb0   (~select),
    .web0   (~we),
    .wmask0 (4'hf),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (macro_rdata),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (unused_rdata1)
  );

endmodule
