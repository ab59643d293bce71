// Host register port with its four-phase crossing into the core domain.
module host_port (
  // HOST DOMAIN
  input             host_clk,
  input             host_rst_n,
  input             host_req,
  input             host_we,
  input      [9:0]  host_addr,
  input      [31:0] host_wdata,
  output reg        host_ack,
  output reg [31:0] host_rdata,

  // CORE DOMAIN
  input             core_clk,
  input             core_rst_n,

  output reg        cap_arm,
  output reg [31:0] cap_epoch,
  output reg [3:0]  cap_quarters,
  output reg [11:0] cap_offset,
  output reg        epoch_wr,
  output     [31:0] epoch_wdata,
  output reg [23:0] ch_enable,
  output reg        ch_commit,
  output     [4:0]  ch_commit_ch,
  output reg [31:0] loop_l1,
  output reg [31:0] loop_l5,

  output reg        ctx_req,
  output reg        ctx_we,
  output reg [7:0]  ctx_row,
  output     [63:0] ctx_wdata,
  input             ctx_ack,
  input      [63:0] ctx_rdata,

  input      [31:0] epoch_l1,
  input      [2:0]  cap_state_l1,
  input      [2:0]  cap_state_l5,
  input             l1_up,
  input             l5_up,
  input             pass_busy,
  input             rot_busy,
  input             cap_complete,
  input      [23:0] ch_valid,
  input      [23:0] ch_positioned,
  input      [31:0] rot_cycles,

  input             err_l1_lost,
  input             err_l5_lost,
  input             err_arm_refused,
  input             err_l1_missed,
  input             err_l5_missed
);

  localparam [31:0] ID_VALUE = 32'h54524B31;

  localparam [3:0] ADDR_ID            = 4'h0;
  localparam [3:0] ADDR_CTRL          = 4'h1;
  localparam [3:0] ADDR_CAP_EPOCH     = 4'h2;
  localparam [3:0] ADDR_CAP_CFG       = 4'h3;
  localparam [3:0] ADDR_CH_ENABLE     = 4'h4;
  localparam [3:0] ADDR_CH_COMMIT     = 4'h5;
  localparam [3:0] ADDR_STATUS        = 4'h6;
  localparam [3:0] ADDR_EPOCH         = 4'h7;
  localparam [3:0] ADDR_CH_VALID      = 4'h8;
  localparam [3:0] ADDR_CH_POSITIONED = 4'h9;
  localparam [3:0] ADDR_ROT_CYCLES    = 4'hA;
  localparam [3:0] ADDR_LOOP_L1       = 4'hB;
  localparam [3:0] ADDR_LOOP_L5       = 4'hC;
  localparam [3:0] ADDR_ERRORS        = 4'hD;

  // CROSSING SIGNALS
  reg         req_level;                 // host request, held until completion is seen
  reg         req_we;
  reg  [9:0]  req_addr;
  reg  [31:0] req_wdata;
  reg         done_level;                // core completion, held until the request falls
  reg  [31:0] core_data;                 // read data, or the write data of the last access
  wire        req_seen;
  wire        done_seen;
  wire        core_up;

  sync_cell u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (req_level),
    .q     (req_seen)
  );

  sync_cell u_done_sync (
    .clk   (host_clk),
    .rst_n (host_rst_n),
    .d     (done_level),
    .q     (done_seen)
  );

  // The core reset clears this pair at once, so the host side stops acknowledging in the
  // same cycle that the core enters reset, and sees it leave reset two host cycles later.
  sync_cell u_core_rst_sync_host (
    .clk   (host_clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (core_up)
  );

  // HOST SIDE
  // A request starts only while the core is up. A core reset drops the request in flight: req_level
  // falls while core_up is low, so no completion is taken for it, and a request that was up before
  // the reset starts no access until host_req has fallen. A request raised during the core reset
  // starts once core_up rises. The next request waits for the completion of the last one to fall,
  // so that it cannot be acknowledged by it.
  reg req_live;                          // host_req seen high while the core was up
  reg req_dropped;                       // host_req held through a core reset, until it falls

  wire start = host_req & ~req_level & ~host_ack & ~done_seen & core_up & ~req_dropped;
  wire finish = req_level & done_seen & core_up;

  always @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      req_level <= 1'b0;
      req_live <= 1'b0;
      req_dropped <= 1'b0;
      host_ack <= 1'b0;
      host_rdata <= 32'd0;
    end else begin
      if (!core_up)
        req_level <= 1'b0;
      else if (start)
        req_level <= 1'b1;
      else if (finish)
        req_level <= 1'b0;

      req_live <= host_req & (req_live | core_up);
      req_dropped <= host_req & (req_dropped | (req_live & ~core_up));

      if (finish)
        host_ack <= 1'b1;
      else if (!host_req)
        host_ack <= 1'b0;

      if (finish)
        host_rdata <= core_data;
    end
  end

  // Held for the core as qualified data
  always @(posedge host_clk) begin
    if (start) begin
      req_we <= host_we;
      req_addr <= host_addr;
      req_wdata <= host_wdata;
    end
  end

  // CORE SIDE DECODE
  reg abandoned;

  wire idle = ~ctx_req & ~done_level;
  wire accept = idle & req_seen;

  wire reg_space = req_addr[9:4] == 6'd0;
  wire ctx_space = req_addr[9] & (req_addr[8:5] != 4'hF);
  wire ctx_low = ctx_space & ~req_addr[0];
  wire ctx_high = ctx_space & req_addr[0];

  wire reg_write = accept & req_we & reg_space;
  wire ctx_start = accept & ctx_low;
  wire ctx_end = ctx_req & ctx_ack;

  // READ SELECT
  reg  [31:0] ctx_read_high;
  reg  [31:0] ctx_write_high;
  reg  [4:0]  errors;
  reg  [31:0] read_value;

  always @(*) begin
    read_value = 32'd0;
    if (reg_space) begin
      case (req_addr[3:0])
        ADDR_ID:            read_value = ID_VALUE;
        ADDR_CAP_EPOCH:     read_value = cap_epoch;
        ADDR_CAP_CFG:       read_value = {4'd0, cap_offset, 12'd0, cap_quarters};
        ADDR_CH_ENABLE:     read_value = {8'd0, ch_enable};
        ADDR_STATUS:        read_value = {21'd0, cap_complete, rot_busy, pass_busy, l5_up, l1_up, cap_state_l5, cap_state_l1};
        ADDR_EPOCH:         read_value = epoch_l1;
        ADDR_CH_VALID:      read_value = {8'd0, ch_valid};
        ADDR_CH_POSITIONED: read_value = {8'd0, ch_positioned};
        ADDR_ROT_CYCLES:    read_value = rot_cycles;
        ADDR_LOOP_L1:       read_value = loop_l1;
        ADDR_LOOP_L5:       read_value = loop_l5;
        ADDR_ERRORS:        read_value = {27'd0, errors};
        default:            read_value = 32'd0;
      endcase
    end else if (ctx_high) begin
      read_value = ctx_read_high;
    end
  end

  // DATA REGISTER
  always @(posedge core_clk) begin
    if (accept)
      core_data <= req_we ? req_wdata : read_value;
    else if (ctx_end & ~ctx_we)
      core_data <= ctx_rdata[31:0];
  end

  assign epoch_wdata = core_data;
  assign ch_commit_ch = core_data[4:0];
  assign ctx_wdata = {ctx_write_high, core_data};

  // HANDSHAKE AND CONTEXT REQUEST
  // A request that falls while the context access is pending belongs to a host that was reset.
  // The access still ends normally, but no completion is returned for it.
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      done_level <= 1'b0;
      abandoned <= 1'b0;
      ctx_req <= 1'b0;
      ctx_we <= 1'b0;
      ctx_row <= 8'd0;
      ctx_read_high <= 32'd0;
      ctx_write_high <= 32'd0;
    end else begin
      done_level <= (accept & ~ctx_low) | (ctx_end & req_seen & ~abandoned) | (done_level & req_seen);
      abandoned <= ctx_req & ~ctx_ack & (abandoned | ~req_seen);

      if (ctx_start)
        ctx_req <= 1'b1;
      else if (ctx_ack)
        ctx_req <= 1'b0;

      if (ctx_start) begin
        ctx_we <= req_we;
        ctx_row <= req_addr[8:1];
      end

      if (accept & ctx_high & req_we)
        ctx_write_high <= req_wdata;

      if (ctx_end & ~ctx_we)
        ctx_read_high <= ctx_rdata[63:32];
    end
  end

  // REGISTER FILE
  wire write_ctrl = reg_write & (req_addr[3:0] == ADDR_CTRL);
  wire write_cap_epoch = reg_write & (req_addr[3:0] == ADDR_CAP_EPOCH);
  wire write_cap_cfg = reg_write & (req_addr[3:0] == ADDR_CAP_CFG);
  wire write_ch_enable = reg_write & (req_addr[3:0] == ADDR_CH_ENABLE);
  wire write_ch_commit = reg_write & (req_addr[3:0] == ADDR_CH_COMMIT);
  wire write_epoch = reg_write & (req_addr[3:0] == ADDR_EPOCH);
  wire write_loop_l1 = reg_write & (req_addr[3:0] == ADDR_LOOP_L1);
  wire write_loop_l5 = reg_write & (req_addr[3:0] == ADDR_LOOP_L5);
  wire write_errors = reg_write & (req_addr[3:0] == ADDR_ERRORS);

  wire [4:0] errors_raised = {err_l5_missed, err_l1_missed, err_arm_refused, err_l5_lost, err_l1_lost};
  wire [4:0] errors_cleared = write_errors ? req_wdata[4:0] : 5'd0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cap_arm <= 1'b0;
      epoch_wr <= 1'b0;
      ch_commit <= 1'b0;
      cap_epoch <= 32'd0;
      cap_quarters <= 4'd8;
      cap_offset <= 12'd0;
      ch_enable <= 24'd0;
      loop_l1 <= 32'd0;
      loop_l5 <= 32'd0;
      errors <= 5'd0;
    end else begin
      cap_arm <= write_ctrl & req_wdata[0];
      epoch_wr <= write_epoch;
      // Channel numbers 24 to 31 name no channel, so they give no commit.
      ch_commit <= write_ch_commit & (req_wdata[4:3] != 2'b11);

      if (write_cap_epoch)
        cap_epoch <= req_wdata;

      if (write_cap_cfg) begin
        cap_quarters <= req_wdata[3:0];
        cap_offset <= req_wdata[27:16];
      end

      if (write_ch_enable)
        ch_enable <= req_wdata[23:0];

      if (write_loop_l1)
        loop_l1 <= req_wdata;

      if (write_loop_l5)
        loop_l5 <= req_wdata;

      // A new error wins over a clear of the same bit in the same cycle.
      errors <= (errors & ~errors_cleared) | errors_raised;
    end
  end

endmodule
