// Unit testbench for the host port: registers, context window and resets at asynchronous clocks.
`timescale 1ns / 1ps

module host_port_tb;

  parameter ACCESSES = 3000;
  parameter RESET_CASES = 60;

  localparam real HOST_HALF = 10.41665;
  real core_half = 6.10945;

  // Shortest reset pulses: four cycles of the slower clock, host_clk (83.3 ns).
  localparam MIN_HOST_RESET = 4;
  localparam MIN_CORE_RESET = 7;

  localparam [9:0] ID = 10'h000;
  localparam [9:0] CTRL = 10'h001;
  localparam [9:0] CAP_EPOCH = 10'h002;
  localparam [9:0] CAP_CFG = 10'h003;
  localparam [9:0] CH_ENABLE = 10'h004;
  localparam [9:0] CH_COMMIT = 10'h005;
  localparam [9:0] STATUS = 10'h006;
  localparam [9:0] EPOCH = 10'h007;
  localparam [9:0] CH_VALID = 10'h008;
  localparam [9:0] CH_POSITIONED = 10'h009;
  localparam [9:0] ROT_CYCLES = 10'h00A;
  localparam [9:0] LOOP_L1 = 10'h00B;
  localparam [9:0] LOOP_L5 = 10'h00C;
  localparam [9:0] ERRORS = 10'h00D;
  localparam [9:0] CTX = 10'h200;

  int seed;

  // CLOCKS
  logic host_clk = 1'b0;
  logic core_clk = 1'b0;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    #($urandom_range(0, 20000) / 1000.0);
    forever #(HOST_HALF) host_clk = ~host_clk;
  end

  // +core_ns runs the core at another period, to try the handshake at other clock ratios.
  initial begin
    real core_ns;
    if ($value$plusargs("core_ns=%f", core_ns))
      core_half = core_ns / 2.0;
    #($urandom_range(0, 12000) / 1000.0);
    forever #(core_half) core_clk = ~core_clk;
  end

  // RESETS
  // Same behaviour as reset_sync: asserted at once, released on the second edge.
  logic host_rst_pin_n = 1'b0;
  logic core_rst_pin_n = 1'b0;
  logic [1:0] host_rst_pipe;
  logic [1:0] core_rst_pipe;
  wire host_rst_n = host_rst_pipe[1];
  wire core_rst_n = core_rst_pipe[1];

  // The kit flop models clear one time unit after their reset falls, so a host edge in that time can
  // still launch an acknowledge. The checks take the core to be in reset from then on.
  localparam real CLEAR_DELAY = 1.0;
  wire #(CLEAR_DELAY) core_cleared_n = core_rst_n;

  always @(posedge host_clk or negedge host_rst_pin_n) begin
    if (!host_rst_pin_n)
      host_rst_pipe <= 2'b00;
    else
      host_rst_pipe <= {host_rst_pipe[0], 1'b1};
  end

  always @(posedge core_clk or negedge core_rst_pin_n) begin
    if (!core_rst_pin_n)
      core_rst_pipe <= 2'b00;
    else
      core_rst_pipe <= {core_rst_pipe[0], 1'b1};
  end

  // DEVICE UNDER TEST
  logic        host_req = 1'b0;
  logic        host_we = 1'b0;
  logic [9:0]  host_addr = '0;
  logic [31:0] host_wdata = '0;
  wire         host_ack;
  wire [31:0]  host_rdata;

  wire         cap_arm;
  wire [31:0]  cap_epoch;
  wire [3:0]   cap_quarters;
  wire [11:0]  cap_offset;
  wire         epoch_wr;
  wire [31:0]  epoch_wdata;
  wire [23:0]  ch_enable;
  wire         ch_commit;
  wire [4:0]   ch_commit_ch;
  wire [31:0]  loop_l1;
  wire [31:0]  loop_l5;
  wire         ctx_req;
  wire         ctx_we;
  wire [7:0]   ctx_row;
  wire [63:0]  ctx_wdata;
  logic        ctx_ack = 1'b0;
  logic [63:0] ctx_rdata = '0;

  logic [31:0] epoch_l1 = '0;
  logic [2:0]  cap_state_l1 = '0;
  logic [2:0]  cap_state_l5 = '0;
  logic        l1_up = 1'b0;
  logic        l5_up = 1'b0;
  logic        pass_busy = 1'b0;
  logic        rot_busy = 1'b0;
  logic        cap_complete = 1'b0;
  logic [23:0] ch_valid = '0;
  logic [23:0] ch_positioned = '0;
  logic [31:0] rot_cycles = '0;
  logic [4:0]  error_drive = '0;
  logic [4:0]  error_collide = '0;
  wire  [4:0]  error_in = error_drive | (error_collide & {5{dut.write_errors}});

  host_port dut (
    .host_clk        (host_clk),
    .host_rst_n      (host_rst_n),
    .host_req        (host_req),
    .host_we         (host_we),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_ack        (host_ack),
    .host_rdata      (host_rdata),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .cap_arm         (cap_arm),
    .cap_epoch       (cap_epoch),
    .cap_quarters    (cap_quarters),
    .cap_offset      (cap_offset),
    .epoch_wr        (epoch_wr),
    .epoch_wdata     (epoch_wdata),
    .ch_enable       (ch_enable),
    .ch_commit       (ch_commit),
    .ch_commit_ch    (ch_commit_ch),
    .loop_l1         (loop_l1),
    .loop_l5         (loop_l5),
    .ctx_req         (ctx_req),
    .ctx_we          (ctx_we),
    .ctx_row         (ctx_row),
    .ctx_wdata       (ctx_wdata),
    .ctx_ack         (ctx_ack),
    .ctx_rdata       (ctx_rdata),
    .epoch_l1        (epoch_l1),
    .cap_state_l1    (cap_state_l1),
    .cap_state_l5    (cap_state_l5),
    .l1_up           (l1_up),
    .l5_up           (l5_up),
    .pass_busy       (pass_busy),
    .rot_busy        (rot_busy),
    .cap_complete    (cap_complete),
    .ch_valid        (ch_valid),
    .ch_positioned   (ch_positioned),
    .rot_cycles      (rot_cycles),
    .err_l1_lost     (error_in[0]),
    .err_l5_lost     (error_in[1]),
    .err_arm_refused (error_in[2]),
    .err_l1_missed   (error_in[3]),
    .err_l5_missed   (error_in[4])
  );

  // BOOKKEEPING
  int errors = 0;
  int accesses = 0;
  int ctx_accesses = 0;
  int host_reset_cases = 0;
  int held_reset_cases = 0;
  int core_reset_cases = 0;
  int dropped_cases = 0;
  int next_in_reset_cases = 0;
  int first_cycle_accesses = 0;
  int abandoned_seen = 0;
  logic loose_checks = 1'b0;             // skip request and pulse counts next to an interrupted access

  task automatic fail(input string what);
    errors++;
    if (errors <= 200)
      $display("ERROR %0t: %s", $time, what);
  endtask

  // CONTEXT RAM AND ENGINE
  // Answers each context request after a random wait, as the engine does between switches.
  logic [63:0] memory [0:255];
  int ctx_requests = 0;
  int ctx_delay_max = 12;
  int countdown = -1;
  logic ack_on_drop = 1'b0;              // answer in the cycle in which the request is seen to fall

  initial begin
    for (int row = 0; row < 256; row++)
      memory[row] = {$urandom, $urandom};
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ctx_ack <= 1'b0;
      countdown = -1;
    end else begin
      ctx_ack <= 1'b0;
      ctx_rdata <= {$urandom, $urandom};
      if (ctx_req && !ctx_ack) begin
        if (countdown < 0) begin
          countdown = $urandom_range(0, ctx_delay_max);
          ctx_requests++;
          if (ctx_row >= 8'd240)
            fail($sformatf("context request for spare row %0d", ctx_row));
        end else if (countdown == 0 || (ack_on_drop && !dut.u_req_sync.first)) begin
          ctx_ack <= 1'b1;
          countdown = -1;
          if (ctx_we)
            memory[ctx_row] <= ctx_wdata;
          else
            ctx_rdata <= memory[ctx_row];
        end else begin
          countdown--;
        end
      end
    end
  end

  // CORE-SIDE MONITORS
  int arms_seen = 0;
  int epochs_seen = 0;
  int commits_seen = 0;
  logic [31:0] last_epoch_wdata;
  logic [4:0] last_commit_ch;
  logic ctx_held = 1'b0;
  logic last_cap_arm = 1'b0;
  logic last_epoch_wr = 1'b0;
  logic last_ch_commit = 1'b0;
  logic [72:0] ctx_last;

  // Pulses are counted as they rise, since the acknowledge can come back before a slow core's next edge.
  always @(posedge cap_arm) begin
    #0.1;
    if (core_rst_n)
      arms_seen++;
  end

  always @(posedge epoch_wr) begin
    #0.1;
    if (core_rst_n) begin
      epochs_seen++;
      last_epoch_wdata = epoch_wdata;
    end
  end

  always @(posedge ch_commit) begin
    #0.1;
    if (core_rst_n) begin
      commits_seen++;
      last_commit_ch = ch_commit_ch;
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (cap_arm && last_cap_arm)
        fail("cap_arm high for two cycles");
      if (epoch_wr && last_epoch_wr)
        fail("epoch_wr high for two cycles");
      if (ch_commit && last_ch_commit)
        fail("ch_commit high for two cycles");
      if (ctx_held && ctx_req && {ctx_we, ctx_row, ctx_wdata} != ctx_last)
        fail("context request changed before its acknowledge");
      if (dut.abandoned && !dut.ctx_ack)
        abandoned_seen++;
    end
    last_cap_arm <= cap_arm;
    last_epoch_wr <= epoch_wr;
    last_ch_commit <= ch_commit;
    ctx_held <= core_rst_n && ctx_req && !ctx_ack;
    ctx_last <= {ctx_we, ctx_row, ctx_wdata};
  end

  // HOST-SIDE PROTOCOL CHECKS
  logic        last_ack = 1'b0;
  logic        last_req = 1'b0;
  logic        last_core_cleared_n = 1'b0;
  logic        last_host_rst_n = 1'b0;
  logic [31:0] last_rdata;

  always @(posedge host_clk) begin
    if (!host_rst_n && host_ack)
      fail("host_ack high in host reset");
    if (host_ack && !last_ack) begin
      if (!last_req)
        fail("host_ack rose without a request");
      if (!last_core_cleared_n)
        fail("host_ack rose while the core was in reset");
      if (!last_host_rst_n)
        fail("host_ack rose while the host domain was in reset");
    end
    if (!host_ack && last_ack && last_req && host_rst_n)
      fail("host_ack fell while host_req was high");
    if (host_ack && last_ack && host_rdata != last_rdata)
      fail("host_rdata changed while host_ack was high");
    last_ack <= host_ack;
    last_req <= host_req;
    last_core_cleared_n <= core_cleared_n;
    last_host_rst_n <= host_rst_n;
    last_rdata <= host_rdata;
  end

  always @(negedge host_rst_n) begin
    #0.1;
    if (host_ack)
      fail("host_ack high right after host reset asserted");
  end

  // REGISTER MODEL
  logic [31:0] m_cap_epoch;
  logic [3:0]  m_quarters;
  logic [11:0] m_offset;
  logic [23:0] m_enable;
  logic [31:0] m_loop_l1;
  logic [31:0] m_loop_l5;
  logic [4:0]  m_errors;
  logic [31:0] m_write_high;
  logic [31:0] m_read_high;
  logic        write_high_known;
  logic        read_high_known;
  int          arms_expected;
  int          epochs_expected;
  int          commits_expected;

  function automatic void model_reset();
    m_cap_epoch = 32'd0;
    m_quarters = 4'd8;
    m_offset = 12'd0;
    m_enable = 24'd0;
    m_loop_l1 = 32'd0;
    m_loop_l5 = 32'd0;
    m_errors = 5'd0;
    m_write_high = 32'd0;
    m_read_high = 32'd0;
    write_high_known = 1'b1;
    read_high_known = 1'b1;
    arms_expected = 0;
    epochs_expected = 0;
    commits_expected = 0;
    arms_seen = 0;
    epochs_seen = 0;
    commits_seen = 0;
  endfunction

  // The core reset clears the registers and the pulse counts together.
  int core_resets = 0;

  always @(negedge core_rst_n) begin
    core_resets++;
    model_reset();
  end

  function automatic logic is_ctx(input logic [9:0] addr);
    return addr >= CTX && addr < CTX + 10'd480;
  endfunction

  function automatic logic [31:0] expected_read(input logic [9:0] addr);
    if (is_ctx(addr))
      return addr[0] ? m_read_high : memory[addr[8:1]][31:0];
    case (addr)
      ID:            return 32'h54524B31;
      CAP_EPOCH:     return m_cap_epoch;
      CAP_CFG:       return {4'd0, m_offset, 12'd0, m_quarters};
      CH_ENABLE:     return {8'd0, m_enable};
      STATUS:        return {21'd0, cap_complete, rot_busy, pass_busy, l5_up, l1_up, cap_state_l5, cap_state_l1};
      EPOCH:         return epoch_l1;
      CH_VALID:      return {8'd0, ch_valid};
      CH_POSITIONED: return {8'd0, ch_positioned};
      ROT_CYCLES:    return rot_cycles;
      LOOP_L1:       return m_loop_l1;
      LOOP_L5:       return m_loop_l5;
      ERRORS:        return {27'd0, m_errors};
      default:       return 32'd0;
    endcase
  endfunction

  function automatic void model_write(input logic [9:0] addr, input logic [31:0] data);
    if (is_ctx(addr)) begin
      if (addr[0]) begin
        m_write_high = data;
        write_high_known = 1'b1;
      end
      return;
    end
    case (addr)
      CTRL:      arms_expected += int'(data[0]);
      CAP_EPOCH: m_cap_epoch = data;
      CAP_CFG: begin
        m_quarters = data[3:0];
        m_offset = data[27:16];
      end
      CH_ENABLE: m_enable = data[23:0];
      CH_COMMIT: commits_expected += int'(data[4:0] < 5'd24);
      EPOCH:     epochs_expected++;
      LOOP_L1:   m_loop_l1 = data;
      LOOP_L5:   m_loop_l5 = data;
      ERRORS:    m_errors = m_errors & ~data[4:0];
      default:   ;
    endcase
  endfunction

  task automatic randomize_status();
    epoch_l1 = $urandom;
    {cap_state_l1, cap_state_l5, l1_up, l5_up, pass_busy, rot_busy, cap_complete} = 11'($urandom);
    ch_valid = 24'($urandom);
    ch_positioned = 24'($urandom);
    rot_cycles = $urandom;
  endtask

  // HOST MASTER
  // Raises a request and waits for the acknowledge. A reset of the host domain resets the
  // master as well, which then drops its request at once. A core reset asserted after the
  // request rose drops the access, so the master gives it up in the next host cycle.
  // An acknowledge seen within a cycle of a core reset may belong to an access that the reset then
  // undid, so near_reset tells the checker to take the model from the reset alone.
  logic near_reset;
  logic master_holds = 1'b0;             // the master is not reset with the host domain

  task automatic host_request(input logic we, input logic [9:0] addr, input logic [31:0] data, input logic aligned,
                              output logic [31:0] rdata, output logic acked);
    int waited = 0;
    int resets_seen = core_resets;
    int resets_at_request;
    acked = 1'b0;
    near_reset = 1'b0;
    rdata = 32'd0;
    if (!aligned) begin
      @(posedge host_clk);
      #1;
    end
    host_req = 1'b1;
    host_we = we;
    host_addr = addr;
    host_wdata = data;
    resets_at_request = core_resets;
    forever begin
      @(posedge host_clk);
      if (!master_holds && (!host_rst_pin_n || !host_rst_n))
        break;
      if (host_ack) begin
        rdata = host_rdata;
        acked = 1'b1;
        near_reset = core_resets != resets_seen;
        break;
      end
      if (core_resets != resets_at_request)
        break;
      resets_seen = core_resets;
      waited++;
      if (waited > 4000) begin
        fail($sformatf("no acknowledge for address %03h", addr));
        break;
      end
    end
  endtask

  // Ends the handshake, with the address and data scrambled once the request is low.
  task automatic host_release(input logic acked);
    if (acked) begin
      repeat ($urandom_range(0, 2)) begin
        @(posedge host_clk);
        if (!host_rst_n)
          break;
      end
    end
    #1;
    host_req = 1'b0;
    host_we = 1'($urandom);
    host_addr = 10'($urandom);
    host_wdata = $urandom;
    while (host_ack && host_rst_n)
      @(posedge host_clk);
  endtask

  task automatic host_cycle(input logic we, input logic [9:0] addr, input logic [31:0] data, input logic aligned,
                            output logic [31:0] rdata, output logic acked);
    host_request(we, addr, data, aligned, rdata, acked);
    host_release(acked);
  endtask

  // One checked access. Returns 0 when a host reset cut it short.
  task automatic access(input logic we, input logic [9:0] addr, input logic [31:0] data,
                        input logic aligned = 1'b0, output logic [31:0] rdata, output logic acked);
    int ctx_before;
    randomize_status();
    ctx_before = ctx_requests;
    // The model is checked in the cycle the acknowledge is seen, ahead of any later reset.
    host_request(we, addr, data, aligned, rdata, acked);
    check_access(we, addr, data, rdata, acked, ctx_before);
    host_release(acked);
  endtask

  task automatic check_access(input logic we, input logic [9:0] addr, input logic [31:0] data,
                              input logic [31:0] rdata, input logic acked, input int ctx_before);
    logic [31:0] expected;
    logic [63:0] row_value;
    if (!acked)
      return;
    accesses++;
    if (near_reset)
      return;
    if (is_ctx(addr))
      ctx_accesses++;

    if (we) begin
      if (is_ctx(addr) && !addr[0]) begin
        row_value = memory[addr[8:1]];
        if (row_value[31:0] != data || (write_high_known && row_value[63:32] != m_write_high))
          fail($sformatf("context row %0d holds %016h after writing %08h_%08h", addr[8:1], row_value, m_write_high, data));
      end
      model_write(addr, data);
    end else begin
      expected = expected_read(addr);
      if (!(is_ctx(addr) && addr[0] && !read_high_known) && rdata != expected)
        fail($sformatf("read %03h gave %08h, expected %08h", addr, rdata, expected));
      if (is_ctx(addr) && !addr[0]) begin
        m_read_high = memory[addr[8:1]][63:32];
        read_high_known = 1'b1;
      end
    end

    if (loose_checks)
      return;
    if (ctx_requests - ctx_before != int'(is_ctx(addr) && !addr[0]))
      fail($sformatf("access to %03h made %0d context requests", addr, ctx_requests - ctx_before));
    if (arms_seen != arms_expected || epochs_seen != epochs_expected || commits_seen != commits_expected)
      fail($sformatf("pulses arm %0d/%0d epoch %0d/%0d commit %0d/%0d", arms_seen, arms_expected,
                     epochs_seen, epochs_expected, commits_seen, commits_expected));
    if (we && addr == EPOCH && last_epoch_wdata != data)
      fail("epoch_wdata wrong in its pulse");
    if (we && addr == CH_COMMIT && data[4:0] < 5'd24 && last_commit_ch != data[4:0])
      fail("ch_commit_ch wrong in its pulse");
  endtask

  task automatic check_outputs();
    if (cap_epoch != m_cap_epoch || cap_quarters != m_quarters || cap_offset != m_offset || ch_enable != m_enable
        || loop_l1 != m_loop_l1 || loop_l5 != m_loop_l5)
      fail("register outputs differ from the model");
  endtask

  task automatic raise_errors(input logic [4:0] bits);
    @(posedge core_clk);
    #1;
    error_drive = bits;
    @(posedge core_clk);
    #1;
    error_drive = 5'd0;
    m_errors = m_errors | bits;
  endtask

  // RANDOM ACCESSES
  logic [9:0] register_addresses [14] = '{ID, CTRL, CAP_EPOCH, CAP_CFG, CH_ENABLE, CH_COMMIT, STATUS, EPOCH,
                                          CH_VALID, CH_POSITIONED, ROT_CYCLES, LOOP_L1, LOOP_L5, ERRORS};

  function automatic logic [9:0] random_address();
    case ($urandom_range(0, 9))
      0, 1, 2, 3: return register_addresses[$urandom_range(0, 13)];
      4:          return 10'($urandom_range(14, 511));
      5:          return CTX + 10'($urandom_range(480, 511));
      default:    return CTX + 10'($urandom_range(0, 479));
    endcase
  endfunction

  task automatic random_access(input logic aligned = 1'b0, output logic acked);
    logic [9:0] addr = random_address();
    logic [31:0] data = $urandom;
    logic [31:0] rdata;
    logic we = 1'($urandom);
    if (addr == CH_COMMIT)
      data[4:0] = 5'($urandom_range(0, 31));
    // A low write needs a known high word to be checked.
    if (we && is_ctx(addr) && !addr[0] && !write_high_known)
      addr[0] = 1'b1;
    access(we, addr, data, aligned, rdata, acked);
  endtask

  // Settles the model after an access that a host reset cut short, whose effect is unknown.
  task automatic settle_after_host_reset(input logic we, input logic [9:0] addr, input logic [31:0] data,
                                         input int ctx_before);
    logic [31:0] rdata;
    logic acked;
    repeat (100) @(posedge core_clk);
    if (we && !is_ctx(addr) && addr inside {CAP_EPOCH, CAP_CFG, CH_ENABLE, LOOP_L1, LOOP_L5, ERRORS}) begin
      host_cycle(1'b0, addr, 32'd0, 1'b0, rdata, acked);
      if (rdata != expected_read(addr)) begin
        model_write(addr, data);
        if (rdata != expected_read(addr))
          fail($sformatf("register %03h holds %08h after an interrupted write", addr, rdata));
      end
    end
    if (arms_seen - arms_expected > 1 || epochs_seen - epochs_expected > 1 || commits_seen - commits_expected > 1
        || arms_seen < arms_expected || epochs_seen < epochs_expected || commits_seen < commits_expected)
      fail("interrupted write gave more than one pulse");
    arms_expected = arms_seen;
    epochs_expected = epochs_seen;
    commits_expected = commits_seen;
    if (is_ctx(addr) && addr[0] && we)
      write_high_known = 1'b0;
    if (is_ctx(addr) && !addr[0] && !we)
      read_high_known = 1'b0;
    if (ctx_requests - ctx_before > int'(is_ctx(addr) && !addr[0]))
      fail("interrupted access made more than one context request");
  endtask

  // DIRECTED TESTS
  task automatic check_reset_values();
    logic [31:0] rdata;
    logic acked;
    foreach (register_addresses[k]) begin
      access(1'b0, register_addresses[k], 32'd0, 1'b0, rdata, acked);
    end
    access(1'b0, CTX + 10'd1, 32'd0, 1'b0, rdata, acked);
    access(1'b0, 10'h00E, 32'd0, 1'b0, rdata, acked);
    access(1'b0, 10'h3FF, 32'd0, 1'b0, rdata, acked);
    check_outputs();
  endtask

  task automatic check_access_types();
    logic [31:0] rdata;
    logic acked;
    logic [31:0] patterns [3] = '{32'hFFFFFFFF, 32'h00000000, 32'hA5C3_5A3C};
    foreach (register_addresses[k]) begin
      foreach (patterns[p]) begin
        if (register_addresses[k] == ERRORS)
          raise_errors(5'h1F);
        access(1'b1, register_addresses[k], patterns[p], 1'b0, rdata, acked);
        foreach (register_addresses[j])
          access(1'b0, register_addresses[j], 32'd0, 1'b0, rdata, acked);
        check_outputs();
      end
    end
  endtask

  task automatic check_context_order();
    logic [31:0] rdata;
    logic acked;
    logic [63:0] value;
    logic [7:0] row;
    for (int n = 0; n < 60; n++) begin
      row = n == 0 ? 8'd0 : n == 1 ? 8'd239 : 8'($urandom_range(0, 239));
      value = {$urandom, $urandom};
      access(1'b1, CTX + {1'b0, row, 1'b1}, value[63:32], 1'b0, rdata, acked);
      access(1'b1, CTX + {1'b0, row, 1'b0}, value[31:0], 1'b0, rdata, acked);
      if (memory[row] != value)
        fail($sformatf("context row %0d holds %016h, expected %016h", row, memory[row], value));
      access(1'b0, CTX + {1'b0, row, 1'b0}, 32'd0, 1'b0, rdata, acked);
      access(1'b0, CTX + {1'b0, row, 1'b1}, 32'd0, 1'b0, rdata, acked);
      if (rdata != value[63:32])
        fail("high word read back wrong");
    end
    for (int spare = 480; spare < 512; spare++) begin
      access(1'b1, CTX + 10'(spare), $urandom, 1'b0, rdata, acked);
      access(1'b0, CTX + 10'(spare), 32'd0, 1'b0, rdata, acked);
    end
  endtask

  task automatic check_errors();
    logic [31:0] rdata;
    logic acked;
    for (int n = 0; n < 40; n++) begin
      raise_errors(5'($urandom));
      access(1'b0, ERRORS, 32'd0, 1'b0, rdata, acked);
      error_collide = 5'($urandom);
      access(1'b1, ERRORS, $urandom, 1'b0, rdata, acked);
      m_errors = m_errors | error_collide;
      error_collide = 5'd0;
      access(1'b0, ERRORS, 32'd0, 1'b0, rdata, acked);
    end
  endtask

  // Waits for the host domain to leave reset and starts an access in its first cycle.
  task automatic first_cycle_access();
    logic acked;
    @(posedge host_clk iff host_rst_n);
    #1;
    first_cycle_accesses++;
    random_access(1'b1, acked);
    if (!acked)
      fail("first access after reset was not acknowledged");
  endtask

  function automatic logic [9:0] quiet_address();
    logic [9:0] quiet [6] = '{ID, STATUS, EPOCH, CH_VALID, CH_POSITIONED, ROT_CYCLES};
    return quiet[$urandom_range(0, 5)];
  endfunction

  task automatic host_reset_case();
    logic [9:0] addr = random_address();
    logic [31:0] data = $urandom;
    logic we = 1'($urandom);
    logic [31:0] rdata;
    logic acked;
    logic first_acked;
    int ctx_before = ctx_requests;
    if (addr == CH_COMMIT)
      data[4:0] = 5'($urandom_range(0, 31));
    if (we && is_ctx(addr) && !addr[0] && !write_high_known)
      addr[0] = 1'b1;
    ctx_delay_max = $urandom_range(0, 1) ? 60 : 8;
    ack_on_drop = $urandom_range(0, 3) == 0;
    master_holds = 1'($urandom);
    loose_checks = master_holds;
    fork
      access(we, addr, data, 1'b0, rdata, acked);
      begin
        repeat ($urandom_range(1, 8)) @(posedge host_clk);
        #($urandom_range(1, 19));
        host_rst_pin_n = 1'b0;
        repeat ($urandom_range(MIN_HOST_RESET, 10)) @(posedge host_clk);
        #($urandom_range(1, 19));
        host_rst_pin_n = 1'b1;
      end
    join
    ctx_delay_max = 12;
    ack_on_drop = 1'b0;
    loose_checks = 1'b0;
    if (master_holds) begin
      // The request outlives the reset, so the access may have been done twice.
      master_holds = 1'b0;
      held_reset_cases++;
      if (!acked)
        fail("request held through a host reset was not acknowledged");
      repeat (100) @(posedge core_clk);
      if (arms_seen - arms_expected > 1 || epochs_seen - epochs_expected > 1 || commits_seen - commits_expected > 1
          || arms_seen < arms_expected || epochs_seen < epochs_expected || commits_seen < commits_expected)
        fail("held request gave more than two pulses");
      if (ctx_requests - ctx_before > 2 * int'(is_ctx(addr) && !addr[0]))
        fail("held request made more than two context requests");
      arms_expected = arms_seen;
      epochs_expected = epochs_seen;
      commits_expected = commits_seen;
      return;
    end
    if (!acked)
      host_reset_cases++;

    // The first access reads a register that the interrupted one cannot have changed.
    if ($urandom_range(0, 1)) begin
      if (!host_rst_n)
        @(posedge host_rst_n);
      #1;
      first_cycle_accesses++;
      loose_checks = 1'b1;
      access(1'b0, quiet_address(), 32'd0, 1'b1, rdata, first_acked);
      loose_checks = 1'b0;
      if (!first_acked)
        fail("first access after a host reset was not acknowledged");
    end else begin
      wait (host_rst_n);
    end

    if (!acked)
      settle_after_host_reset(we, addr, data, ctx_before);
    check_outputs();
  endtask

  // A core reset in mid-access. The host gives up the access when it sees the reset, and starts the
  // next one during the reset or in the first host cycle after the release.
  task automatic core_reset_case();
    logic [9:0] addr = random_address();
    logic [31:0] data = $urandom;
    logic we = 1'($urandom);
    logic next_in_reset = 1'($urandom);
    logic [31:0] rdata;
    logic acked;
    logic next_acked = 1'b0;
    int resets_before = core_resets;
    if (addr == CH_COMMIT)
      data[4:0] = 5'($urandom_range(0, 31));
    if (we && is_ctx(addr) && !addr[0] && !write_high_known)
      addr[0] = 1'b1;
    ctx_delay_max = $urandom_range(0, 1) ? 60 : 8;
    fork
      begin
        access(we, addr, data, 1'b0, rdata, acked);
        // The reset may come before the request rises, or well after the access ends.
        if (next_in_reset) begin
          wait (core_resets != resets_before);
          @(posedge host_clk);
          #1;
          if (!core_rst_n) begin
            random_access(1'b1, next_acked);
            next_in_reset_cases++;
          end
        end
      end
      begin
        repeat ($urandom_range(1, 20)) @(posedge core_clk);
        #($urandom_range(1, 11));
        core_rst_pin_n = 1'b0;
        repeat ($urandom_range(MIN_CORE_RESET, 30)) @(posedge core_clk);
        #($urandom_range(1, 11));
        core_rst_pin_n = 1'b1;
      end
    join
    ctx_delay_max = 12;
    if (!core_rst_n)
      @(posedge core_rst_n);
    if (!next_acked) begin
      @(posedge host_clk);
      #1;
      first_cycle_accesses++;
      random_access(1'b1, next_acked);
    end
    if (!next_acked)
      fail("access after a core reset in mid-access was not acknowledged");
    core_reset_cases++;
    if (!acked)
      dropped_cases++;
    check_outputs();
  endtask

  // A core reset with the host idle, then an access in the first host cycle after it ends.
  task automatic core_idle_reset_case();
    logic acked;
    repeat ($urandom_range(0, 5)) @(posedge core_clk);
    #($urandom_range(1, 11));
    core_rst_pin_n = 1'b0;
    repeat ($urandom_range(MIN_CORE_RESET, 30)) @(posedge core_clk);
    #($urandom_range(1, 11));
    core_rst_pin_n = 1'b1;
    @(posedge core_rst_n);
    #1;
    first_cycle_accesses++;
    random_access(1'b1, acked);
    if (!acked)
      fail("first access after a core reset was not acknowledged");
    if ($urandom_range(0, 3) == 0)
      check_reset_values();
  endtask

  // CORE RESET ACROSS ONE ACCESS
  // The core reset is asserted at a swept time after the request rises and lasts 300 ns. The host
  // lowers its request in the next host cycle, or holds it until well after the release, and then
  // reads CAP_CFG or writes CH_ENABLE. The dropped access must leave no trace after the reset.
  localparam real SWEEP_STEP = 2.5;
  localparam real SWEEP_END = 150.0;
  localparam real SWEEP_RESET = 300.0;
  localparam int HOLD_CYCLES = 40;       // host cycles a held request stays up after the release
  localparam int SWEEP_CASES = (int'(SWEEP_END / SWEEP_STEP) + 1) * 6 * 3 * 2;

  localparam int NEXT_IN_RESET = 0;
  localparam int NEXT_AFTER_RELEASE = 1;
  localparam int REQUEST_HELD = 2;

  logic [9:0] dropped_addresses [6] = '{ID, CAP_EPOCH, CTRL, CH_COMMIT, EPOCH, CTX + 10'd20};
  logic       dropped_writes [6] = '{1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0};

  int sweep_cases = 0;
  int sweep_dropped = 0;
  int sweep_served = 0;
  int sweep_failed [3] = '{0, 0, 0};    // by host behaviour
  int acks_raised = 0;
  realtime ack_rise_time;
  realtime core_release_time;
  int ctx_at_core_release;

  always @(posedge host_ack) begin
    acks_raised++;
    ack_rise_time = $realtime;
  end

  always @(posedge core_rst_n) begin
    core_release_time = $realtime;
    ctx_at_core_release = ctx_requests;
  end

  task automatic sweep_case(input int kind, input real offset, input int mode, input logic next_write);
    logic [9:0] addr = dropped_addresses[kind];
    logic we = dropped_writes[kind];
    logic [31:0] data = $urandom | 32'h1;
    logic [31:0] enable_value = {8'd0, 24'($urandom) | 24'h1};
    logic [31:0] rdata;
    logic [31:0] dropped_rdata;
    logic [31:0] expected;
    logic acked = 1'b0;
    logic seen = 1'b0;
    logic served = 1'b0;
    logic dropped;
    logic next_acked;
    logic reset_seen = 1'b0;
    realtime reset_time = 1.0e15;
    int acks_at_request;
    int held = 0;
    int errors_before = errors;
    string label;

    if (addr == CTRL)
      data = 32'd1;
    if (addr == CH_COMMIT)
      data = $urandom_range(0, 23);
    label = $sformatf("core reset %0.1f ns into a %s of %03h, %s", offset, we ? "write" : "read", addr,
                      mode == NEXT_IN_RESET ? "next access raised in the reset" :
                      mode == NEXT_AFTER_RELEASE ? "next access raised after the release" : "request held");

    @(posedge host_clk);
    #1;
    acks_at_request = acks_raised;
    host_we = we;
    host_addr = addr;
    host_wdata = data;
    host_req = 1'b1;
    fork
      begin
        #(offset);
        core_rst_pin_n = 1'b0;
        reset_time = $realtime;
        reset_seen = 1'b1;
        #(SWEEP_RESET);
        core_rst_pin_n = 1'b1;
      end
      begin
        // Dropped access
        forever begin
          @(posedge host_clk);
          if (host_ack) begin
            acked = 1'b1;
            dropped_rdata = host_rdata;
            break;
          end
          if (!core_cleared_n && mode != REQUEST_HELD)
            break;
          if ($realtime < reset_time + CLEAR_DELAY)
            seen = 1'b1;
          if (reset_seen && core_rst_n)
            held++;
          if (held == HOLD_CYCLES)
            break;
        end
        #1;
        host_req = 1'b0;
        host_we = 1'($urandom);
        host_addr = 10'($urandom);
        host_wdata = $urandom;
        @(posedge host_clk);
        while (host_ack)
          @(posedge host_clk);

        // A held request that no host edge saw before the reset cannot be told from one raised in
        // the reset, so it may also be served after the release, as its own access.
        if (acked && ack_rise_time >= reset_time + CLEAR_DELAY && !seen && ack_rise_time > core_release_time) begin
          served = 1'b1;
          sweep_served++;
          if (we)
            model_write(addr, data);
        end else if (acked && ack_rise_time >= reset_time + CLEAR_DELAY) begin
          fail($sformatf("%s: the dropped access was acknowledged %0.1f ns after the core reset with %08h",
                         label, ack_rise_time - reset_time, dropped_rdata));
        end
        if (acked && !we && dropped_rdata != expected_read(addr))
          fail($sformatf("%s: read of %03h returned %08h, expected %08h", label, addr, dropped_rdata,
                         expected_read(addr)));
        if (acks_raised - acks_at_request != int'(acked))
          fail($sformatf("%s: host_ack rose with no request", label));
        dropped = !acked || ack_rise_time >= reset_time + CLEAR_DELAY;

        // Next access
        while (!reset_seen)
          @(posedge host_clk);
        if (mode != NEXT_IN_RESET) begin
          if (!core_rst_n)
            @(posedge core_rst_n);
          @(posedge host_clk);
        end
        #1;
        if (mode == NEXT_IN_RESET && core_rst_n)
          fail($sformatf("%s: the core reset ended before the next access", label));
        acks_at_request = acks_raised;
        if (next_write) begin
          host_cycle(1'b1, CH_ENABLE, enable_value, 1'b1, rdata, next_acked);
          model_write(CH_ENABLE, enable_value);
          host_cycle(1'b0, CH_ENABLE, 32'd0, 1'b0, rdata, next_acked);
          if (rdata != enable_value)
            fail($sformatf("%s: CH_ENABLE reads %08h after its write was acknowledged, expected %08h", label,
                           rdata, enable_value));
        end else begin
          host_cycle(1'b0, CAP_CFG, 32'd0, 1'b1, rdata, next_acked);
          if (rdata != 32'h00000008)
            fail($sformatf("%s: read of 003 returned %08h, expected 00000008", label, rdata));
        end
        if (!next_acked)
          fail($sformatf("%s: the next access was not acknowledged", label));
        if (acks_raised - acks_at_request != 1 + int'(next_write))
          fail($sformatf("%s: %0d acknowledges for the next access", label, acks_raised - acks_at_request));
        if (mode == NEXT_IN_RESET && ack_rise_time < core_release_time)
          fail($sformatf("%s: the next access was acknowledged in the core reset", label));
      end
    join

    // State left by the dropped access
    if (we && addr == CAP_EPOCH) begin
      host_cycle(1'b0, CAP_EPOCH, 32'd0, 1'b0, rdata, next_acked);
      expected = expected_read(CAP_EPOCH);
      if (rdata != expected)
        fail($sformatf("%s: CAP_EPOCH reads %08h, expected %08h", label, rdata, expected));
    end
    repeat (4)
      @(posedge core_clk);
    if (arms_seen != arms_expected || commits_seen != commits_expected || epochs_seen != epochs_expected)
      fail($sformatf("%s: pulses after the reset arm %0d/%0d commit %0d/%0d epoch %0d/%0d", label, arms_seen,
                     arms_expected, commits_seen, commits_expected, epochs_seen, epochs_expected));
    if (ctx_requests - ctx_at_core_release != int'(served && is_ctx(addr)))
      fail($sformatf("%s: %0d context requests after the reset", label, ctx_requests - ctx_at_core_release));
    if (cap_epoch != m_cap_epoch || cap_quarters != m_quarters || cap_offset != m_offset || ch_enable != m_enable)
      fail($sformatf("%s: register outputs differ from the model", label));

    sweep_cases++;
    sweep_dropped += int'(dropped);
    if (errors != errors_before)
      sweep_failed[mode]++;
  endtask

  task automatic core_reset_sweep();
    for (real offset = 0.0; offset <= SWEEP_END; offset += SWEEP_STEP)
      foreach (dropped_addresses[kind])
        for (int mode = NEXT_IN_RESET; mode <= REQUEST_HELD; mode++)
          for (int next_write = 0; next_write < 2; next_write++)
            sweep_case(kind, offset, mode, 1'(next_write));
    $display("core reset sweep: %0d cases, %0d dropped before their acknowledge, %0d held and served", sweep_cases,
             sweep_dropped, sweep_served);
    $display("core reset sweep: %0d failed with the next access in the reset, %0d after the release, %0d held",
             sweep_failed[NEXT_IN_RESET], sweep_failed[NEXT_AFTER_RELEASE], sweep_failed[REQUEST_HELD]);
    if (sweep_cases != SWEEP_CASES || sweep_dropped < sweep_cases / 2)
      fail("too few core reset sweep cases");
  endtask

  // WATCHDOG
  // A design that stops acknowledging would spend the full wait on every access, well past the
  // run's time limit, so the bench ends itself instead.
  initial begin
    #20ms;
    $display("FAIL host_port_tb: still running after 20 ms, %0d errors", errors);
    $fatal(1);
  end

  // SEQUENCE
  initial begin
    logic acked;
    model_reset();
    #($urandom_range(30, 200));
    if ($urandom_range(0, 1)) begin
      core_rst_pin_n = 1'b1;
      #($urandom_range(10, 100));
      host_rst_pin_n = 1'b1;
    end else begin
      host_rst_pin_n = 1'b1;
      #($urandom_range(10, 100));
      core_rst_pin_n = 1'b1;
    end
    first_cycle_access();
    check_reset_values();
    check_access_types();
    check_context_order();
    check_errors();
    core_reset_sweep();

    for (int n = 0; n < ACCESSES; n++) begin
      if (n % 50 == 0)
        ctx_delay_max = $urandom_range(0, 40);
      if ($urandom_range(0, 20) == 0)
        raise_errors(5'($urandom));
      random_access(1'b0, acked);
      repeat ($urandom_range(0, 3)) @(posedge host_clk);
    end
    check_outputs();

    for (int n = 0; n < RESET_CASES; n++) begin
      host_reset_case();
      core_reset_case();
      core_idle_reset_case();
      repeat (20)
        random_access(1'b0, acked);
    end
    check_reset_values();

    if (host_reset_cases < RESET_CASES / 8 || held_reset_cases < RESET_CASES / 4 || core_reset_cases < RESET_CASES
        || dropped_cases < RESET_CASES / 4 || next_in_reset_cases < RESET_CASES / 8 || first_cycle_accesses < RESET_CASES)
      fail("too few reset cases");
    $display("host_port_tb seed=%0d accesses=%0d context=%0d host_resets=%0d core_resets=%0d first_cycle=%0d",
             seed, accesses, ctx_accesses, host_reset_cases, core_reset_cases, first_cycle_accesses);
    $display("host_port_tb held_through_host_reset=%0d dropped_by_core_reset=%0d next_in_core_reset=%0d abandoned_cycles=%0d",
             held_reset_cases, dropped_cases, next_in_reset_cases, abandoned_seen);
    if (errors != 0) begin
      $display("FAIL host_port_tb: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS host_port_tb");
    $finish;
  end

endmodule
