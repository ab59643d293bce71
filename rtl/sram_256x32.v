// 256 x 32 view of the kit's 1 kB SRAM macro: read-write port 0 and read port 1.
module sram_256x32 (
  input         clk,
  input         scan_mode,

  // PORT 0
  input         cs,
  input         we,
  input  [7:0]  addr,
  input  [31:0] wdata,
  output [31:0] rdata,

  // PORT 1
  input         cs1,
  input  [7:0]  addr1,
  output [31:0] rdata1
);

  // Both chip selects are held off in scan mode, so shifting never reads or writes the array.
  wire select = cs & ~scan_mode;
  wire select1 = cs1 & ~scan_mode;

  // SCAN BYPASS
  // In scan mode both ports are deselected and hold unknown words, so the read data comes from the ports' own
  // inputs instead. Port 0 reads its write data with chip select, write enable and the address added into the
  // low ten bits. Port 1 has no data input: it reads the write data turned by half a word, with its own select
  // and address added into the low nine bits. Every input reaches a read-data bit through one exclusive OR, and
  // the write data sets each bit to either value. Outside scan mode the read data is the array's.
  wire [31:0] macro_rdata;
  wire [31:0] macro_rdata1;
  wire [31:0] bypass_rdata = wdata ^ {22'd0, addr, we, cs};
  wire [31:0] bypass_rdata1 = {wdata[15:0], wdata[31:16]} ^ {23'd0, addr1, cs1};

  assign rdata = scan_mode ? bypass_rdata : macro_rdata;
  assign rdata1 = scan_mode ? bypass_rdata1 : macro_rdata1;

  // Each port's clock pulses only in the cycles of its own access; the macro reads or writes at the falling edge of
  // that pulse. The test enables are tied low: in scan modes the selects are low and the macro sees no clock.
  wire macro_clk0;
  wire macro_clk1;

  clock_gate u_clk_gate0 (
    .clk     (clk),
    .enable  (select),
    .scan_en (1'b0),
    .gclk    (macro_clk0)
  );

  clock_gate u_clk_gate1 (
    .clk     (clk),
    .enable  (select1),
    .scan_en (1'b0),
    .gclk    (macro_clk1)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (macro_clk0),
    .csb0   (~select),
    .web0   (~we),
    .wmask0 (4'hf),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (macro_rdata),
    .clk1   (macro_clk1),
    .csb1   (~select1),
    .addr1  (addr1),
    .dout1  (macro_rdata1)
  );

endmodule
