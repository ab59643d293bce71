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
    .dout0  (rdata),
    .clk1   (macro_clk1),
    .csb1   (~select1),
    .addr1  (addr1),
    .dout1  (rdata1)
  );

endmodule
