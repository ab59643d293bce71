// Unit testbench of the context engine and scheduler against the model's vectors.
`timescale 1ns / 1ps

// The RAM arrays are read directly for the row compares. With the kit's model behind the wrapper,
// define them as u_engine.u_bank0.u_macro.mem and u_engine.u_bank1.u_macro.mem.
`ifndef ENGINE_RAM0
`define ENGINE_RAM0 u_engine.u_bank0.mem
`define ENGINE_RAM1 u_engine.u_bank1.mem
`endif

module engine_tb;

    localparam TAPS = 8;
    localparam SNAPS = 3;
    localparam VISITS_MAX = 72;

    localparam real PERIOD = 12.2;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #(PERIOD / 2) clk = ~clk;

    // STIMULUS REGISTERS
    reg         pass_start = 1'b0;
    reg         cap_complete = 1'b0;
    reg  [31:0] snap_epoch = 32'd0;
    reg  [11:0] snap_offset = 12'd0;
    reg  [2:0]  l1_first = 3'd0;
    reg  [2:0]  l5_first = 3'd0;
    reg  [14:0] l1_n_samples = 15'd1023;
    reg  [14:0] l5_n_samples = 15'd2558;
    reg  [2:0]  cap_state_l1 = 3'd3;
    reg  [2:0]  cap_state_l5 = 3'd3;
    reg  [23:0] ch_enable = 24'd0;
    reg  [31:0] loop_l1 = 32'd0;
    reg  [31:0] loop_l5 = 32'd0;
    reg         l1_restart = 1'b0;
    reg         ctx_req = 1'b0;
    reg         ctx_we = 1'b0;
    reg  [7:0]  ctx_row = 8'd0;
    reg  [63:0] ctx_wdata = 64'd0;
    reg         ch_commit = 1'b0;
    reg  [4:0]  ch_commit_ch = 5'd0;

    wire        ctx_ack;
    wire [63:0] ctx_rdata;
    wire [23:0] ch_valid;
    wire [23:0] ch_positioned;
    wire [23:0] ch_stale;
    wire [23:0] pass_mask;
    wire [47:0] ch_type;
    wire        pass_busy;
    wire        sw_req;
    wire [4:0]  sw_ch;
    wire        sw_ack;
    wire        sw_done;
    wire        sw_visited;
    wire        sw_stale;
    wire [31:0] hdr_carr_phase;
    wire [31:0] hdr_code_phase;
    wire [10:0] hdr_sec;
    wire [1:0]  hdr_type;
    wire        engine_busy;
    wire        rot_busy;
    wire [31:0] rot_cycles;

    wire        vis_start;
    wire        vis_lane;
    wire [14:0] vis_n_samples;
    wire [2:0]  vis_first_index;
    wire [31:0] vis_carr_phase;
    wire [31:0] vis_carr_rate;
    wire [31:0] vis_code_frac;
    wire [31:0] vis_code_rate;
    wire        vis_boc;
    reg         vis_first_grp = 1'b0;
    reg         vis_last_grp = 1'b0;
    reg         vis_done = 1'b0;
    reg  [TAPS*24-1:0] acc_i = 0;
    reg  [TAPS*24-1:0] acc_q = 0;
    reg  [23:0] mid_i = 24'd0;
    reg  [23:0] mid_q = 24'd0;

    wire [1:0]   cfg_type;
    wire [191:0] cfg_start;
    wire         load;
    wire         load_from_start;
    wire [114:0] load_state;
    wire [13:0]  load_chip;
    wire [10:0]  load_sec;
    wire [19:0]  load_ovl;
    wire         slew;
    wire [13:0]  slew_chip;
    wire [10:0]  slew_sec;
    reg          slew_done = 1'b0;
    reg  [114:0] pos_state = 0;
    reg  [13:0]  pos_chip = 14'd0;
    reg  [10:0]  pos_sec = 11'd0;
    reg  [19:0]  pos_ovl = 20'd0;

    wire         rec_start;
    wire [255:0] rec_header;
    reg          rec_busy = 1'b0;

    // DEVICES UNDER TEST
    context_engine #(
        .TAPS (TAPS)
    ) u_engine (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_mode       (1'b0),
        .pass_start      (pass_start),
        .snap_epoch      (snap_epoch),
        .snap_offset     (snap_offset),
        .l1_first        (l1_first),
        .l5_first        (l5_first),
        .l1_n_samples    (l1_n_samples),
        .l5_n_samples    (l5_n_samples),
        .l1_restart      (l1_restart),
        .l5_restart      (1'b0),
        .ch_enable       (ch_enable),
        .loop_l1         (loop_l1),
        .loop_l5         (loop_l5),
        .ctx_req         (ctx_req),
        .ctx_we          (ctx_we),
        .ctx_row         (ctx_row),
        .ctx_wdata       (ctx_wdata),
        .ctx_ack         (ctx_ack),
        .ctx_rdata       (ctx_rdata),
        .ch_commit       (ch_commit),
        .ch_commit_ch    (ch_commit_ch),
        .ch_valid        (ch_valid),
        .ch_positioned   (ch_positioned),
        .ch_stale        (ch_stale),
        .pass_mask       (pass_mask),
        .ch_type         (ch_type),
        .pass_busy       (pass_busy),
        .rot_active      (rot_busy),
        .sw_req          (sw_req),
        .sw_ch           (sw_ch),
        .sw_ack          (sw_ack),
        .sw_done         (sw_done),
        .sw_visited      (sw_visited),
        .sw_stale        (sw_stale),
        .hdr_carr_phase  (hdr_carr_phase),
        .hdr_code_phase  (hdr_code_phase),
        .hdr_sec         (hdr_sec),
        .hdr_type        (hdr_type),
        .engine_busy     (engine_busy),
        .vis_start       (vis_start),
        .vis_lane        (vis_lane),
        .vis_n_samples   (vis_n_samples),
        .vis_first_index (vis_first_index),
        .vis_carr_phase  (vis_carr_phase),
        .vis_carr_rate   (vis_carr_rate),
        .vis_code_frac   (vis_code_frac),
        .vis_code_rate   (vis_code_rate),
        .vis_boc         (vis_boc),
        .vis_last_grp    (vis_last_grp),
        .vis_done        (vis_done),
        .acc_i           (acc_i),
        .acc_q           (acc_q),
        .mid_i           (mid_i),
        .mid_q           (mid_q),
        .cfg_type        (cfg_type),
        .cfg_start       (cfg_start),
        .load            (load),
        .load_from_start (load_from_start),
        .load_state      (load_state),
        .load_chip       (load_chip),
        .load_sec        (load_sec),
        .load_ovl        (load_ovl),
        .slew            (slew),
        .slew_chip       (slew_chip),
        .slew_sec        (slew_sec),
        .slew_done       (slew_done),
        .pos_state       (pos_state),
        .pos_chip        (pos_chip),
        .pos_sec         (pos_sec),
        .pos_ovl         (pos_ovl)
    );

    scheduler u_scheduler (
        .clk            (clk),
        .rst_n          (rst_n),
        .pass_start     (pass_start),
        .cap_complete   (cap_complete),
        .snap_epoch     (snap_epoch),
        .cap_state_l1   (cap_state_l1),
        .cap_state_l5   (cap_state_l5),
        .pass_busy      (pass_busy),
        .pass_mask      (pass_mask),
        .ch_valid       (ch_valid),
        .ch_positioned  (ch_positioned),
        .ch_stale       (ch_stale),
        .ch_type        (ch_type),
        .sw_req         (sw_req),
        .sw_ch          (sw_ch),
        .sw_ack         (sw_ack),
        .sw_done        (sw_done),
        .sw_visited     (sw_visited),
        .sw_stale       (sw_stale),
        .hdr_carr_phase (hdr_carr_phase),
        .hdr_code_phase (hdr_code_phase),
        .hdr_sec        (hdr_sec),
        .hdr_type       (hdr_type),
        .engine_busy    (engine_busy),
        .vis_first_grp  (vis_first_grp),
        .vis_last_grp   (vis_last_grp),
        .vis_done       (vis_done),
        .mid_i          (mid_i),
        .mid_q          (mid_q),
        .rec_start      (rec_start),
        .rec_header     (rec_header),
        .rec_busy       (rec_busy),
        .rot_busy       (rot_busy),
        .rot_cycles     (rot_cycles)
    );

    // VECTORS
    reg [63:0]  init_rows [0:239];
    reg [63:0]  pass_rows [0:SNAPS*240-1];
    reg [63:0]  final_rows [0:SNAPS*240-1];
    reg [63:0]  params [0:6+SNAPS*7+6];
    reg [23:0]  acc_vec [0:SNAPS*24*18-1];
    reg [31:0]  rec_vec [0:SNAPS*24*8-1];
    reg [115:0] visit_vec [0:VISITS_MAX*13-1];

    integer errors = 0;
    integer cycle = 0;
    integer snap = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic fail(input string what);
        begin
            errors = errors + 1;
            if (errors < 20) begin
                $display("ERROR cycle %0d: %s", cycle, what);
            end
        end
    endtask

    // HOST PORT
    task automatic host_access(input bit write, input [7:0] row, input [63:0] data, output [63:0] result);
        begin
            @(negedge clk);
            ctx_req = 1'b1;
            ctx_we = write;
            ctx_row = row;
            ctx_wdata = data;
            @(posedge clk);
            while (!ctx_ack) begin
                @(posedge clk);
            end
            result = ctx_rdata;
            @(negedge clk);
            ctx_req = 1'b0;
        end
    endtask

    task automatic host_write(input [7:0] row, input [63:0] data);
        reg [63:0] unused;
        begin
            host_access(1'b1, row, data, unused);
        end
    endtask

    task automatic commit(input [4:0] ch);
        begin
            @(negedge clk);
            ch_commit = 1'b1;
            ch_commit_ch = ch;
            @(negedge clk);
            ch_commit = 1'b0;
        end
    endtask

    // host reads of the rows in use, to check the same-row hold
    integer host_reads = 0;

    task automatic host_reader;
        reg [7:0]  row;
        reg [63:0] earlier;
        reg [63:0] value;
        begin
            while (rot_busy) begin
                if (host_reads % 2 == 0) begin
                    row = 8'(u_engine.upd_ch * 10 + host_reads % 5);
                end else begin
                    row = 8'(u_engine.slot_ch * 10 + host_reads % 10);
                end
                earlier = {`ENGINE_RAM1[row], `ENGINE_RAM0[row]};
                host_access(1'b0, row, 64'd0, value);
                if (value[31:0] == 32'hdead_beef || value[63:32] == 32'hdead_beef) begin
                    fail($sformatf("host read of row %0d met a write on the other port", row));
                end else if (value !== earlier && value !== {`ENGINE_RAM1[row], `ENGINE_RAM0[row]}) begin
                    fail($sformatf("host read of row %0d returned %h", row, value));
                end
                host_reads = host_reads + 1;
                repeat (host_reads % 7) @(posedge clk);
            end
        end
    endtask

    // CODE GENERATOR STAND-IN
    reg [191:0] gen_start;
    integer     slew_wait = -1;

    always @(posedge clk) begin
        slew_done <= 1'b0;
        if (load) begin
            gen_start <= cfg_start;
        end
        if (slew) begin
            slew_wait <= slew_chip / 20 + 2;
        end else if (slew_wait > 0) begin
            slew_wait <= slew_wait - 1;
        end else if (slew_wait == 0) begin
            slew_wait <= -1;
            slew_done <= 1'b1;
            pos_chip <= slew_chip;
            pos_sec <= slew_sec;
            pos_state <= gen_start[114:0] ^ {101'd0, slew_chip};
            pos_ovl <= gen_start[134:115] ^ {9'd0, slew_sec};
        end
    end

    // DATAPATH STAND-IN
    integer visit_index = 0;
    integer visit_ch = 0;
    integer groups = 0;
    integer first_countdown = -1;
    integer last_countdown = -1;
    integer done_countdown = -1;
    integer done_ch = 0;
    integer last_grp_cycle = -1;
    integer switch_max = 0;
    integer switch_count = 0;
    integer switch_waits = 0;
    reg     switch_ready = 1'b0;
    reg     switch_dropped = 1'b0;
    integer cancel_ch20 = 0;

    task automatic check_visit;
        integer b;
        begin
            b = visit_index * 13;
            if (visit_index >= params[6 + SNAPS * 7]) begin
                fail("more visits than the model");
            end else begin
                visit_ch = visit_vec[b][4:0];
                if (vis_lane !== visit_vec[b + 1][0]) fail($sformatf("vis_lane ch %0d", visit_ch));
                if (vis_n_samples !== visit_vec[b + 2][14:0]) fail($sformatf("vis_n_samples ch %0d", visit_ch));
                if (vis_first_index !== visit_vec[b + 3][2:0]) fail($sformatf("vis_first_index ch %0d", visit_ch));
                if (vis_carr_phase !== visit_vec[b + 4][31:0]) fail($sformatf("vis_carr_phase ch %0d %h %h", visit_ch, vis_carr_phase, visit_vec[b + 4][31:0]));
                if (vis_carr_rate !== visit_vec[b + 5][31:0]) fail($sformatf("vis_carr_rate ch %0d", visit_ch));
                if (vis_code_frac !== visit_vec[b + 6][31:0]) fail($sformatf("vis_code_frac ch %0d %h %h", visit_ch, vis_code_frac, visit_vec[b + 6][31:0]));
                if (vis_code_rate !== visit_vec[b + 7][31:0]) fail($sformatf("vis_code_rate ch %0d", visit_ch));
                if (vis_boc !== visit_vec[b + 8][0]) fail($sformatf("vis_boc ch %0d", visit_ch));
                if (load_state !== visit_vec[b + 9][114:0]) fail($sformatf("load_state ch %0d", visit_ch));
                if (load_chip !== visit_vec[b + 10][13:0]) fail($sformatf("load_chip ch %0d", visit_ch));
                if (load_sec !== visit_vec[b + 11][10:0]) fail($sformatf("load_sec ch %0d", visit_ch));
                if (load_ovl !== visit_vec[b + 12][19:0]) fail($sformatf("load_ovl ch %0d", visit_ch));
            end
            visit_index = visit_index + 1;
        end
    endtask

    reg load_seen = 1'b0;

    always @(posedge clk) begin
        vis_first_grp <= 1'b0;
        vis_last_grp <= 1'b0;
        vis_done <= 1'b0;
        if (load && !load_from_start) begin
            load_seen <= 1'b1;
        end
        if (sw_done && !sw_visited) begin
            switch_dropped <= 1'b1;
        end
        if (vis_start) begin
            if (!load_seen) fail("visit without a generator load");
            load_seen <= 1'b0;
            check_visit();
            groups = (vis_n_samples + 15) / 16;
            first_countdown <= 5;
        end
        if (first_countdown > 0) begin
            first_countdown <= first_countdown - 1;
        end else if (first_countdown == 0) begin
            first_countdown <= -1;
            vis_first_grp <= 1'b1;
            last_countdown <= groups - 2;
            if (last_grp_cycle >= 0 && (!switch_ready || switch_dropped)) begin
                switch_waits = switch_waits + 1;
            end else if (last_grp_cycle >= 0) begin
                switch_count = switch_count + 1;
                if (cycle - last_grp_cycle > switch_max) begin
                    switch_max = cycle - last_grp_cycle;
                end
                if (cycle - last_grp_cycle > 20) fail($sformatf("switch of %0d cycles to ch %0d", cycle - last_grp_cycle, visit_ch));
            end
        end
        if (last_countdown > 0) begin
            last_countdown <= last_countdown - 1;
        end else if (last_countdown == 0) begin
            last_countdown <= -1;
            vis_last_grp <= 1'b1;
            last_grp_cycle <= cycle;
            switch_ready <= sw_req;
            switch_dropped <= 1'b0;
            done_countdown <= 8;
            done_ch <= visit_ch;
        end
        if (done_countdown > 0) begin
            done_countdown <= done_countdown - 1;
        end else if (done_countdown == 0) begin
            done_countdown <= -1;
            vis_done <= 1'b1;
            for (int t = 0; t < TAPS; t = t + 1) begin
                acc_i[24 * t +: 24] <= acc_vec[(snap * 24 + done_ch) * 18 + t];
                acc_q[24 * t +: 24] <= acc_vec[(snap * 24 + done_ch) * 18 + TAPS + t];
            end
            mid_i <= acc_vec[(snap * 24 + done_ch) * 18 + 16];
            mid_q <= acc_vec[(snap * 24 + done_ch) * 18 + 17];
            if (snap == 1 && done_ch == 20) begin
                cancel_ch20 <= 1;
            end
        end
    end

    // the first group of a rotation follows no switch
    always @(posedge clk) begin
        if (cap_complete && !rot_busy) begin
            last_grp_cycle <= -1;
        end
    end

    // RECORDS OF CHANNELS NOT VISITED
    // Only the enabled channels' types, stamps and commits are set up, so these records are checked
    // against the bench's own expectation and not the model's.
    reg [1:0]  row9_type [0:23];
    reg        type_run = 1'b0;
    string     type_label;
    reg [15:0] type_rotation;
    integer    type_records = 0;
    integer    type_last_ch = -1;

    task automatic check_type_record;
        reg [31:0] word;
        reg [31:0] want;
        reg [31:0] enabled;
        integer    ch;
        begin
            word = rec_header[31:0];
            ch = word[4:0];
            enabled = {8'd0, pass_mask};
            if (!enabled[ch] || ch <= type_last_ch) begin
                fail($sformatf("%s: record of ch %0d out of order or not enabled", type_label, ch));
            end else begin
                want = {type_rotation, 5'd0, 1'b0, 1'b1, 1'b1, 1'b0, row9_type[ch], word[4:0]};
                if (word !== want) begin
                    fail($sformatf("%s: record of ch %0d word 0 %h expected %h (signal %0d, row 9 holds %0d)", type_label, ch, word, want, word[6:5], want[6:5]));
                end
            end
            if (rec_header[63:32] !== snap_epoch) begin
                fail($sformatf("%s: record of ch %0d word 1 %h", type_label, ch, rec_header[63:32]));
            end
            if (rec_header[255:64] !== 192'd0) begin
                fail($sformatf("%s: record of ch %0d not visited but carries phases or sums", type_label, ch));
            end
            type_last_ch = ch;
            type_records = type_records + 1;
        end
    endtask

    // RESULT STREAM STAND-IN
    integer rec_index = 0;
    integer rec_count_snap = 0;
    integer busy_left = 0;
    integer stall_seed = 7;

    always @(posedge clk) begin
        if (rec_start) begin
            if (rec_busy) fail("record started while busy");
            if (type_run) begin
                check_type_record();
            end else begin
                check_record();
            end
            rec_busy <= 1'b1;
            stall_seed = (stall_seed * 1103515245 + 12345) & 32'h7fffffff;
            busy_left <= 24 + ((stall_seed % 5 == 0) ? stall_seed % 40 : 0);
        end else if (busy_left > 1) begin
            busy_left <= busy_left - 1;
        end else begin
            busy_left <= 0;
            rec_busy <= 1'b0;
        end
    end

    task automatic check_record;
        integer b;
        reg [31:0] word;
        begin
            b = rec_index * 8;
            for (int w = 0; w < 8; w = w + 1) begin
                word = rec_header[32 * w +: 32];
                if (w == 2) begin
                    if (rec_header[7] && (word[31:16] - word[15:0]) !== ((rec_vec[b][4] ? (l5_n_samples + 15) / 16 : (l1_n_samples + 15) / 16) - 1)) begin
                        fail($sformatf("record %0d group cycles %h", rec_index, word));
                    end
                end else if (word !== rec_vec[b + w]) begin
                    fail($sformatf("record %0d word %0d %h expected %h", rec_index, w, word, rec_vec[b + w]));
                end
            end
            rec_index = rec_index + 1;
            rec_count_snap = rec_count_snap + 1;
        end
    endtask

    // same-row holds seen
    integer same_row_holds = 0;

    always @(posedge clk) begin
        if (u_engine.host_pending && !ctx_we && u_engine.eng_p0_write && u_engine.eng_p0_row == ctx_row) begin
            same_row_holds = same_row_holds + 1;
        end
    end

    // UPDATE LENGTH
    integer done_cycle = 0;
    integer update_max = 0;

    always @(posedge clk) begin
        if (vis_done) begin
            done_cycle <= cycle;
        end
        if (u_engine.upd_writing && u_engine.wb_step == 3'd4) begin
            if (cycle - done_cycle + 1 > update_max) begin
                update_max = cycle - done_cycle + 1;
            end
        end
    end

    // RAM COMPARE
    task automatic compare_rows(input string label, input integer base, input bit use_final);
        reg [63:0] got;
        reg [63:0] want;
        begin
            for (int r = 0; r < 240; r = r + 1) begin
                got = {`ENGINE_RAM1[r], `ENGINE_RAM0[r]};
                want = use_final ? final_rows[base + r] : pass_rows[base + r];
                if (got !== want) begin
                    fail($sformatf("%s row %0d (ch %0d) %h expected %h", label, r, r / 10, got, want));
                end
            end
        end
    endtask

    task automatic write_type(input integer ch, input [1:0] signal);
        begin
            host_write(8'(ch * 10 + 9), {11'd0, signal, 51'd0});
            row9_type[ch] = signal;
        end
    endtask

    // Pass and rotation over channels that are all stale or uncommitted, so no channel is visited.
    task automatic type_snapshot(input string label, input [23:0] mask, input [23:0] stale, input [31:0] epoch, input [15:0] rotation);
        integer wait_cycles;
        begin
            type_label = label;
            type_rotation = rotation;
            type_records = 0;
            type_last_ch = -1;
            snap_epoch = epoch;
            snap_offset = 12'd0;
            cap_state_l1 = 3'd3;
            cap_state_l5 = 3'd3;
            ch_enable = mask;

            @(negedge clk);
            pass_start = 1'b1;
            @(negedge clk);
            pass_start = 1'b0;
            wait_cycles = 0;
            while (pass_busy && wait_cycles < 20000) begin
                @(negedge clk);
                wait_cycles = wait_cycles + 1;
            end
            if (pass_busy) fail($sformatf("%s: pass did not end", label));
            if (ch_stale !== stale) fail($sformatf("%s: ch_stale %h expected %h", label, ch_stale, stale));

            type_run = 1'b1;
            cap_complete = 1'b1;
            wait_cycles = 0;
            while (!rot_busy && wait_cycles < 100) begin
                @(negedge clk);
                wait_cycles = wait_cycles + 1;
            end
            if (!rot_busy) fail($sformatf("%s: rotation did not start", label));
            wait_cycles = 0;
            while (rot_busy && wait_cycles < 20000) begin
                @(negedge clk);
                wait_cycles = wait_cycles + 1;
            end
            if (rot_busy) fail($sformatf("%s: rotation did not end", label));
            cap_complete = 1'b0;
            repeat (4) @(negedge clk);
            type_run = 1'b0;
            if (type_records != $countones(mask)) begin
                fail($sformatf("%s: %0d records for %0d enabled channels", label, type_records, $countones(mask)));
            end
            $display("signal types %s: %0d records", label, type_records);
        end
    endtask

    // ROW 9 WRITE CUT BY A CORE RESET
    // The grant edge registers the write for the RAM, which takes the row at the next edge. A reset
    // asserted at any point must leave ch_type of every channel equal to the type in its row 9.
    realtime ack_time = 0.0;
    integer  cut_kept = 0;
    integer  cut_taken = 0;
    realtime cut_last_kept = 0.0;
    realtime cut_first_taken = 0.0;

    always @(posedge ctx_ack) begin
        ack_time = $realtime;
    end

    function automatic [1:0] ram_type(input integer ch);
        reg [63:0] row;
        begin
            row = {`ENGINE_RAM1[ch * 10 + 9], `ENGINE_RAM0[ch * 10 + 9]};
            ram_type = row[52:51];
        end
    endfunction

    task automatic cut_type_write(input integer ch, input realtime offset);
        reg [1:0] old_type;
        reg [1:0] new_type;
        reg [1:0] held;
        realtime  grant_time;
        string    label;
        begin
            old_type = ram_type(ch);
            new_type = (old_type == 2'd3) ? 2'd2 : 2'd3;
            label = $sformatf("row 9 write of ch %0d, core reset at grant %+.3f ns", ch, offset);

            // request at the next falling edge, granted at the rising edge after it
            @(negedge clk);
            grant_time = $realtime + 1.5 * PERIOD;
            fork
                begin
                    #(1.5 * PERIOD + offset);
                    rst_n = 1'b0;
                    ctx_req = 1'b0;
                end
                begin
                    @(negedge clk);
                    if (rst_n) begin
                        ctx_req = 1'b1;
                        ctx_we = 1'b1;
                        ctx_row = 8'(ch * 10 + 9);
                        ctx_wdata = {11'd0, new_type, 51'd0};
                    end
                end
            join
            repeat (4) @(negedge clk);
            rst_n = 1'b1;
            repeat (3) @(negedge clk);

            if (offset > 0.0 && (ack_time < grant_time - 0.01 || ack_time > grant_time + 0.01)) begin
                fail($sformatf("%s: write acknowledged at %.3f ns, not at the grant edge %.3f ns", label, ack_time, grant_time));
            end
            held = ram_type(ch);
            if (held === old_type) begin
                cut_kept = cut_kept + 1;
                cut_last_kept = offset;
            end else if (held === new_type) begin
                if (cut_taken == 0) cut_first_taken = offset;
                cut_taken = cut_taken + 1;
            end else begin
                fail($sformatf("%s: row 9 holds type %0d, neither %0d nor %0d", label, held, old_type, new_type));
            end
            if (cut_taken > 0 && held === old_type) begin
                fail($sformatf("%s: row 9 kept the old type, though an earlier reset let the write through", label));
            end
            for (int other = 0; other < 24; other = other + 1) begin
                if (ch_type[2 * other +: 2] !== ram_type(other)) begin
                    fail($sformatf("%s: ch_type of ch %0d is %0d but row 9 holds %0d", label, other, ch_type[2 * other +: 2], ram_type(other)));
                end
            end

            row9_type[ch] = held;
            type_snapshot(label, 24'd1 << ch, 24'd0, 32'd8, 16'd0);
        end
    endtask

    // SEQUENCE
    integer start_cycle;
    integer pass_cycles;
    reg [63:0] readback;

    localparam [23:0] TYPE_MASK = 24'h540228;       // ch 3, 5, 9, 18, 20 and 22
    localparam [23:0] TYPE_COMMITTED = 24'h440008;  // ch 3, 18 and 22

    initial begin
        $readmemh("tests/cases/engine_init.hex", init_rows);
        $readmemh("tests/cases/engine_pass.hex", pass_rows);
        $readmemh("tests/cases/engine_final.hex", final_rows);
        $readmemh("tests/cases/engine_params.hex", params);
        $readmemh("tests/cases/engine_acc.hex", acc_vec);
        $readmemh("tests/cases/engine_records.hex", rec_vec);
        $readmemh("tests/cases/engine_visits.hex", visit_vec);
        loop_l1 = params[0][31:0];
        loop_l5 = params[1][31:0];

        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        repeat (4) @(posedge clk);

        // contexts by the host port
        for (int r = 0; r < 240; r = r + 1) begin
            host_write(r[7:0], init_rows[r]);
        end
        for (int ch = 0; ch < 24; ch = ch + 1) begin
            if (ch != 5) begin
                commit(ch[4:0]);
            end
        end
        host_access(1'b0, 8'd47, 64'd0, readback);
        if (readback !== init_rows[47]) fail("host read back");

        for (snap = 0; snap < SNAPS; snap = snap + 1) begin
            snap_epoch = params[6 + snap * 7][31:0];
            snap_offset = params[7 + snap * 7][11:0];
            l1_n_samples = 1023 * params[8 + snap * 7];
            l5_n_samples = (5115 * params[8 + snap * 7] + 1) / 2;
            ch_enable = params[9 + snap * 7][23:0];
            cap_state_l5 = params[10 + snap * 7][0] ? 3'd4 : 3'd3;
            l1_first = params[11 + snap * 7][2:0];
            l5_first = params[12 + snap * 7][2:0];

            // positioning pass, with ch 11 rewritten while the pass of snapshot 2 positions it
            if (snap == 2) begin
                fork
                    begin
                        wait (u_engine.pass_state == 4'd5 && u_engine.slot_ch == 5'd11);
                        host_write(params[11 + SNAPS * 7][7:0], params[12 + SNAPS * 7]);
                    end
                join_none
            end
            @(negedge clk);
            pass_start = 1'b1;
            start_cycle = cycle;
            @(negedge clk);
            pass_start = 1'b0;
            @(negedge clk);
            while (pass_busy) begin
                @(negedge clk);
            end
            pass_cycles = cycle - start_cycle;
            repeat (3) @(negedge clk);
            compare_rows("pass", snap * 240, 1'b0);

            // rotation
            rec_count_snap = 0;
            cap_complete = 1'b1;
            @(posedge rot_busy);
            if (snap == 0) begin
                host_write(params[2][7:0], params[3]);
                commit(5'd3);
                fork
                    host_reader();
                join_none
            end
            if (snap == 1) begin
                fork
                    begin
                        wait (cancel_ch20 == 1);
                        host_write(params[4][7:0], params[5]);
                    end
                    begin
                        wait (sw_ack && sw_ch == 5'd9);
                        host_write(params[8 + SNAPS * 7][7:0], params[9 + SNAPS * 7]);
                    end
                join_none
            end
            wait (!rot_busy);
            cap_complete = 1'b0;
            repeat (4) @(posedge clk);
            compare_rows("rotation", snap * 240, 1'b1);
            $display("snapshot %0d: pass %0d cycles, ROT_CYCLES %0d, records %0d", snap, pass_cycles, rot_cycles, rec_count_snap);
        end

        // valid bits, then an L1 restart
        if (ch_valid !== params[10 + SNAPS * 7][23:0]) fail($sformatf("ch_valid %h", ch_valid));
        @(negedge clk);
        l1_restart = 1'b1;
        @(negedge clk);
        l1_restart = 1'b0;
        @(negedge clk);
        if (ch_valid !== 24'd0) fail("L1 restart left valid channels");

        // signal types through a core reset
        // The stamps lie ahead of every epoch used below, so the committed channels are stale.
        write_type(3, 2'd1);
        write_type(5, 2'd1);
        write_type(9, 2'd1);
        write_type(18, 2'd3);
        write_type(20, 2'd2);
        write_type(22, 2'd2);
        for (int ch = 0; ch < 24; ch = ch + 1) begin
            if (TYPE_MASK[ch]) begin
                host_write(8'(ch * 10 + 4), {32'd0, 32'h0100_0000});
            end
        end
        commit(5'd3);
        commit(5'd18);
        commit(5'd22);
        type_snapshot("before the core reset", TYPE_MASK, TYPE_COMMITTED, 32'd40, 16'(SNAPS));

        @(negedge clk);
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        if (ch_valid !== 24'd0) fail("core reset left valid channels");

        // ch 3 and 18 keep their rows, ch 9 and 22 get a new type, ch 5 and 20 stay uncommitted
        write_type(9, 2'd0);
        write_type(22, 2'd3);
        commit(5'd3);
        commit(5'd18);
        commit(5'd22);
        type_snapshot("after the core reset", TYPE_MASK, TYPE_COMMITTED, 32'd8, 16'd0);

        // Row 9 writes are cut by a core reset in steps of an eighth of a cycle, from one cycle before the
        // grant to two after. The points sit a sixteenth of a cycle off the edges, so no reset meets an edge.
        for (int step = 0; step < 24; step = step + 1) begin
            cut_type_write(20, -PERIOD + PERIOD / 16 + step * PERIOD / 8);
        end
        if (cut_kept == 0 || cut_taken == 0) begin
            fail($sformatf("row 9 writes cut by a core reset: %0d kept the old type and %0d took the new, so the sweep missed the RAM edge", cut_kept, cut_taken));
        end else begin
            $display("row 9 writes cut by a core reset: old type kept up to grant %+.3f ns, new type taken from grant %+.3f ns", cut_last_kept, cut_first_taken);
        end

        $display("FIGURE engine_switch_max_cycles %0d (%0d switches, %0d more held by the record stream or a dropped switch)", switch_max, switch_count, switch_waits);
        $display("FIGURE engine_update_max_cycles %0d", update_max);
        $display("host reads during rotation 0: %0d, held for a same-row write: %0d cycles", host_reads, same_row_holds);
        if (visit_index != params[6 + SNAPS * 7]) fail($sformatf("%0d visits, model %0d", visit_index, params[6 + SNAPS * 7]));
        if (rec_index != params[7 + SNAPS * 7]) fail($sformatf("%0d records, model %0d", rec_index, params[7 + SNAPS * 7]));
        if (errors == 0) begin
            $display("PASS engine_tb");
        end else begin
            $display("FAIL engine_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
