`timescale 1ns/1ps

module trk_tb;

  // SCRIPT OPERATIONS
  localparam logic [7:0] OP_END            = 8'h00;
  localparam logic [7:0] OP_WRITE          = 8'h01;
  localparam logic [7:0] OP_READ           = 8'h02;
  localparam logic [7:0] OP_READ_ROW       = 8'h03;
  localparam logic [7:0] OP_READ_ROW_EITHER = 8'h04;
  localparam logic [7:0] OP_POLL           = 8'h05;
  localparam logic [7:0] OP_READ_ANY       = 8'h06;
  localparam logic [7:0] OP_DATA           = 8'h0F;
  localparam logic [7:0] OP_RECORD_LENGTH  = 8'h10;
  localparam logic [7:0] OP_LANE_MARKER    = 8'h11;
  localparam logic [7:0] OP_LANE_SEGMENT   = 8'h12;
  localparam logic [7:0] OP_LANE_PPM       = 8'h13;
  localparam logic [7:0] OP_TIME_LIMIT     = 8'h14;
  localparam logic [7:0] OP_RESET_RELEASE  = 8'h21;
  localparam logic [7:0] OP_RESET_LATER    = 8'h23;
  localparam logic [7:0] OP_LANE_RESET     = 8'h24;
  localparam logic [7:0] OP_IDLE           = 8'h30;
  localparam logic [7:0] OP_WAIT_LANE      = 8'h31;
  localparam logic [7:0] OP_WAIT_RECORDS   = 8'h32;
  localparam logic [7:0] OP_RES_READY      = 8'h40;
  localparam logic [7:0] OP_RECORDS_SYNC   = 8'h41;
  localparam logic [7:0] OP_ROTATION_MARK  = 8'h42;
  localparam logic [7:0] OP_ROTATION_FIGURE = 8'h43;
  localparam logic [7:0] OP_RES_QUIET      = 8'h44;
  localparam logic [7:0] OP_CAPTURE_WATCH  = 8'h45;
  localparam logic [7:0] OP_NOTE           = 8'h46;
  localparam logic [7:0] OP_RECORDS_DONE   = 8'h47;
  localparam logic [7:0] OP_HEADER         = 8'h7F;

  // REGISTER ADDRESSES
  localparam logic [9:0] ADDR_CTRL       = 10'h001;
  localparam logic [9:0] ADDR_CAP_EPOCH  = 10'h002;
  localparam logic [9:0] ADDR_CAP_CFG    = 10'h003;
  localparam logic [9:0] ADDR_STATUS     = 10'h006;
  localparam logic [9:0] ADDR_ROT_CYCLES = 10'h00A;
  localparam logic [9:0] ADDR_CTX        = 10'h200;

  localparam int SCRIPT_SIZE = 16384;
  localparam int L1_WORDS = 16384;
  localparam int L5_WORDS = 32768;
  localparam int RECORD_WORDS = 32768;
  localparam int SEGMENTS = 8;
  localparam int SWITCH_LIMIT = 20;
  localparam int ERROR_LIMIT = 30;
  localparam int PPM_VALUES = 16;

  // PORTS
  logic        core_clk = 1'b0;
  logic        l1_clk = 1'b0;
  logic        l5_clk = 1'b0;
  logic        host_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        core_rst_n;
  logic        l1_rst_n;
  logic        l5_rst_n;
  logic        host_rst_n;
  logic [1:0]  l1_data = 2'b00;
  logic        l1_epoch = 1'b0;
  logic [1:0]  l5_data = 2'b00;
  logic        l5_epoch = 1'b0;
  wire         res_valid;
  logic        res_ready = 1'b1;
  wire  [31:0] res_data;
  wire         res_last;
  logic        host_req = 1'b0;
  logic        host_we = 1'b0;
  logic [9:0]  host_addr = 10'd0;
  logic [31:0] host_wdata = 32'd0;
  wire         host_ack;
  wire  [31:0] host_rdata;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;

  trk dut (
    .core_clk   (core_clk),
    .l1_clk     (l1_clk),
    .l5_clk     (l5_clk),
    .host_clk   (host_clk),
    .scan_clk   (scan_clk),
    .core_rst_n (core_rst_n),
    .l1_rst_n   (l1_rst_n),
    .l5_rst_n   (l5_rst_n),
    .host_rst_n (host_rst_n),
    .l1_data    (l1_data),
    .l1_epoch   (l1_epoch),
    .l5_data    (l5_data),
    .l5_epoch   (l5_epoch),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_last   (res_last),
    .host_req   (host_req),
    .host_we    (host_we),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_ack   (host_ack),
    .host_rdata (host_rdata),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  initial begin
    core_rst_n = 1'b0;
    l1_rst_n = 1'b0;
    l5_rst_n = 1'b0;
    host_rst_n = 1'b0;
  end

  // RUN STATE
  string       test_name;
  string       vector_path;
  string       check_name = "setup";
  string       check_names [0:63];
  int          check_errors [0:63];
  int          check_count = 0;
  int          error_count = 0;
  int          seed = 1;
  real         core_period = 12.2189;
  real         l1_period = 61.0948;
  real         l5_period = 24.4379;
  real         host_period = 20.8333;
  real         l1_phase = 3.0;
  real         l5_phase = 7.0;
  real         l1_period_next = 0.0;           // taken at the next rising edge
  real         l5_period_next = 0.0;
  real         ppm_values [0:PPM_VALUES-1];    // from +ppm, L1 and L5 in turn
  logic        ppm_drawn [0:PPM_VALUES-1];     // r in +ppm, drawn at random
  int          ppm_count = 0;
  int          ppm_changes = 0;
  real         time_limit_us = 4000.0;
  logic        preamble_done = 1'b0;
  logic        finished = 1'b0;
  realtime     access_longest = 0.0;
  int          switch_max = 0;
  int          switch_seen = 0;
  int          switch_checked = 0;

  logic [95:0] script [0:SCRIPT_SIZE-1];
  logic [31:0] l1_words [0:L1_WORDS-1];
  logic [31:0] l5_words [0:L5_WORDS-1];
  logic [31:0] expected [0:RECORD_WORDS-1];

  // PSEUDO-RANDOM SOURCES
  logic [31:0] random_state [0:4];

  function automatic logic [31:0] next_random(input int source);
    logic [31:0] x;
    x = random_state[source];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[source] = x;
    return x;
  endfunction

  function automatic real random_between(input int source, input real low, input real high);
    logic [31:0] r;
    r = next_random(source);
    return low + (high - low) * (real'(r[23:0]) / 16777216.0);
  endfunction

  // ERROR REPORTING
  task automatic fail(input string message);
    if (finished)
      return;
    error_count = error_count + 1;
    if (error_count > 4 * ERROR_LIMIT) begin
      $display("ERROR too many errors");
      finish_run();
    end
    check_errors[check_count] = check_errors[check_count] + 1;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR %0t [%s] %s", $time, check_name, message);
  endtask

  task automatic begin_check(input string name);
    if (check_count < 63 && check_names[check_count] != "")
      check_count = check_count + 1;
    check_names[check_count] = name;
    check_errors[check_count] = 0;
    check_name = name;
    $display("CHECK %s at %0t", name, $time);
  endtask

  task automatic finish_run();
    int i;
    if (finished)
      return;
    finished = 1'b1;
    for (i = 0; i <= check_count; i = i + 1)
      if (check_names[i] != "")
        $display("CHECK %s %s", check_names[i], check_errors[i] == 0 ? "pass" : "FAIL");
    $display("longest host access %.1f ns, longest switch %0d cycles, %0d switches of which %0d checked",
             access_longest, switch_max, switch_seen, switch_checked);
    $display("errors %0d", error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endtask

  // CLOCKS
  // Every edge is placed on the ideal grid of its own clock, so rounding to the
  // time precision never adds up to a frequency error. The clocks start after
  // the script's preamble has set the lane periods at time 0.
  initial begin : core_clock
    longint edges;
    edges = 0;
    #(0.5);
    forever begin
      #(1.0 + (core_period / 2.0) * real'(edges) - $realtime);
      core_clk = ~core_clk;
      edges = edges + 1;
    end
  end

  initial begin : host_clock
    longint edges;
    edges = 0;
    #(0.5);
    forever begin
      #(2.3 + (host_period / 2.0) * real'(edges) - $realtime);
      host_clk = ~host_clk;
      edges = edges + 1;
    end
  end

  // CORE CYCLE COUNT
  longint core_cycle = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // LANE SAMPLES
  int          l1_marker = -1;
  int          l5_marker = -1;
  int          segment_count [0:1];
  int          segment_start [0:1][0:SEGMENTS-1];
  int          segment_length [0:1][0:SEGMENTS-1];
  int          segment_offset [0:1][0:SEGMENTS-1];
  int          segment_words [0:1];
  int          l1_count = -1;                  // sample driven after the last l1_clk edge
  int          l5_count = -1;
  int          lane_mark [0:1];
  int          lane_reset_assert [0:1];
  int          lane_reset_first [0:1];
  longint      quiet_until = 0;
  int          quiet_at_reset = 0;
  realtime     lane_mark_time [0:1];

  function automatic logic [1:0] lane_sample(input int lane, input int index);
    int k;
    int offset;
    logic [31:0] word;
    for (k = 0; k < segment_count[lane]; k = k + 1) begin
      if (index >= segment_start[lane][k] && index < segment_start[lane][k] + segment_length[lane][k]) begin
        offset = index - segment_start[lane][k];
        if (lane == 0)
          word = l1_words[2 + segment_offset[lane][k] + offset / 16];
        else
          word = l5_words[2 + segment_offset[lane][k] + offset / 16];
        return word[2 * (offset % 16) +: 2];
      end
    end
    word = next_random(lane);
    return word[1:0];
  endfunction

  // The lane clocks are made here with their data. L1 data changes on the
  // falling edge of l1_clk (30.5 ns after the rise), except that one change in
  // eight comes at 12 ns and one at 32.5 ns, so that a lane that samples on the
  // falling edge takes some samples twice and loses others. L5 data changes
  // 10 ns after the rise of l5_clk. An L1 reset is released 12 ns after a rise
  // and an L5 reset with the data, both well ahead of the falling edge. A new
  // period from the script starts at a rising edge, so the phase runs on.
  task automatic drive_l1(input int index);
    l1_data = lane_sample(0, index);
    l1_epoch = (l1_marker >= 0 && index >= l1_marker && (index - l1_marker) % 16368 == 0);
    l1_count = index;
  endtask

  initial begin : l1_lane
    longint cycle;
    longint origin_cycle;
    real origin;
    int index;
    logic [2:0] timing;
    cycle = 0;
    origin_cycle = 0;
    #(0.5);
    origin = 1.0 + l1_phase;
    forever begin
      #(origin + l1_period * real'(cycle - origin_cycle) - $realtime);
      l1_clk = 1'b1;
      if (l1_period_next > 0.0) begin
        origin = origin + l1_period * real'(cycle - origin_cycle);
        origin_cycle = cycle;
        l1_period = l1_period_next;
        l1_period_next = 0.0;
      end
      if (l1_count == lane_mark[0])
        lane_mark_time[0] = $realtime;
      index = l1_count + 1;
      if (index == lane_reset_assert[0])
        l1_rst_n = 1'b0;
      timing = next_random(4) % 8;
      if (timing == 0 || index == lane_reset_first[0]) begin
        #(12.0);
        if (timing == 0)
          drive_l1(index);
        if (index == lane_reset_first[0])
          l1_rst_n = 1'b1;
      end
      #(origin + l1_period * (real'(cycle - origin_cycle) + 0.5) - $realtime);
      l1_clk = 1'b0;
      if (timing == 1) begin
        #(2.0);
        drive_l1(index);
      end
      else if (timing != 0)
        drive_l1(index);
      cycle = cycle + 1;
    end
  end

  initial begin : l5_lane
    longint cycle;
    longint origin_cycle;
    real origin;
    int index;
    cycle = 0;
    origin_cycle = 0;
    #(0.5);
    origin = 1.0 + l5_phase;
    forever begin
      #(origin + l5_period * real'(cycle - origin_cycle) - $realtime);
      l5_clk = 1'b1;
      if (l5_period_next > 0.0) begin
        origin = origin + l5_period * real'(cycle - origin_cycle);
        origin_cycle = cycle;
        l5_period = l5_period_next;
        l5_period_next = 0.0;
      end
      if (l5_count == lane_mark[1])
        lane_mark_time[1] = $realtime;
      index = l5_count + 1;
      if (index == lane_reset_assert[1])
        l5_rst_n = 1'b0;
      #(10.0);
      l5_data = lane_sample(1, index);
      l5_epoch = (l5_marker >= 0 && index >= l5_marker && (index - l5_marker) % 40920 == 0);
      l5_count = index;
      if (index == lane_reset_first[1])
        l5_rst_n = 1'b1;
      #(origin + l5_period * (real'(cycle - origin_cycle) + 0.5) - $realtime);
      l5_clk = 1'b0;
      cycle = cycle + 1;
    end
  end

  // RESULT STREAM
  int          ready_mode = 0;                 // 0 high, 1 random, 2 low
  int          ready_percent = 100;
  logic        ready_always = 1'b1;            // high since the rotation began

  int          record_length = 24;
  int          expected_count = 0;             // words in the expected file
  int          expected_next = 0;              // next expected word
  int          word_index = 0;
  int          records_done = 0;
  int          records_started = 0;
  logic [31:0] record [0:63];
  realtime     last_word_time;
  int          rotation_count = -1;
  int          previous_channel = -1;
  int          previous_last_group = -1;
  logic        previous_clear = 1'b0;          // no skipped channel's record ahead of the previous visit
  int          skipped_records = 0;
  int          core_reset_cycles = 0;
  int          armed_epoch = 0;
  int          armed_quarters = 1;
  logic [31:0] cap_epoch_written = 0;
  logic [31:0] cap_cfg_written = 32'd1;
  logic        held_valid = 1'b0;
  logic [31:0] held_data;
  logic        held_last;

  function automatic int group_count(input int channel, input int quarters);
    int samples;
    if (channel < 16)
      samples = 1023 * quarters;
    else
      samples = (5115 * quarters + 1) / 2;
    return (samples + 15) / 16;
  endfunction

  task automatic check_record();
    int channel;
    int rotation;
    int first_group;
    int last_group;
    int k;
    logic visited;
    logic [2:0] flags;
    channel = record[0][4:0];
    rotation = record[0][31:16];
    visited = record[0][7];
    flags = record[0][10:8];
    first_group = record[2][15:0];
    last_group = record[2][31:16];

    if (rotation != rotation_count) begin
      rotation_count = rotation;
      previous_channel = -1;
      previous_last_group = -1;
      skipped_records = 0;
      ready_always = (ready_mode == 0);
    end
    if (channel <= previous_channel)
      fail($sformatf("record of channel %0d after channel %0d in rotation %0d", channel, previous_channel, rotation));
    if (channel > 23)
      fail($sformatf("record channel %0d out of range", channel));
    if (record[0][15:11] != 5'd0)
      fail($sformatf("channel %0d word 0 reserved bits %h", channel, record[0][15:11]));
    if (record[1] !== armed_epoch)
      fail($sformatf("channel %0d snapshot epoch %0d, armed %0d", channel, record[1], armed_epoch));
    if (record[5][31:11] != 21'd0)
      fail($sformatf("channel %0d word 5 reserved bits %h", channel, record[5]));
    for (k = 6; k < record_length; k = k + 1)
      if (record[k][31:24] != {8{record[k][23]}})
        fail($sformatf("channel %0d word %0d not sign-extended: %h", channel, k, record[k]));

    if (visited) begin
      if (flags != 3'b000)
        fail($sformatf("channel %0d visited with flags %b", channel, flags));
      // Group 0 is stamped entering the correlator and the last group when it is read, so the
      // span is the group count less the read latency, which is left open up to 12 cycles.
      if (ready_always && (last_group - first_group > group_count(channel, armed_quarters) - 1
          || last_group - first_group < group_count(channel, armed_quarters) - 13))
        fail($sformatf("channel %0d groups from cycle %0d to %0d for %0d groups", channel, first_group, last_group,
                       group_count(channel, armed_quarters)));
      // Records of skipped channels ahead of the previous visit can hold the
      // stream when that visit ends, so the switch after it had contention.
      if (previous_last_group >= 0) begin
        if (first_group - previous_last_group > switch_max)
          switch_max = first_group - previous_last_group;
        switch_seen = switch_seen + 1;
        if (ready_always && previous_clear)
          switch_checked = switch_checked + 1;
        if (ready_always && previous_clear && first_group - previous_last_group > SWITCH_LIMIT)
          fail($sformatf("switch to channel %0d took %0d cycles", channel, first_group - previous_last_group));
        if (first_group <= previous_last_group)
          fail($sformatf("channel %0d group 0 at cycle %0d before the previous last group %0d", channel, first_group,
                         previous_last_group));
      end
      previous_last_group = last_group;
      previous_clear = (skipped_records == 0);
      skipped_records = 0;
    end
    else begin
      skipped_records = skipped_records + 1;
      if (flags == 3'b000)
        fail($sformatf("channel %0d not visited and no reason flagged", channel));
      for (k = 6; k < record_length; k = k + 1)
        if (record[k] != 32'd0)
          fail($sformatf("channel %0d not visited, word %0d is %h", channel, k, record[k]));
    end
    previous_channel = channel;
  endtask

  always @(posedge core_clk) begin
    logic [31:0] entry;
    // Allow a few cycles for the reset to reach the flops before judging an unknown
    if (core_rst_n === 1'b0 && (res_valid === 1'b1 || (core_reset_cycles > 3 && res_valid !== 1'b0)))
      fail($sformatf("res_valid %b during core reset", res_valid));
    core_reset_cycles = core_rst_n === 1'b0 ? core_reset_cycles + 1 : 0;
    if (held_valid && core_rst_n === 1'b1 && (res_valid !== 1'b1 || res_data !== held_data || res_last !== held_last))
      fail("result word changed before it was accepted");
    if (core_rst_n === 1'b0)
      word_index = 0;
    held_valid = (res_valid === 1'b1 && res_ready === 1'b0);
    held_data = res_data;
    held_last = res_last;

    if (res_valid === 1'b1 && res_ready === 1'b1 && core_rst_n === 1'b1) begin
      if (word_index == 0)
        records_started = records_started + 1;
      record[word_index] = res_data;
      if (expected_next < expected_count) begin
        // word 2 holds cycle numbers, checked by rule in check_record
        entry = expected[expected_next];
        if (word_index != 2 && res_data !== entry)
          fail($sformatf("record %0d word %0d: expected %h, got %h", records_done, word_index, entry, res_data));
        expected_next = expected_next + 1;
      end
      else
        fail($sformatf("unexpected record word %0d: %h", word_index, res_data));
      if (res_last !== (word_index == record_length - 1))
        fail($sformatf("res_last %b on word %0d of %0d", res_last, word_index, record_length));
      if (word_index == record_length - 1 || res_last === 1'b1) begin
        check_record();
        records_done = records_done + 1;
        word_index = 0;
        last_word_time = $realtime;
      end
      else
        word_index = word_index + 1;
    end
    if (res_ready !== 1'b1)
      ready_always = 1'b0;
    if (core_cycle < quiet_until && res_valid !== 1'b0)
      fail($sformatf("res_valid %b in a quiet cycle", res_valid));
    if (quiet_at_reset > 0 && core_rst_n === 1'b0) begin
      quiet_until = core_cycle + quiet_at_reset;
      quiet_at_reset = 0;
    end

    case (ready_mode)
      0: res_ready <= 1'b1;
      1: res_ready <= (next_random(0) % 100) < ready_percent;
      default: res_ready <= 1'b0;
    endcase
  end

  // HOST PORT PROTOCOL
  logic        previous_ack = 1'b0;
  int          host_ready_cycles = 0;
  logic        previous_req = 1'b0;
  logic [31:0] previous_rdata;

  always @(posedge host_clk) begin
    if (host_ack === 1'b1 && previous_ack !== 1'b1) begin
      if (previous_req !== 1'b1)
        fail("host_ack raised without a request");
      if (host_rst_n !== 1'b1 || core_rst_n !== 1'b1)
        fail("host_ack raised during a reset");
    end
    if (host_ack === 1'b0 && previous_ack === 1'b1 && previous_req === 1'b1 && host_rst_n === 1'b1 && core_rst_n === 1'b1)
      fail("host_ack dropped while host_req was high");
    if (host_ack === 1'b1 && previous_ack === 1'b1 && host_we === 1'b0 && host_rdata !== previous_rdata)
      fail("host_rdata changed while host_ack was high");
    if (host_ready_cycles > 4 && host_ack !== 1'b0 && host_ack !== 1'b1)
      fail("host_ack unknown");
    host_ready_cycles = host_rst_n === 1'b1 ? host_ready_cycles + 1 : 0;
    previous_ack = host_ack;
    previous_req = host_req;
    previous_rdata = host_rdata;
  end

  // HOST ACCESS
  logic        access_now = 1'b0;              // start without waiting for an edge
  int          access_failures = 0;
  realtime     access_start;
  realtime     access_acknowledged;

  // A request pending when the host or core reset is asserted is dropped by the
  // block, so the host lowers it. After a core reset the access is repeated at
  // the release; after a host reset the next access starts at the release.
  task automatic host_access(input logic we, input logic [9:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output logic completed);
    int cycles;
    logic retry;
    completed = 1'b0;
    rdata = 32'd0;
    retry = 1'b1;
    while (retry) begin
      retry = 1'b0;
      if (!access_now) begin
        @(posedge host_clk);
        #(random_between(1, 1.0, 9.0));
      end
      access_now = 1'b0;
      if (host_rst_n !== 1'b1 || core_rst_n !== 1'b1)
        wait (host_rst_n === 1'b1 && core_rst_n === 1'b1);
      host_we = we;
      host_addr = addr;
      host_wdata = we ? wdata : next_random(1);
      host_req = 1'b1;
      access_start = $realtime;
      cycles = 0;
      forever begin
        @(posedge host_clk);
        if (host_rst_n !== 1'b1 || core_rst_n !== 1'b1)
          break;
        if (host_ack === 1'b1) begin
          completed = 1'b1;
          access_acknowledged = $realtime;
          rdata = host_rdata;
          break;
        end
        cycles = cycles + 1;
        if (cycles > 4000) begin
          fail($sformatf("no acknowledge of %s at %h", we ? "write" : "read", addr));
          access_failures = access_failures + 1;
          break;
        end
      end
      if (!completed && (host_rst_n !== 1'b1 || core_rst_n !== 1'b1)) begin
        host_req = 1'b0;
        retry = (host_rst_n === 1'b1);
        wait (host_rst_n === 1'b1 && core_rst_n === 1'b1);
        access_now = 1'b1;
        if (!retry)
          return;
        continue;
      end
      #(random_between(1, 1.0, 9.0));
      host_req = 1'b0;
      cycles = 0;
      while (host_ack !== 1'b0 && host_rst_n === 1'b1 && cycles < 4000) begin
        @(posedge host_clk);
        cycles = cycles + 1;
      end
      if (cycles >= 4000)
        fail("host_ack stuck high");
      if ($realtime - access_start > access_longest)
        access_longest = $realtime - access_start;
    end
    #(random_between(1, 1.0, 9.0));
    host_we = 1'b0;
    host_addr = next_random(1);
    host_wdata = next_random(1);
    if (access_failures > 3) begin
      fail("host port does not answer");
      finish_run();
    end

    if (completed && we && addr == ADDR_CAP_EPOCH)
      cap_epoch_written = wdata;
    if (completed && we && addr == ADDR_CAP_CFG)
      cap_cfg_written = wdata;
    if (completed && we && addr == ADDR_CTRL && wdata[0]) begin
      armed_epoch = cap_epoch_written;
      armed_quarters = cap_cfg_written[3:0];
    end
  endtask

  logic        last_completed;

  task automatic host_write(input logic [9:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    host_access(1'b1, addr, data, rdata, last_completed);
  endtask

  task automatic host_read(input logic [9:0] addr, output logic [31:0] data);
    host_access(1'b0, addr, 32'd0, data, last_completed);
  endtask

  // RESETS
  task automatic set_resets(input logic [3:0] mask, input logic level);
    if (mask[0]) core_rst_n = level;
    if (mask[1]) l1_rst_n = level;
    if (mask[2]) l5_rst_n = level;
    if (mask[3]) host_rst_n = level;
  endtask

  logic [3:0]  later_mask = 4'd0;
  realtime     later_assert;
  realtime     later_release;

  always @(posedge host_clk) begin
    if (later_mask != 4'd0 && $realtime >= later_assert && $realtime < later_release)
      set_resets(later_mask, 1'b0);
    if (later_mask != 4'd0 && $realtime >= later_release) begin
      set_resets(later_mask, 1'b1);
      later_mask = 4'd0;
    end
  end

  // ROTATION FIGURE
  task automatic rotation_figure(input int figure, input int limit);
    logic [31:0] cycles;
    realtime reference;
    int bench_cycles;
    host_read(ADDR_ROT_CYCLES, cycles);
    reference = lane_mark_time[0] > lane_mark_time[1] ? lane_mark_time[0] : lane_mark_time[1];
    bench_cycles = int'((last_word_time - reference) / core_period);
    $display("rotation %0d cycles by ROT_CYCLES, %0d from the last sample, longest switch %0d over %0d switches",
             cycles, bench_cycles, switch_max, switch_seen);
    if (figure == 0)
      $display("FIGURE rotation_2ms_cycles %0d", cycles);
    if (figure == 1)
      $display("FIGURE rotation_qms_cycles %0d", cycles);
    if (cycles > limit)
      fail($sformatf("rotation took %0d cycles, limit %0d", cycles, limit));
    if (bench_cycles < int'(cycles) || bench_cycles > int'(cycles) + 100)
      fail($sformatf("ROT_CYCLES %0d against %0d cycles from the last sample", cycles, bench_cycles));
  endtask

  // LANE PERIODS
  task automatic read_ppm_list();
    string text;
    string item;
    int k;
    int start;
    real value;
    if (!$value$plusargs("ppm=%s", text))
      return;
    start = 0;
    for (k = 0; k <= text.len(); k = k + 1) begin
      if (k < text.len() && text[k] != ",")
        continue;
      item = text.substr(start, k - 1);
      start = k + 1;
      value = item == "r" ? 0.0 : ppm_value(item);
      if (ppm_count == PPM_VALUES || value < -100.0 || value > 100.0) begin
        fail($sformatf("+ppm=%s: entry '%s' is neither r nor a number from -100 to 100, or there are more than %0d",
                       text, item, PPM_VALUES));
        finish_run();
        return;
      end
      ppm_values[ppm_count] = value;
      ppm_drawn[ppm_count] = item == "r";
      ppm_count = ppm_count + 1;
    end
    if (ppm_count % 2 != 0) begin
      fail($sformatf("+ppm=%s gives an L1 value without its L5 value", text));
      finish_run();
      return;
    end
  endtask

  // A number with an optional sign, digits and one point. Anything else gives 1000.
  function automatic real ppm_value(input string item);
    string digits;
    real sign;
    int k;
    int points;
    sign = 1.0;
    digits = item;
    if (item.len() > 0 && (item[0] == "-" || item[0] == "+")) begin
      sign = item[0] == "-" ? -1.0 : 1.0;
      digits = item.substr(1, item.len() - 1);
    end
    if (digits.len() == 0)
      return 1000.0;
    points = 0;
    for (k = 0; k < digits.len(); k = k + 1) begin
      if (digits[k] == ".")
        points = points + 1;
      else if (digits[k] < "0" || digits[k] > "9")
        return 1000.0;
    end
    if (points > 1)
      return 1000.0;
    return sign * digits.atoreal();
  endfunction

  // Each change takes the next pair of +ppm, and draws an offset for r or when +ppm is absent. The phases are
  // drawn once, before the clocks start.
  task automatic change_lane_ppm();
    real l1_ppm;
    real l5_ppm;
    if (ppm_count > 0 && 2 * ppm_changes >= ppm_count) begin
      fail($sformatf("+ppm holds %0d values, and the script changes the lane periods more often", ppm_count));
      return;
    end
    if (ppm_count > 0 && !ppm_drawn[2 * ppm_changes])
      l1_ppm = ppm_values[2 * ppm_changes];
    else
      l1_ppm = random_between(2, -100.0, 100.0);
    if (ppm_count > 0 && !ppm_drawn[2 * ppm_changes + 1])
      l5_ppm = ppm_values[2 * ppm_changes + 1];
    else
      l5_ppm = random_between(3, -100.0, 100.0);
    ppm_changes = ppm_changes + 1;

    if (!preamble_done) begin
      l1_period = 61.0948 * (1.0 + l1_ppm * 1e-6);
      l5_period = 24.4379 * (1.0 + l5_ppm * 1e-6);
      l1_phase = random_between(2, 0.0, l1_period);
      l5_phase = random_between(3, 0.0, l5_period);
      $display("lane periods %.6f ns and %.6f ns (%.1f and %.1f ppm), phases %.3f ns and %.3f ns", l1_period,
               l5_period, (l1_period / 61.0948 - 1.0) * 1e6, (l5_period / 24.4379 - 1.0) * 1e6, l1_phase, l5_phase);
    end
    else begin
      l1_period_next = 61.0948 * (1.0 + l1_ppm * 1e-6);
      l5_period_next = 24.4379 * (1.0 + l5_ppm * 1e-6);
      $display("lane periods %.6f ns and %.6f ns (%.1f and %.1f ppm) from %t", l1_period_next, l5_period_next,
               (l1_period_next / 61.0948 - 1.0) * 1e6, (l5_period_next / 24.4379 - 1.0) * 1e6, $realtime);
    end
  endtask

  // LANE WORDS
  // The FIFOs are out of reach, so the words are counted at the capture, which is done once the core has read the
  // window's last word. Done before the lane sent that word means a word read twice, and still open half a word
  // after it means a word lost. The records and the epoch count already pin the window's first word.
  task automatic capture_watch();
    string name [0:1];
    realtime open_seen [0:1];                  // start of the last read that found the window open
    realtime done_seen [0:1];                  // end of the first read that found it done
    logic [1:0] finished_lanes;
    logic [2:0] state;
    logic [31:0] status;
    realtime word_time;
    realtime half_word;
    int lane;
    name[0] = "L1";
    name[1] = "L5";
    open_seen[0] = 0.0;
    open_seen[1] = 0.0;
    done_seen[0] = 0.0;
    done_seen[1] = 0.0;

    // from a word and a half before the earlier window's last word
    while (l1_count < lane_mark[0] - 48 && l5_count < lane_mark[1] - 48)
      @(posedge host_clk);

    finished_lanes = 2'b00;
    while (finished_lanes != 2'b11) begin
      host_read(ADDR_STATUS, status);
      for (lane = 0; lane < 2; lane = lane + 1) begin
        if (finished_lanes[lane] || !last_completed)
          continue;
        state = lane == 0 ? status[2:0] : status[5:3];
        if (state == 3'd1 || state == 3'd2)
          open_seen[lane] = access_start;
        else if (state == 3'd3) begin
          done_seen[lane] = access_acknowledged;
          finished_lanes[lane] = 1'b1;
        end
        else begin
          fail($sformatf("%s capture in state %0d while its window should close", name[lane], state));
          finished_lanes[lane] = 1'b1;
        end
        if (!finished_lanes[lane] && (lane == 0 ? l1_count : l5_count) > lane_mark[lane] + 320) begin
          done_seen[lane] = $realtime;
          finished_lanes[lane] = 1'b1;
        end
      end
    end

    for (lane = 0; lane < 2; lane = lane + 1) begin
      word_time = lane_mark_time[lane];
      half_word = 16.0 * (lane == 0 ? l1_period : l5_period);
      if (word_time == 0.0 || done_seen[lane] <= word_time)
        fail($sformatf("%s word doubled: capture done by %t, before its last word was sent", name[lane], done_seen[lane]));
      else if (open_seen[lane] > word_time + half_word)
        fail($sformatf("%s word lost: capture still open %.3f us after its last word was sent, limit %.3f us",
                       name[lane], (open_seen[lane] - word_time) / 1000.0, half_word / 1000.0));
      else
        $display("%s capture done %.3f to %.3f us after its last word was sent, lost-word limit %.3f us", name[lane],
                 (open_seen[lane] > word_time ? open_seen[lane] - word_time : 0.0) / 1000.0,
                 (done_seen[lane] - word_time) / 1000.0, half_word / 1000.0);
    end
  endtask

  // SCRIPT
  function automatic string note_text(input logic [87:0] chars);
    string text;
    int k;
    text = "";
    for (k = 10; k >= 0; k = k - 1)
      if (chars[8 * k +: 8] != 8'd0)
        text = {text, $sformatf("%c", chars[8 * k +: 8])};
    return text;
  endfunction

  task automatic run_script();
    int pc;
    logic [95:0] entry;
    logic [95:0] more;
    logic [95:0] other;
    logic [7:0] op;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] data;
    logic [31:0] high;
    string name;
    realtime deadline;
    int k;

    pc = 1;
    forever begin
      entry = script[pc];
      op = entry[95:88];
      a = entry[87:64];
      b = entry[63:32];
      c = entry[31:0];
      pc = pc + 1;
      if (!preamble_done && (op < OP_RECORD_LENGTH || op > OP_TIME_LIMIT)) begin
        preamble_done = 1'b1;
        if (segment_words[0] != l1_words[1] || segment_words[1] != l5_words[1])
          fail($sformatf("sample files hold %0d and %0d words, segments need %0d and %0d", l1_words[1], l5_words[1],
                         segment_words[0], segment_words[1]));
      end
      case (op)
        OP_END: begin
          if (pc != script[0][31:0])
            fail($sformatf("script ends at entry %0d of %0d", pc - 1, script[0][31:0]));
          return;
        end

        OP_WRITE: host_write(a[9:0], b);

        OP_READ: begin
          host_read(a[9:0], data);
          if (!last_completed)
            fail($sformatf("read of %h dropped", a[9:0]));
          else if (((data ^ b) & c) != 32'd0)
            fail($sformatf("read %h: expected %h, got %h (mask %h)", a[9:0], b, data, c));
        end

        OP_READ_ANY: host_read(a[9:0], data);

        OP_READ_ROW: begin
          more = script[pc];
          pc = pc + 1;
          host_read(ADDR_CTX + 10'(2 * a), data);
          host_read(ADDR_CTX + 10'(2 * a + 1), high);
          if (data !== more[63:32] || high !== more[31:0])
            fail($sformatf("context row %0d: expected %h_%h, got %h_%h", a, more[31:0], more[63:32], high, data));
        end

        OP_READ_ROW_EITHER: begin
          more = script[pc];
          other = script[pc + 1];
          pc = pc + 2;
          host_read(ADDR_CTX + 10'(2 * a), data);
          host_read(ADDR_CTX + 10'(2 * a + 1), high);
          if (!(data === more[63:32] && high === more[31:0]) && !(data === other[63:32] && high === other[31:0]))
            fail($sformatf("context row %0d: expected %h_%h or %h_%h, got %h_%h", a, more[31:0], more[63:32],
                           other[31:0], other[63:32], high, data));
        end

        OP_POLL: begin
          more = script[pc];
          pc = pc + 1;
          deadline = $realtime + real'(more[63:32]) * 1000.0;
          forever begin
            host_read(a[9:0], data);
            if (((data ^ b) & c) == 32'd0)
              break;
            if ($realtime > deadline) begin
              fail($sformatf("register %h stayed %h, waiting for %h (mask %h)", a[9:0], data, b, c));
              break;
            end
            #(200.0);
          end
        end

        OP_RECORD_LENGTH: record_length = b;

        OP_LANE_MARKER: begin
          if (a == 0)
            l1_marker = b;
          else
            l5_marker = b;
        end

        OP_LANE_SEGMENT: begin
          k = segment_count[a];
          segment_start[a][k] = b;
          segment_length[a][k] = c;
          segment_offset[a][k] = segment_words[a];
          segment_words[a] = segment_words[a] + (c + 15) / 16;
          segment_count[a] = k + 1;
        end

        OP_LANE_PPM: change_lane_ppm();

        OP_TIME_LIMIT: time_limit_us = real'(b);

        OP_RESET_RELEASE: set_resets(a[3:0], 1'b1);

        OP_RESET_LATER: begin
          later_assert = $realtime + real'(b);
          later_release = later_assert + real'(c);
          later_mask = a[3:0];
        end

        OP_LANE_RESET: begin
          lane_reset_first[a] = c;
          lane_reset_assert[a] = b;
        end

        OP_IDLE: #(real'(b));

        OP_WAIT_LANE: begin
          while ((a == 0 ? l1_count : l5_count) < int'(b))
            @(posedge host_clk);
        end

        OP_WAIT_RECORDS: begin
          deadline = $realtime + real'(c) * 1000.0;
          while ((a == 0 ? records_done : records_started) < int'(b) && $realtime < deadline)
            @(posedge host_clk);
          if ((a == 0 ? records_done : records_started) < int'(b))
            fail($sformatf("%0d records %s, waiting for %0d", a == 0 ? records_done : records_started,
                           a == 0 ? "complete" : "started", b));
        end

        OP_RES_READY: begin
          ready_mode = a;
          ready_percent = b;
        end

        OP_RECORDS_SYNC: begin
          word_index = 0;
          expected_next = b;
          records_done = c;
          records_started = c;
          rotation_count = -1;
        end

        OP_ROTATION_MARK: begin
          lane_mark[a] = b;
          lane_mark_time[a] = 0.0;
        end

        OP_ROTATION_FIGURE: rotation_figure(a, b);

        OP_CAPTURE_WATCH: capture_watch();

        OP_RES_QUIET: begin
          if (a == 0)
            quiet_until = core_cycle + longint'(b);
          else
            quiet_at_reset = b;
        end

        OP_NOTE: begin
          name = note_text({a, b, c});
          while (script[pc][95:88] == OP_DATA) begin
            name = {name, note_text(script[pc][87:0])};
            pc = pc + 1;
          end
          begin_check(name);
        end

        OP_RECORDS_DONE: begin
          if (word_index != 0)
            fail($sformatf("record cut after word %0d", word_index));
          if (expected_next != expected_count)
            fail($sformatf("%0d of %0d expected record words arrived", expected_next, expected_count));
          if (ppm_count > 0 && 2 * ppm_changes != ppm_count)
            fail($sformatf("+ppm holds %0d values, and the script took only %0d", ppm_count, 2 * ppm_changes));
        end

        default: begin
          fail($sformatf("unknown script operation %h at entry %0d", op, pc - 1));
          return;
        end
      endcase
    end
  endtask

  // MAIN
  initial begin
    int k;
    logic [31:0] header;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 12.2189;
    if (!$value$plusargs("vectors=%s", vector_path))
      vector_path = "tests/cases/vectors";
    for (k = 0; k < 5; k = k + 1) begin
      random_state[k] = 32'(seed) * 32'h9E37_79B9 + 32'(k + 1) * 32'h85EB_CA6B;
      if (random_state[k] == 32'd0)
        random_state[k] = 32'h1234_5678;
      repeat (16)
        void'(next_random(k));
    end
    for (k = 0; k < 64; k = k + 1) begin
      check_names[k] = "";
      check_errors[k] = 0;
    end
    segment_count[0] = 0;
    segment_count[1] = 0;
    segment_words[0] = 0;
    segment_words[1] = 0;
    lane_reset_assert[0] = -5;
    lane_reset_assert[1] = -5;
    lane_reset_first[0] = -5;
    lane_reset_first[1] = -5;
    lane_mark[0] = -2;
    lane_mark[1] = -2;
    lane_mark_time[0] = 0.0;
    lane_mark_time[1] = 0.0;
    $timeformat(-9, 1, " ns", 12);
    read_ppm_list();
    $display("test %s seed %0d core period %.4f ns", test_name, seed, core_period);

    // VECTORS
    script[0] = 96'd0;
    l1_words[0] = 32'd0;
    l5_words[0] = 32'd0;
    expected[0] = 32'd0;
    $readmemh({vector_path, "/", test_name, ".script.hex"}, script);
    $readmemh({vector_path, "/", test_name, ".l1.hex"}, l1_words);
    $readmemh({vector_path, "/", test_name, ".l5.hex"}, l5_words);
    $readmemh({vector_path, "/", test_name, ".records.hex"}, expected);
    if (script[0][95:88] !== OP_HEADER || script[0][63:32] !== 32'h5452_4B53) begin
      fail($sformatf("no script for test %s", test_name));
      finish_run();
    end
    if (l1_words[0] !== 32'h4C31_534D || l5_words[0] !== 32'h4C35_534D || expected[0] !== 32'h5245_4353) begin
      fail($sformatf("sample or record file of test %s missing", test_name));
      finish_run();
    end
    expected_count = expected[1];
    for (k = 0; k < expected_count; k = k + 1)
      expected[k] = expected[k + 2];

    run_script();
    finish_run();
  end

  // WATCHDOG
  initial begin
    #(1.0);
    #(time_limit_us * 1000.0);
    fail($sformatf("watchdog: run longer than %.0f us", time_limit_us));
    finish_run();
  end

endmodule
