// Both ring sizes on the kit SRAM model: full fill, pair reads at every word, and no access in scan mode.
`timescale 1ns/1ps
module ring_bank_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_mode = 1'b0;

  always #6.10945 clk = ~clk;

  int errors = 0;

  function automatic logic [31:0] pattern(int lane, int word);
    return (word * 32'h9e3779b1) ^ (lane * 32'h5a5a0000) ^ 32'h0000a5c3;
  endfunction

  // L1 RING
  logic        l1_wr_en = 1'b0;
  logic [8:0]  l1_wr_row = 9'd0;
  logic [2:0]  l1_wr_macro = 3'd0;
  logic [31:0] l1_wr_data = 32'd0;
  logic        l1_rd_en = 1'b0;
  logic [8:0]  l1_rd_row = 9'd0;
  logic [2:0]  l1_rd_macro = 3'd0;
  wire         l1_rd_valid;
  wire  [31:0] l1_rd_word0;
  wire  [31:0] l1_rd_word1;

  ring_bank #(.N(2)) u_ring_l1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .wr_en     (l1_wr_en),
    .wr_row    (l1_wr_row),
    .wr_macro  (l1_wr_macro),
    .wr_data   (l1_wr_data),
    .rd_en     (l1_rd_en),
    .rd_row    (l1_rd_row),
    .rd_macro  (l1_rd_macro),
    .rd_valid  (l1_rd_valid),
    .rd_word0  (l1_rd_word0),
    .rd_word1  (l1_rd_word1)
  );

  // L5 RING
  logic        l5_wr_en = 1'b0;
  logic [8:0]  l5_wr_row = 9'd0;
  logic [2:0]  l5_wr_macro = 3'd0;
  logic [31:0] l5_wr_data = 32'd0;
  logic        l5_rd_en = 1'b0;
  logic [8:0]  l5_rd_row = 9'd0;
  logic [2:0]  l5_rd_macro = 3'd0;
  wire         l5_rd_valid;
  wire  [31:0] l5_rd_word0;
  wire  [31:0] l5_rd_word1;

  ring_bank #(.N(5)) u_ring_l5 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .wr_en     (l5_wr_en),
    .wr_row    (l5_wr_row),
    .wr_macro  (l5_wr_macro),
    .wr_data   (l5_wr_data),
    .rd_en     (l5_rd_en),
    .rd_row    (l5_rd_row),
    .rd_macro  (l5_rd_macro),
    .rd_valid  (l5_rd_valid),
    .rd_word0  (l5_rd_word0),
    .rd_word1  (l5_rd_word1)
  );

  // READ CHECK
  // The word asked for in cycle t comes back with rd_valid in cycle t + 3.
  int l1_asked [$];
  int l5_asked [$];
  int l1_reads = 0;
  int l5_reads = 0;
  int l1_pending [0:3];
  int l5_pending [0:3];
  logic [3:0] l1_valid_pipe = 4'd0;
  logic [3:0] l5_valid_pipe = 4'd0;

  always @(posedge clk) begin
    l1_valid_pipe <= {l1_valid_pipe[2:0], l1_rd_en};
    l5_valid_pipe <= {l5_valid_pipe[2:0], l5_rd_en};
    l1_pending[1:3] <= l1_pending[0:2];
    l5_pending[1:3] <= l5_pending[0:2];
    l1_pending[0] <= int'(l1_rd_row) * 2 + int'(l1_rd_macro);
    l5_pending[0] <= int'(l5_rd_row) * 5 + int'(l5_rd_macro);
    if (rst_n && l1_rd_valid !== l1_valid_pipe[2]) begin
      errors++;
      $display("L1 rd_valid out of step");
    end
    if (rst_n && l5_rd_valid !== l5_valid_pipe[2]) begin
      errors++;
      $display("L5 rd_valid out of step");
    end
    if (l1_rd_valid) begin
      l1_reads++;
      if (l1_rd_word0 !== pattern(1, l1_pending[2]) || l1_rd_word1 !== pattern(1, l1_pending[2] + 1)) begin
        errors++;
        if (errors < 10) begin
          $display("L1 read of word %0d returned %h %h", l1_pending[2], l1_rd_word0, l1_rd_word1);
        end
      end
    end
    if (l5_rd_valid) begin
      l5_reads++;
      if (l5_rd_word0 !== pattern(5, l5_pending[2]) || l5_rd_word1 !== pattern(5, l5_pending[2] + 1)) begin
        errors++;
        if (errors < 10) begin
          $display("L5 read of word %0d returned %h %h", l5_pending[2], l5_rd_word0, l5_rd_word1);
        end
      end
    end
  end

  // SEQUENCE
  // Stimulus changes on falling edges. The SRAM model samples its pins in a process that also waits on
  // delays, and Verilator can run it after same-edge updates made by another such process.
  initial begin
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    // Fill both rings, the L5 ring's last word once in scan mode with other data
    for (int word = 0; word < 2560; word++) begin
      @(negedge clk);
      l1_wr_en = (word < 1024);
      l1_wr_row = 9'(word / 2);
      l1_wr_macro = 3'(word % 2);
      l1_wr_data = pattern(1, word);
      l5_wr_en = 1'b1;
      l5_wr_row = 9'(word / 5);
      l5_wr_macro = 3'(word % 5);
      l5_wr_data = pattern(5, word);
    end
    @(negedge clk);
    l1_wr_en = 1'b0;
    scan_mode = 1'b1;
    l5_wr_data = 32'hdead_beef;
    @(negedge clk);
    l5_wr_en = 1'b0;
    scan_mode = 1'b0;

    // Read every pair, back to back
    for (int word = 0; word < 2559; word++) begin
      @(negedge clk);
      l1_rd_en = (word < 1023);
      l1_rd_row = 9'(word / 2);
      l1_rd_macro = 3'(word % 2);
      l5_rd_en = 1'b1;
      l5_rd_row = 9'(word / 5);
      l5_rd_macro = 3'(word % 5);
    end
    @(negedge clk);
    l1_rd_en = 1'b0;
    l5_rd_en = 1'b0;
    repeat (5) @(negedge clk);

    if (l1_reads != 1023 || l5_reads != 2559) begin
      errors++;
      $display("%0d L1 and %0d L5 reads came back", l1_reads, l5_reads);
    end
    $display("ring_bank: %0d L1 and %0d L5 pair reads checked, %0d errors", l1_reads, l5_reads, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
