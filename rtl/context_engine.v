// Channel contexts: positioning pass, channel switch, loop update and host access.
module context_engine #(
    parameter TAPS = 8
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_mode,

    // capture
    input  wire                 pass_start,
    input  wire [31:0]          snap_epoch,
    input  wire [11:0]          snap_offset,
    input  wire [2:0]           l1_first,
    input  wire [2:0]           l5_first,
    input  wire [14:0]          l1_n_samples,
    input  wire [14:0]          l5_n_samples,
    input  wire                 l1_restart,
    input  wire                 l5_restart,

    // host registers and context port
    input  wire [23:0]          ch_enable,
    input  wire [31:0]          loop_l1,
    input  wire [31:0]          loop_l5,
    input  wire                 ctx_req,
    input  wire                 ctx_we,
    input  wire [7:0]           ctx_row,
    input  wire [63:0]          ctx_wdata,
    output reg                  ctx_ack,
    output wire [63:0]          ctx_rdata,
    input  wire                 ch_commit,
    input  wire [4:0]           ch_commit_ch,
    output reg  [23:0]          ch_valid,
    output reg  [23:0]          ch_positioned,
    output reg  [23:0]          ch_stale,
    output reg  [23:0]          pass_mask,
    output reg  [47:0]          ch_type,
    output wire                 pass_busy,

    // scheduler
    input  wire                 rot_active,
    input  wire                 sw_req,
    input  wire [4:0]           sw_ch,
    output wire                 sw_ack,
    output reg                  sw_done,
    output reg                  sw_visited,
    output reg                  sw_stale,
    output wire [31:0]          hdr_carr_phase,
    output wire [31:0]          hdr_code_phase,
    output wire [10:0]          hdr_sec,
    output wire [1:0]           hdr_type,
    output wire                 engine_busy,

    // visit datapath
    output reg                  vis_start,
    output reg                  vis_lane,
    output wire [14:0]          vis_n_samples,
    output wire [2:0]           vis_first_index,
    output reg  [31:0]          vis_carr_phase,
    output reg  [31:0]          vis_carr_rate,
    output reg  [31:0]          vis_code_frac,
    output reg  [31:0]          vis_code_rate,
    output reg                  vis_boc,
    input  wire                 vis_last_grp,
    input  wire                 vis_done,
    input  wire [TAPS*24-1:0]   acc_i,
    input  wire [TAPS*24-1:0]   acc_q,
    input  wire [23:0]          mid_i,
    input  wire [23:0]          mid_q,

    // code generator
    output wire [1:0]           cfg_type,
    output wire [191:0]         cfg_start,
    output reg                  load,
    output reg                  load_from_start,
    output wire [114:0]         load_state,
    output wire [13:0]          load_chip,
    output wire [10:0]          load_sec,
    output wire [19:0]          load_ovl,
    output reg                  slew,
    output reg  [13:0]          slew_chip,
    output reg  [10:0]          slew_sec,
    input  wire                 slew_done,
    input  wire [114:0]         pos_state,
    input  wire [13:0]          pos_chip,
    input  wire [10:0]          pos_sec,
    input  wire [19:0]          pos_ovl
);

    // CONTEXT RAMS
    reg         p0_cs;
    reg         p0_we;
    reg  [7:0]  p0_addr;
    reg  [63:0] p0_wdata;
    reg         p1_cs;
    reg  [7:0]  p1_addr;
    wire [63:0] p0_rdata;
    wire [63:0] p1_rdata;

    sram_256x32 u_bank0 (
        .clk       (clk),
        .scan_mode (scan_mode),
        .cs        (p0_cs),
        .we        (p0_we),
        .addr      (p0_addr),
        .wdata     (p0_wdata[31:0]),
        .rdata     (p0_rdata[31:0]),
        .cs1       (p1_cs),
        .addr1     (p1_addr),
        .rdata1    (p1_rdata[31:0])
    );

    sram_256x32 u_bank1 (
        .clk       (clk),
        .scan_mode (scan_mode),
        .cs        (p0_cs),
        .we        (p0_we),
        .addr      (p0_addr),
        .wdata     (p0_wdata[63:32]),
        .rdata     (p0_rdata[63:32]),
        .cs1       (p1_cs),
        .addr1     (p1_addr),
        .rdata1    (p1_rdata[63:32])
    );

    // read capture beside the macros
    reg         p0_read_d;
    reg         p1_read_d;
    reg  [63:0] p0_data;
    reg  [63:0] p1_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p0_read_d <= 1'b0;
            p1_read_d <= 1'b0;
            p0_data <= 64'd0;
            p1_data <= 64'd0;
        end else begin
            p0_read_d <= p0_cs & ~p0_we;
            p1_read_d <= p1_cs;
            if (p0_read_d) begin
                p0_data <= p0_rdata;
            end
            if (p1_read_d) begin
                p1_data <= p1_rdata;
            end
        end
    end

    // FETCH
    // One sequence serves the pass and the switch: rows 4/3, 1/0, 2/8, 9/5, 6/7 on ports 1/0,
    // elapsed samples, then the carrier and code products back to back.
    reg        fetch_active;
    reg [3:0]  fetch_step;
    reg        fetch_pass;
    reg [4:0]  slot_ch;
    reg [7:0]  slot_base;
    reg        slot_cancel;

    wire       fetch_go;
    wire [4:0] fetch_ch_next;
    wire [7:0] fetch_base_next;
    wire       fetch_lane;

    assign fetch_base_next = {fetch_ch_next, 3'b000} + {2'b00, fetch_ch_next, 1'b0};
    assign fetch_lane = slot_ch[4];

    // SLOT
    // The fields that reach the generator or the record are outputs and keep their reset. Every other
    // field is written by the fetch before it is read, so it has none.
    reg [19:0]  slot_ovl;           // rows 1 and 0, bits 51:48 and 63:48
    reg [13:0]  slot_chip;          // row 2, bits 61:48
    reg [10:0]  slot_sec;           // row 3, bits 58:48
    reg [191:0] slot_start;         // rows 7, 6 and 5
    reg [114:0] slot_state;         // row 9 bits 50:0 and row 8
    reg [1:0]   slot_type;          // row 9, bits 52:51

    reg [47:0]  omega_c;            // row 1, bits 47:0
    reg [47:0]  omega_k;            // row 3, bits 47:0
    reg [11:0]  row1_top;           // row 1, bits 63:52
    reg [1:0]   row2_top;           // row 2, bits 63:62
    reg [4:0]   row3_top;           // row 3, bits 63:59
    reg [19:0]  row4_top;           // row 4, bits 63:44: secondary index and reserved bits
    reg [10:0]  row9_top;           // row 9, bits 63:53: taps and reserved bits

    // Row 0 and row 2 below bit 48 are needed only by the pass write, and E*S only until Delta is
    // formed, so they share the registers of the extrapolated phases (see the row capture below).
    reg [47:0]  phi_c1;             // E*S, then phi_c' (row 0 in a pass)
    reg [47:0]  phi_k1;             // code rate, then phi_k' (row 2 in a pass)

    // EPOCH PRODUCT
    // Elapsed samples are E*S - E_u*S + dO. E*S of the fetched channel's lane, with the constants of
    // the negated terms, is formed at the start of the fetch from the stable snapshot epoch.
    wire [47:0] epoch_ext;
    wire [47:0] es_t0;
    wire [47:0] es_t1;
    wire [47:0] es_t2;
    wire [47:0] es_t3;
    wire [47:0] es_t4;
    wire [47:0] epoch_samples;

    assign epoch_ext = {16'd0, snap_epoch};
    assign es_t0 = fetch_lane ? (epoch_ext << 13) : (epoch_ext << 12);
    assign es_t1 = fetch_lane ? (epoch_ext << 11) : ~(epoch_ext << 2);
    assign es_t2 = fetch_lane ? ~(epoch_ext << 3) : 48'd2;
    assign es_t3 = fetch_lane ? ~(epoch_ext << 1) : 48'd0;
    assign es_t4 = fetch_lane ? ({36'd0, snap_offset} + 48'd5) : 48'd0;
    assign epoch_samples = es_t0 + es_t1 + es_t2 + es_t3 + es_t4;

    // elapsed samples
    wire [47:0] eu_ext;
    wire [47:0] ou_ext;
    wire [47:0] d_t1;
    wire [47:0] d_t2;
    wire [47:0] d_t3;
    wire [47:0] d_t4;
    wire [47:0] d_t5;
    wire [47:0] delta_sum;

    assign eu_ext = {16'd0, p1_data[31:0]};
    assign ou_ext = {36'd0, p1_data[43:32]};
    assign d_t1 = fetch_lane ? ~(eu_ext << 13) : ~(eu_ext << 12);
    assign d_t2 = fetch_lane ? ~(eu_ext << 11) : (eu_ext << 2);
    assign d_t3 = fetch_lane ? (eu_ext << 3) : 48'd0;
    assign d_t4 = fetch_lane ? (eu_ext << 1) : 48'd0;
    assign d_t5 = fetch_lane ? ~ou_ext : 48'd0;
    assign delta_sum = phi_c1 + d_t1 + d_t2 + d_t3 + d_t4 + d_t5;

    reg [39:0] delta;
    reg        delta_stale;

    // products by the code length
    // The +1 of each inverted term goes into bit 0 of a carry row, which the compressor leaves free.
    wire        length_long;
    wire [63:0] len_x;
    wire [63:0] len_t0;
    wire [63:0] len_t1;
    wire [63:0] len_t2;
    wire [63:0] len_t3;
    wire [63:0] len_s1;
    wire [63:0] len_c1;
    wire [63:0] len_s2;
    wire [63:0] len_c2;
    wire [63:0] len_product;

    wire [89:0] mul_p;

    assign length_long = (slot_type != 2'd0);
    assign len_x = (fetch_step == 4'd9) ? {16'd0, mul_p[47:0]} : {16'd0, omega_k};
    assign len_t0 = length_long ? (len_x << 13) : (len_x << 10);
    assign len_t1 = length_long ? (len_x << 11) : ~len_x;
    assign len_t2 = length_long ? ~(len_x << 3) : 64'd0;
    assign len_t3 = length_long ? ~(len_x << 1) : 64'd0;
    assign len_s1 = csa_sum64(len_t0, len_t1, len_t2);
    assign len_c1 = csa_carry64(len_t0, len_t1, len_t2) | 64'd1;
    assign len_s2 = csa_sum64(len_s1, len_c1, len_t3);
    assign len_c2 = csa_carry64(len_s1, len_c1, len_t3) | {63'd0, length_long};
    assign len_product = len_s2 + len_c2;

    reg [13:0] first_chip;

    // secondary index at the first sample
    wire [10:0] sec_last;
    wire [10:0] sec_first;

    assign sec_last = (slot_type == 2'd0) ? 11'd0 : ((slot_type == 2'd1) ? 11'd1799 : ((slot_type == 2'd2) ? 11'd19 : 11'd99));
    assign sec_first = (len_product[61:48] >= TAPS) ? slot_sec : ((slot_sec >= sec_last) ? 11'd0 : slot_sec + 11'd1);

    reg [10:0] slot_s1;

    // SHARED MULTIPLIER
    wire [47:0] upd_mul_a;
    wire        upd_mul_a_signed;
    wire [39:0] upd_mul_b;
    wire        upd_mul_b_signed;

    reg  [47:0] mul_a;
    reg         mul_a_signed;
    reg  [39:0] mul_b;
    reg         mul_b_signed;
    reg  [47:0] mul_c;

    always @(*) begin
        if (fetch_active && fetch_step == 4'd4) begin
            mul_a = p1_data[47:0];
            mul_a_signed = 1'b1;
            mul_b = delta;
            mul_b_signed = 1'b0;
            mul_c = p0_data[47:0];
        end else if (fetch_active && fetch_step == 4'd5) begin
            mul_a = omega_k;
            mul_a_signed = 1'b0;
            mul_b = delta;
            mul_b_signed = 1'b0;
            mul_c = p1_data[47:0];
        end else begin
            mul_a = upd_mul_a;
            mul_a_signed = upd_mul_a_signed;
            mul_b = upd_mul_b;
            mul_b_signed = upd_mul_b_signed;
            mul_c = 48'd0;
        end
    end

    mult48x40 u_mult (
        .clk      (clk),
        .rst_n    (rst_n),
        .a        (mul_a),
        .a_signed (mul_a_signed),
        .b        (mul_b),
        .b_signed (mul_b_signed),
        .c        (mul_c),
        .p        (mul_p)
    );

    // SHARED DIVIDER
    wire        upd_div_start;
    wire [4:0]  upd_div_steps;
    wire [31:0] upd_div_rem_init;
    wire [31:0] upd_div_den;

    wire        pass_div_start;
    wire [4:0]  pass_div_steps;
    wire [31:0] pass_div_rem_init;
    wire [31:0] pass_div_den;
    wire [41:0] pass_div_dividend;

    wire [41:0] div_quotient;
    wire [31:0] div_remainder;
    wire        div_busy;

    divider_r4 u_div (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (pass_div_start | upd_div_start),
        .steps     (pass_div_start ? pass_div_steps : upd_div_steps),
        .rem_init  (pass_div_start ? pass_div_rem_init : upd_div_rem_init),
        .den       (pass_div_start ? pass_div_den : upd_div_den),
        .dividend  (pass_div_start ? pass_div_dividend : 42'd0),
        .quotient  (div_quotient),
        .remainder (div_remainder),
        .busy      (div_busy)
    );

    // PASS
    localparam PASS_IDLE = 4'd0;
    localparam PASS_RECIP1 = 4'd1;
    localparam PASS_RECIP5 = 4'd2;
    localparam PASS_NEXT = 4'd3;
    localparam PASS_FETCH = 4'd4;
    localparam PASS_MOD = 4'd5;
    localparam PASS_GUARD = 4'd6;
    localparam PASS_LOAD = 4'd7;
    localparam PASS_SLEW = 4'd8;
    localparam PASS_WAIT = 4'd9;
    localparam PASS_WRITE = 4'd10;

    reg [3:0]  pass_state;
    reg [4:0]  pass_ch;
    reg        pass_pending;
    reg        pass_first_cycle;
    reg [2:0]  pass_write_step;
    reg [35:0] recip_l1;
    reg [35:0] recip_l5;

    wire pass_go;

    assign pass_busy = (pass_state != PASS_IDLE) | pass_pending;

    // divider requests of the pass: the two reciprocals, then each channel's secondary modulo
    wire pass_recip;
    wire pass_modulo;

    assign pass_recip = ((pass_state == PASS_RECIP1) || (pass_state == PASS_RECIP5)) && pass_first_cycle;
    assign pass_modulo = (pass_state == PASS_FETCH) && (fetch_step == 4'd9);
    assign pass_div_start = pass_recip | pass_modulo;
    assign pass_div_steps = pass_recip ? 5'd18 : 5'd21;
    assign pass_div_rem_init = pass_recip ? 32'd512 : 32'd0;
    assign pass_div_den = pass_recip ? {17'd0, (pass_state == PASS_RECIP1) ? l1_n_samples : l5_n_samples} : {21'd0, sec_last} + 32'd1;
    assign pass_div_dividend = pass_recip ? 42'd0 : {1'b0, mul_p[88:48]};

    // UPDATE SLOT
    reg        slot_full;
    reg        upd_loaded;
    reg        upd_running;
    reg        upd_writing;
    reg        acc_ready;
    reg        visit_open;
    reg [2:0]  wb_step;
    reg [4:0]  upd_ch;
    reg        upd_cancel;

    // update inputs, copied from the slot before the next fetch overwrites it
    reg [7:0]  upd_base;
    reg [1:0]  upd_type;
    reg [3:0]  upd_early;
    reg [3:0]  upd_late;
    reg [47:0] upd_phi_c1;
    reg [47:0] upd_omega_c;
    reg [47:0] upd_phi_k1;
    reg [47:0] upd_omega_k;
    reg [39:0] upd_delta;
    reg [10:0] upd_s1;
    reg [31:0] upd_frac;
    reg [31:0] upd_rate;
    reg [15:0] upd_high0;
    reg [15:0] upd_high1;
    reg [15:0] upd_high2;
    reg [15:0] upd_high3;
    reg [8:0]  upd_high4;

    wire upd_lane;
    wire slot_copy;
    wire upd_go;
    wire upd_done;

    assign upd_lane = upd_ch[4];
    assign slot_copy = slot_full && !upd_loaded && !upd_running && (fetch_go || acc_ready || vis_done);
    assign upd_go = upd_loaded && acc_ready && !upd_running && !fetch_go && !(fetch_active && fetch_step < 4'd6);
    assign engine_busy = slot_full | upd_loaded | upd_running | fetch_active;

    // SWITCH
    wire sw_go;

    assign sw_go = sw_req && !fetch_active && (pass_state == PASS_IDLE) && !upd_running && !(slot_full && upd_loaded) && (!visit_open || vis_last_grp);
    assign sw_ack = sw_go;
    assign pass_go = pass_pending && !rot_active && !engine_busy;

    wire pass_fetch_go;

    wire [31:0] mask_ext;
    wire [31:0] valid_ext;
    wire [31:0] positioned_ext;

    assign mask_ext = {8'd0, pass_mask};
    assign valid_ext = {8'd0, ch_valid};
    assign positioned_ext = {8'd0, ch_positioned};
    assign pass_fetch_go = (pass_state == PASS_NEXT) && mask_ext[pass_ch] && valid_ext[pass_ch];
    assign fetch_go = sw_go | pass_fetch_go;
    assign fetch_ch_next = sw_go ? sw_ch : pass_ch;

    wire visit_ok;

    assign visit_ok = positioned_ext[slot_ch] && valid_ext[slot_ch] && !slot_cancel && !delta_stale;

    // code generator inputs from the slot
    assign cfg_type = slot_type;
    assign cfg_start = slot_start;
    assign load_state = slot_state;
    assign load_chip = slot_chip;
    assign load_sec = slot_sec;
    assign load_ovl = slot_ovl;
    assign hdr_type = slot_type;

    // HOST ACCESS
    reg        host_armed;
    reg        host_busy;
    reg        host_read_port1;
    reg [1:0]  host_read_pipe;

    wire [15:0] ctx_row_times;
    wire [4:0]  host_ch;
    wire        host_ch_valid;
    wire        host_row9;

    // ctx_row / 10 is taken as ctx_row * 205 / 2048, whose fraction reaches 0.9 only for row 9
    assign ctx_row_times = {8'd0, ctx_row} * 16'd205;
    assign host_ch = ctx_row_times[15:11];
    assign host_ch_valid = (ctx_row < 8'd240);
    assign host_row9 = (ctx_row_times[10:0] >= 11'd1845);

    // engine port use in the next cycle
    reg        eng_p1_read;
    reg        eng_p0_read;
    reg        eng_p0_write;
    reg [63:0] eng_p0_wdata;
    reg [7:0]  p1_base;
    reg [3:0]  p1_offset;
    reg [7:0]  p0_base;
    reg [3:0]  p0_offset;

    wire [7:0] eng_p1_row;
    wire [7:0] eng_p0_row;

    assign eng_p1_row = p1_base + {4'd0, p1_offset};
    assign eng_p0_row = p0_base + {4'd0, p0_offset};

    reg [3:0]  pass_write_offset;
    reg [63:0] pass_write_data;
    reg [63:0] upd_write_data;

    wire [47:0] upd_phi_c_new;
    wire [47:0] upd_omega_c_new;
    wire [47:0] upd_phi_k_new;
    wire [47:0] upd_omega_k_new;
    wire [10:0] upd_s_new;

    always @(*) begin
        case (pass_write_step)
            3'd0: begin
                pass_write_offset = 4'd0;
                pass_write_data = {pos_ovl[15:0], phi_c1};
            end
            3'd1: begin
                pass_write_offset = 4'd1;
                pass_write_data = {row1_top, pos_ovl[19:16], omega_c};
            end
            3'd2: begin
                pass_write_offset = 4'd2;
                pass_write_data = {row2_top, pos_chip, phi_k1};
            end
            3'd3: begin
                pass_write_offset = 4'd3;
                pass_write_data = {row3_top, pos_sec, omega_k};
            end
            3'd4: begin
                pass_write_offset = 4'd8;
                pass_write_data = pos_state[63:0];
            end
            default: begin
                pass_write_offset = 4'd9;
                pass_write_data = {row9_top, slot_type, pos_state[114:64]};
            end
        endcase
    end

    always @(*) begin
        case (wb_step)
            3'd0: begin
                upd_write_data = {upd_high0, upd_phi_c_new};
            end
            3'd1: begin
                upd_write_data = {upd_high1, upd_omega_c_new};
            end
            3'd2: begin
                upd_write_data = {upd_high2, upd_phi_k_new};
            end
            3'd3: begin
                upd_write_data = {upd_high3, upd_omega_k_new};
            end
            default: begin
                upd_write_data = {upd_high4, upd_s_new, snap_offset, snap_epoch};
            end
        endcase
    end

    wire pass_write_ok;
    wire upd_write_ok;

    assign pass_write_ok = valid_ext[slot_ch] && !slot_cancel;
    assign upd_write_ok = valid_ext[upd_ch] && !upd_cancel;

    // One row adder per port. The write rows are selected by state alone, which keeps the cancel
    // checks off the adder; no fetch runs beside a pass write or a write-back.
    always @(*) begin
        eng_p1_read = 1'b0;
        eng_p0_read = 1'b0;
        eng_p0_write = 1'b0;
        eng_p0_wdata = upd_write_data;
        p1_base = slot_base;
        p1_offset = 4'd0;
        p0_base = slot_base;
        p0_offset = 4'd0;
        if (fetch_go) begin
            eng_p1_read = 1'b1;
            eng_p0_read = 1'b1;
            p1_base = fetch_base_next;
            p1_offset = 4'd4;
            p0_base = fetch_base_next;
            p0_offset = 4'd3;
        end else if (fetch_active && fetch_step >= 4'd1 && fetch_step <= 4'd4) begin
            eng_p1_read = 1'b1;
            eng_p0_read = 1'b1;
            case (fetch_step)
                4'd1: begin
                    p1_offset = 4'd1;
                    p0_offset = 4'd0;
                end
                4'd2: begin
                    p1_offset = 4'd2;
                    p0_offset = 4'd8;
                end
                4'd3: begin
                    p1_offset = 4'd9;
                    p0_offset = 4'd5;
                end
                default: begin
                    p1_offset = 4'd6;
                    p0_offset = 4'd7;
                end
            endcase
        end
        if (pass_state == PASS_WRITE) begin
            eng_p0_write = pass_write_ok;
            p0_base = slot_base;
            p0_offset = pass_write_offset;
            eng_p0_wdata = pass_write_data;
        end
        if (upd_writing) begin
            eng_p0_write = upd_write_ok;
            p0_base = upd_base;
            p0_offset = {1'b0, wb_step};
            eng_p0_wdata = upd_write_data;
        end
    end

    // host grant for the next cycle
    wire host_pending;
    wire host_write_grant;
    wire host_read1_grant;
    wire host_read0_grant;
    wire host_grant;

    assign host_pending = ctx_req && host_armed && !host_busy;
    assign host_write_grant = host_pending && ctx_we && !eng_p0_read && !eng_p0_write && !(eng_p1_read && eng_p1_row == ctx_row);
    assign host_read1_grant = host_pending && !ctx_we && !eng_p1_read && !(eng_p0_write && eng_p0_row == ctx_row);
    assign host_read0_grant = host_pending && !ctx_we && !host_read1_grant && !eng_p0_read && !eng_p0_write;
    assign host_grant = host_write_grant | host_read1_grant | host_read0_grant;

    wire host_hit;

    assign ctx_rdata = host_read_port1 ? p1_data : p0_data;

    assign host_hit = host_write_grant && host_ch_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p0_cs <= 1'b0;
            p0_we <= 1'b0;
            p1_cs <= 1'b0;
        end else begin
            p0_cs <= eng_p0_read | eng_p0_write | host_write_grant | host_read0_grant;
            p0_we <= eng_p0_write | host_write_grant;
            p1_cs <= eng_p1_read | host_read1_grant;
        end
    end

    // address and data reach the macros only with a chip select
    always @(posedge clk) begin
        if (eng_p0_read || eng_p0_write) begin
            p0_addr <= eng_p0_row;
        end else begin
            p0_addr <= ctx_row;
        end
        if (eng_p0_write) begin
            p0_wdata <= eng_p0_wdata;
        end else begin
            p0_wdata <= ctx_wdata;
        end
        if (eng_p1_read) begin
            p1_addr <= eng_p1_row;
        end else begin
            p1_addr <= ctx_row;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_armed <= 1'b1;
            host_busy <= 1'b0;
            host_read_port1 <= 1'b0;
            host_read_pipe <= 2'd0;
            ctx_ack <= 1'b0;
        end else begin
            ctx_ack <= 1'b0;
            host_read_pipe <= {host_read_pipe[0], host_read1_grant | host_read0_grant};
            if (!ctx_req) begin
                host_armed <= 1'b1;
            end
            if (host_grant) begin
                host_armed <= 1'b0;
                host_busy <= 1'b1;
                host_read_port1 <= host_read1_grant;
            end
            if (host_write_grant) begin
                ctx_ack <= 1'b1;
                host_busy <= 1'b0;
            end
            if (host_read_pipe[1]) begin
                ctx_ack <= 1'b1;
                host_busy <= 1'b0;
            end
        end
    end

    // CHANNEL FLAGS
    // The type of each channel is written through a constant part-select per channel. A write with a
    // variable base was read correctly by every tool, but one netlist writer prints it as a select
    // with a negative base that a simulator then misreads.
    wire [47:0] ch_type_next;
    reg         type_write;
    reg  [4:0]  type_write_ch;

    genvar type_ch;
    generate
        for (type_ch = 0; type_ch < 24; type_ch = type_ch + 1) begin : g_type
            assign ch_type_next[2 * type_ch +: 2] = (type_write && type_write_ch == type_ch) ? p0_wdata[52:51] : ch_type[2 * type_ch +: 2];
        end
    endgenerate

    // The types are a copy of row 9 of each context, so like the context RAM they are kept through a
    // core reset. A type is taken in the cycle that the RAM takes the row, so a reset that cuts the
    // write short leaves both as they were.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            type_write <= 1'b0;
        end else begin
            type_write <= host_hit && host_row9;
        end
    end

    always @(posedge clk) begin
        type_write_ch <= host_ch;
        ch_type <= ch_type_next;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ch_valid <= 24'd0;
            ch_positioned <= 24'd0;
            ch_stale <= 24'd0;
            pass_mask <= 24'd0;
        end else begin
            if (ch_commit && ch_commit_ch < 5'd24) begin
                ch_valid[ch_commit_ch] <= 1'b1;
            end
            if (pass_go) begin
                ch_positioned <= 24'd0;
                ch_stale <= 24'd0;
                pass_mask <= ch_enable;
            end
            if (pass_state == PASS_FETCH && fetch_step == 4'd4 && delta_stale) begin
                ch_stale[slot_ch] <= 1'b1;
            end
            if (pass_state == PASS_WRITE && pass_write_step == 3'd5 && pass_write_ok) begin
                ch_positioned[slot_ch] <= 1'b1;
            end
            if (host_hit) begin
                ch_valid[host_ch] <= 1'b0;
                ch_positioned[host_ch] <= 1'b0;
            end
            if (l1_restart) begin
                ch_valid <= 24'd0;
            end else if (l5_restart) begin
                ch_valid[23:16] <= 8'd0;
            end
        end
    end

    // FETCH SEQUENCE AND SLOT REGISTERS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_active <= 1'b0;
            fetch_step <= 4'd0;
            fetch_pass <= 1'b0;
            slot_ch <= 5'd0;
            slot_base <= 8'd0;
            slot_cancel <= 1'b0;
            slot_ovl <= 20'd0;
            slot_chip <= 14'd0;
            slot_sec <= 11'd0;
            slot_start <= 192'd0;
            slot_state <= 115'd0;
            slot_type <= 2'd0;
            delta_stale <= 1'b0;
            first_chip <= 14'd0;
            slot_s1 <= 11'd0;
        end else begin
            if (fetch_go) begin
                fetch_active <= 1'b1;
                fetch_step <= 4'd1;
                fetch_pass <= pass_fetch_go;
                slot_ch <= fetch_ch_next;
                slot_base <= fetch_base_next;
                slot_cancel <= host_hit && (host_ch == fetch_ch_next);
            end else begin
                if (fetch_active) begin
                    fetch_step <= fetch_step + 4'd1;
                    if (fetch_step == 4'd9) begin
                        fetch_active <= 1'b0;
                        fetch_step <= 4'd0;
                    end
                end
                if (host_hit && host_ch == slot_ch) begin
                    slot_cancel <= 1'b1;
                end
            end

            // row capture
            if (fetch_active) begin
                case (fetch_step)
                    4'd3: begin
                        slot_sec <= p0_data[58:48];
                        delta_stale <= delta_sum[47] | (|delta_sum[46:40]);
                    end
                    4'd4: begin
                        slot_ovl <= {p1_data[51:48], p0_data[63:48]};
                    end
                    4'd5: begin
                        slot_chip <= p1_data[61:48];
                        slot_state[63:0] <= p0_data;
                    end
                    4'd6: begin
                        slot_state[114:64] <= p1_data[50:0];
                        slot_type <= p1_data[52:51];
                        slot_start[63:0] <= p0_data;
                    end
                    4'd7: begin
                        slot_start[127:64] <= p1_data;
                        slot_start[191:128] <= p0_data;
                    end
                    4'd9: begin
                        first_chip <= len_product[61:48];
                        slot_s1 <= sec_first;
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    always @(posedge clk) begin
        if (fetch_active && !fetch_go && fetch_step == 4'd1) begin
            phi_c1 <= epoch_samples;
        end
        if (fetch_active) begin
            case (fetch_step)
                4'd3: begin
                    row4_top <= p1_data[63:44];
                    row3_top <= p0_data[63:59];
                    omega_k <= p0_data[47:0];
                    delta <= delta_sum[39:0];
                end
                4'd4: begin
                    row1_top <= p1_data[63:52];
                    omega_c <= p1_data[47:0];
                    if (fetch_pass) begin
                        phi_c1 <= p0_data[47:0];
                    end
                end
                4'd5: begin
                    row2_top <= p1_data[63:62];
                    if (fetch_pass) begin
                        phi_k1 <= p1_data[47:0];
                    end
                end
                4'd6: begin
                    row9_top <= p1_data[63:53];
                end
                4'd7: begin
                    if (!fetch_pass) begin
                        phi_k1[31:0] <= len_product[49:18];
                    end
                end
                4'd8: begin
                    if (!fetch_pass) begin
                        phi_c1 <= mul_p[47:0];
                    end
                end
                4'd9: begin
                    if (!fetch_pass) begin
                        phi_k1 <= mul_p[47:0];
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // SWITCH OUTPUTS
    // The record fields of a visited channel are its visit outputs. They hold until the next switch
    // starts, and the scheduler reads them from sw_done up to that point.
    assign hdr_carr_phase = vis_carr_phase;
    assign hdr_code_phase = {first_chip, vis_code_frac[31:14]};
    assign hdr_sec = slot_s1;
    assign vis_n_samples = vis_lane ? l5_n_samples : l1_n_samples;
    assign vis_first_index = vis_lane ? l5_first : l1_first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vis_start <= 1'b0;
            vis_lane <= 1'b0;
            vis_carr_phase <= 32'd0;
            vis_carr_rate <= 32'd0;
            vis_code_frac <= 32'd0;
            vis_code_rate <= 32'd0;
            vis_boc <= 1'b0;
            sw_done <= 1'b0;
            sw_visited <= 1'b0;
            sw_stale <= 1'b0;
            load <= 1'b0;
            visit_open <= 1'b0;
        end else begin
            vis_start <= 1'b0;
            sw_done <= 1'b0;
            load <= 1'b0;
            if (fetch_active && !fetch_pass && fetch_step == 4'd7) begin
                load <= 1'b1;
            end
            if (pass_state == PASS_LOAD) begin
                load <= 1'b1;
            end
            if (fetch_active && !fetch_pass && fetch_step == 4'd9) begin
                sw_done <= 1'b1;
                sw_visited <= visit_ok;
                sw_stale <= delta_stale | ~valid_ext[slot_ch];
                if (visit_ok) begin
                    vis_start <= 1'b1;
                    visit_open <= 1'b1;
                    vis_lane <= slot_ch[4];
                    vis_carr_phase <= phi_c1[47:16];
                    vis_carr_rate <= omega_c[47:16];
                    vis_code_frac <= len_product[47:16];
                    vis_code_rate <= phi_k1[31:0];
                    vis_boc <= (slot_type == 2'd1);
                end
            end
            if (vis_last_grp) begin
                visit_open <= 1'b0;
            end
        end
    end

    // PASS SEQUENCE
    wire [13:0] guard_raw;
    wire [13:0] code_length;
    wire [11:0] sec_sum;
    wire [10:0] guard_sec;

    assign code_length = length_long ? 14'd10230 : 14'd1023;
    assign guard_raw = first_chip - TAPS;
    assign sec_sum = {1'b0, row4_top[10:0]} + {1'b0, div_remainder[10:0]};
    assign guard_sec = (sec_sum > {1'b0, sec_last}) ? sec_sum[10:0] - sec_last - 11'd1 : sec_sum[10:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_state <= PASS_IDLE;
            pass_ch <= 5'd0;
            pass_pending <= 1'b0;
            pass_first_cycle <= 1'b0;
            pass_write_step <= 3'd0;
            load_from_start <= 1'b0;
            slew <= 1'b0;
            slew_chip <= 14'd0;
            slew_sec <= 11'd0;
        end else begin
            slew <= 1'b0;
            if (pass_start) begin
                pass_pending <= 1'b1;
            end
            case (pass_state)
                PASS_IDLE: begin
                    load_from_start <= 1'b0;
                    if (pass_go) begin
                        pass_pending <= 1'b0;
                        pass_state <= PASS_RECIP1;
                        pass_first_cycle <= 1'b1;
                    end
                end
                PASS_RECIP1: begin
                    pass_first_cycle <= 1'b0;
                    if (!pass_first_cycle && !div_busy) begin
                        pass_state <= PASS_RECIP5;
                        pass_first_cycle <= 1'b1;
                    end
                end
                PASS_RECIP5: begin
                    pass_first_cycle <= 1'b0;
                    if (!pass_first_cycle && !div_busy) begin
                        pass_state <= PASS_NEXT;
                        pass_ch <= 5'd0;
                    end
                end
                PASS_NEXT: begin
                    load_from_start <= 1'b0;
                    if (pass_ch >= 5'd24) begin
                        pass_state <= PASS_IDLE;
                    end else if (pass_fetch_go) begin
                        pass_state <= PASS_FETCH;
                    end else begin
                        pass_ch <= pass_ch + 5'd1;
                    end
                end
                PASS_FETCH: begin
                    if (fetch_step == 4'd4 && delta_stale) begin
                        pass_state <= PASS_NEXT;
                        pass_ch <= pass_ch + 5'd1;
                    end else if (fetch_step == 4'd9) begin
                        pass_state <= PASS_MOD;
                        pass_first_cycle <= 1'b1;
                    end
                end
                PASS_MOD: begin
                    pass_first_cycle <= 1'b0;
                    if (!pass_first_cycle && !div_busy) begin
                        pass_state <= PASS_GUARD;
                    end
                end
                PASS_GUARD: begin
                    if (first_chip < TAPS) begin
                        slew_chip <= guard_raw + code_length;
                        slew_sec <= (guard_sec == 11'd0) ? sec_last : guard_sec - 11'd1;
                    end else begin
                        slew_chip <= guard_raw;
                        slew_sec <= guard_sec;
                    end
                    load_from_start <= 1'b1;
                    pass_state <= PASS_LOAD;
                end
                PASS_LOAD: begin
                    pass_state <= PASS_SLEW;
                end
                PASS_SLEW: begin
                    slew <= 1'b1;
                    pass_first_cycle <= 1'b1;
                    pass_state <= PASS_WAIT;
                end
                PASS_WAIT: begin
                    pass_first_cycle <= 1'b0;
                    if (!pass_first_cycle && slew_done) begin
                        pass_state <= PASS_WRITE;
                        pass_write_step <= 3'd0;
                    end
                end
                PASS_WRITE: begin
                    pass_write_step <= pass_write_step + 3'd1;
                    if (pass_write_step == 3'd5) begin
                        pass_state <= PASS_NEXT;
                        pass_ch <= pass_ch + 5'd1;
                    end
                end
                default: begin
                    pass_state <= PASS_IDLE;
                end
            endcase
        end
    end

    // per-lane reciprocals of the snapshot length, formed before the first channel of the pass
    always @(posedge clk) begin
        if (pass_state == PASS_RECIP1 && !pass_first_cycle && !div_busy) begin
            recip_l1 <= div_quotient[35:0];
        end
        if (pass_state == PASS_RECIP5 && !pass_first_cycle && !div_busy) begin
            recip_l5 <= div_quotient[35:0];
        end
    end

    // LOOP UPDATE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_full <= 1'b0;
            upd_loaded <= 1'b0;
            upd_running <= 1'b0;
            upd_writing <= 1'b0;
            acc_ready <= 1'b0;
            wb_step <= 3'd0;
            upd_ch <= 5'd0;
            upd_cancel <= 1'b0;
        end else begin
            if (vis_done) begin
                acc_ready <= 1'b1;
            end
            if (fetch_active && !fetch_pass && fetch_step == 4'd9 && visit_ok) begin
                slot_full <= 1'b1;
            end
            if (slot_copy) begin
                slot_full <= 1'b0;
                upd_loaded <= 1'b1;
                upd_ch <= slot_ch;
                upd_cancel <= slot_cancel | (host_hit && host_ch == slot_ch);
            end else if (host_hit && host_ch == upd_ch) begin
                upd_cancel <= 1'b1;
            end
            if (upd_go) begin
                upd_loaded <= 1'b0;
                upd_running <= 1'b1;
                acc_ready <= vis_done;
            end
            if (upd_done) begin
                upd_writing <= 1'b1;
                wb_step <= 3'd0;
            end
            if (upd_writing) begin
                wb_step <= wb_step + 3'd1;
                if (wb_step == 3'd4) begin
                    upd_writing <= 1'b0;
                    upd_running <= 1'b0;
                end
            end
        end
    end

    // The rate and fraction of a visited channel are still in its visit outputs when it is copied.
    always @(posedge clk) begin
        if (slot_copy) begin
            upd_base <= slot_base;
            upd_type <= slot_type;
            upd_early <= row9_top[3:0];
            upd_late <= row9_top[7:4];
            upd_phi_c1 <= phi_c1;
            upd_omega_c <= omega_c;
            upd_phi_k1 <= phi_k1;
            upd_omega_k <= omega_k;
            upd_delta <= delta;
            upd_s1 <= slot_s1;
            upd_frac <= vis_code_frac;
            upd_rate <= vis_code_rate;
            upd_high0 <= slot_ovl[15:0];
            upd_high1 <= {row1_top, slot_ovl[19:16]};
            upd_high2 <= {row2_top, slot_chip};
            upd_high3 <= {row3_top, slot_sec};
            upd_high4 <= row4_top[19:11];
        end
    end

    loop_update #(
        .TAPS (TAPS)
    ) u_update (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (upd_go),
        .acc_i        (acc_i),
        .acc_q        (acc_q),
        .mid_i        (mid_i),
        .mid_q        (mid_q),
        .sig_type     (upd_type),
        .early        (upd_early),
        .late         (upd_late),
        .phi_c1       (upd_phi_c1),
        .omega_c      (upd_omega_c),
        .phi_k1       (upd_phi_k1),
        .omega_k      (upd_omega_k),
        .delta        (upd_delta),
        .s1           (upd_s1),
        .frac         (upd_frac),
        .rate         (upd_rate),
        .n_samples    (upd_lane ? l5_n_samples : l1_n_samples),
        .recip_n      (upd_lane ? recip_l5 : recip_l1),
        .gains        (upd_lane ? loop_l5 : loop_l1),
        .mul_a        (upd_mul_a),
        .mul_a_signed (upd_mul_a_signed),
        .mul_b        (upd_mul_b),
        .mul_b_signed (upd_mul_b_signed),
        .mul_p        (mul_p),
        .div_start    (upd_div_start),
        .div_steps    (upd_div_steps),
        .div_rem_init (upd_div_rem_init),
        .div_den      (upd_div_den),
        .div_quotient (div_quotient),
        .done         (upd_done),
        .phi_c_new    (upd_phi_c_new),
        .omega_c_new  (upd_omega_c_new),
        .phi_k_new    (upd_phi_k_new),
        .omega_k_new  (upd_omega_k_new),
        .s_new        (upd_s_new)
    );

    // CARRY-SAVE HELPERS
    function [63:0] csa_sum64;
        input [63:0] x;
        input [63:0] y;
        input [63:0] z;
        begin
            csa_sum64 = x ^ y ^ z;
        end
    endfunction

    function [63:0] csa_carry64;
        input [63:0] x;
        input [63:0] y;
        input [63:0] z;
        begin
            csa_carry64 = {(x[62:0] & y[62:0]) | (x[62:0] & z[62:0]) | (y[62:0] & z[62:0]), 1'b0};
        end
    endfunction

endmodule
