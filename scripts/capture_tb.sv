`timescale 1ns / 1ps

module capture_tb;

  localparam int CHAINS = 8;
  localparam int SLOTS = 2048;
  localparam int MAX_PATTERNS = 16;
  localparam int INPUTS = 51;
  localparam int SHOWN = 5;          // mismatches printed per chain and pattern
  localparam real PERIOD = 40.0;

  reg        scan_clk = 1'b0;
  reg        scan_en = 1'b1;
  reg  [7:0] scan_in = 8'd0;
  reg  [INPUTS-1:0] functional = '0;
  wire [7:0] scan_out;
  wire [31:0] res_data;
  wire [31:0] host_rdata;
  wire       res_valid;
  wire       res_last;
  wire       host_ack;

  // Functional clocks rest and the reset pins stay inactive, as the test controller holds them.
  trk dut (
    .core_clk   (1'b0),
    .l1_clk     (1'b0),
    .l5_clk     (1'b0),
    .host_clk   (1'b0),
    .scan_clk   (scan_clk),
    .core_rst_n (1'b1),
    .l1_rst_n   (1'b1),
    .l5_rst_n   (1'b1),
    .host_rst_n (1'b1),
    .l1_data    (functional[50:49]),
    .l1_epoch   (functional[48]),
    .l5_data    (functional[47:46]),
    .l5_epoch   (functional[45]),
    .res_valid  (res_valid),
    .res_ready  (functional[44]),
    .res_data   (res_data),
    .res_last   (res_last),
    .host_req   (functional[43]),
    .host_we    (functional[42]),
    .host_addr  (functional[41:32]),
    .host_wdata (functional[31:0]),
    .host_ack   (host_ack),
    .host_rdata (host_rdata),
    .scan_mode  (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // PATTERN FILES
  logic load_bits [MAX_PATTERNS * CHAINS * SLOTS];
  logic expect_bits [MAX_PATTERNS * CHAINS * SLOTS];
  logic [INPUTS-1:0] input_words [MAX_PATTERNS];
  string names [CHAINS][SLOTS];
  int length [CHAINS];
  int patterns;
  int longest;

  int compared [CHAINS];
  int unknown [CHAINS];
  int mismatches [CHAINS];
  int failures = 0;

  function automatic int slot(int pattern, int chain, int position);
    return (pattern * CHAINS + chain) * SLOTS + position;
  endfunction

  task automatic read_files();
    string folder;
    int file;
    int chain;
    int position;
    string name;

    if (!$value$plusargs("capture=%s", folder)) begin
      $display("CAPTURE FAIL: no +capture= folder");
      $fatal(1);
    end
    file = $fopen({folder, "/chains.txt"}, "r");
    if (file == 0 || $fscanf(file, "%d\n", patterns) != 1 || patterns < 1 || patterns > MAX_PATTERNS) begin
      $display("CAPTURE FAIL: %s/chains.txt gives no pattern count", folder);
      $fatal(1);
    end
    while ($fscanf(file, "%d %d %s\n", chain, position, name) == 3) begin
      if (chain < 0 || chain >= CHAINS || position != length[chain] || position >= SLOTS) begin
        $display("CAPTURE FAIL: chains.txt has chain %0d position %0d out of order", chain, position);
        $fatal(1);
      end
      names[chain][position] = name;
      length[chain]++;
    end
    if (!$feof(file)) begin
      $display("CAPTURE FAIL: chains.txt has an unreadable line after chain %0d position %0d", chain, position);
      $fatal(1);
    end
    $fclose(file);

    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] == 0) begin
        $display("CAPTURE FAIL: chain %0d has no flops in chains.txt", index);
        $fatal(1);
      end
      longest = length[index] > longest ? length[index] : longest;
    end

    for (int index = 0; index < MAX_PATTERNS * CHAINS * SLOTS; index++) begin
      load_bits[index] = 1'bx;
      expect_bits[index] = 1'bz;
    end
    $readmemb({folder, "/load.mem"}, load_bits);
    $readmemb({folder, "/expect.mem"}, expect_bits);
    $readmemb({folder, "/inputs.mem"}, input_words);
    for (int pattern = 0; pattern < patterns; pattern++) begin
      if ($isunknown(input_words[pattern])) begin
        $display("CAPTURE FAIL: inputs.mem has no word for pattern %0d", pattern);
        $fatal(1);
      end
      for (int index = 0; index < CHAINS; index++) begin
        for (int position = 0; position < length[index]; position++) begin
          if ($isunknown(load_bits[slot(pattern, index, position)]) || expect_bits[slot(pattern, index, position)] === 1'bz) begin
            $display("CAPTURE FAIL: pattern %0d chain %0d position %0d missing from the memory files", pattern, index, position);
            $fatal(1);
          end
        end
      end
    end
  endtask

  // SHIFT
  // Every chain shifts as long as the longest, so the first bits into a shorter chain fall out of its end. The
  // sample before rising edge k is the flop k places from the end. The lockup latches between clock domains
  // pass their bit within the same cycle and add no shift.
  task automatic shift(int load_pattern, int unload_pattern);
    int position;

    for (int index = 0; index < CHAINS; index++) begin
      compared[index] = 0;
      unknown[index] = 0;
      mismatches[index] = 0;
    end
    for (int cycle = 0; cycle < longest; cycle++) begin
      for (int index = 0; index < CHAINS; index++) begin
        position = longest - 1 - cycle;
        scan_in[index] = load_pattern >= 0 && position < length[index] ? load_bits[slot(load_pattern, index, position)] : 1'b0;
      end
      #(PERIOD / 2);
      for (int index = 0; index < CHAINS; index++) begin
        position = length[index] - 1 - cycle;
        if (unload_pattern >= 0 && position >= 0) begin
          check(unload_pattern, index, position, scan_out[index]);
        end
      end
      scan_clk = 1'b1;
      #(PERIOD / 2);
      scan_clk = 1'b0;
    end

    if (unload_pattern >= 0) begin
      for (int index = 0; index < CHAINS; index++) begin
        if (mismatches[index] == 0 && compared[index] + unknown[index] == length[index]) begin
          $display("pattern %0d chain %0d: %0d flops, %0d compared, %0d unknown, pass",
                   unload_pattern, index, length[index], compared[index], unknown[index]);
        end else begin
          $display("pattern %0d chain %0d: %0d flops, %0d compared, %0d unknown, FAIL: %0d mismatches",
                   unload_pattern, index, length[index], compared[index], unknown[index], mismatches[index]);
          failures++;
        end
      end
    end
  endtask

  task automatic check(int pattern, int chain, int position, logic seen);
    logic expected;

    expected = expect_bits[slot(pattern, chain, position)];
    if (expected === 1'bx) begin
      unknown[chain]++;
      return;
    end
    compared[chain]++;
    if (seen !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] <= SHOWN) begin
        $display("pattern %0d chain %0d position %0d %s: expected %b, unloaded %b",
                 pattern, chain, position, names[chain][position], expected, seen);
      end
    end
  endtask

  // CAPTURE CYCLE
  // The netlist runs with the kit's functional models at zero delay, the flops switching one time unit after
  // their clock, so the capture edge is ideal and no path delay, skew or hold time is checked here.
  initial begin
    read_files();

    for (int pattern = 0; pattern <= patterns; pattern++) begin
      if (pattern < patterns) begin
        functional = input_words[pattern];
      end
      shift(pattern < patterns ? pattern : -1, pattern - 1);
      if (pattern < patterns) begin
        scan_en = 1'b0;
        #(PERIOD / 2);
        scan_clk = 1'b1;
        #(PERIOD / 2);
        scan_clk = 1'b0;
        #(PERIOD / 4);
        scan_en = 1'b1;
      end
    end

    if (failures == 0) begin
      $display("CAPTURE PASS: %0d patterns on %0d chains", patterns, CHAINS);
    end else begin
      $display("CAPTURE FAIL: %0d chain unloads of %0d", failures, patterns * CHAINS);
      $fatal(1);
    end
    $finish;
  end

endmodule
