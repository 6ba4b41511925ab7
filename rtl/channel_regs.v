`default_nettype none

// Registers of one channel. The host writes shadows in the reg domain. A
// COMMIT write makes the sys side copy all shadows through a toggle
// handshake, and that copy becomes the cfg_* set at the next frame_start.
// Table entries and status snapshots cross on their own handshakes with the
// data held by the sender. Toggle, acknowledge and payload flops have no
// reset, so a reset on either side can never fake an event, and the reg
// side refuses every access until the channel's sys logic is out of reset
// and all three handshakes have settled. LANE_STATUS is read straight from
// per-bit synchronizers of the receiver's lane flags.
module channel_regs #(
    parameter [9:0] ACTIVE_ROWS_RESET = 10'd720,
    parameter [9:0] FRAME_ROWS_RESET  = 10'd750
) (
    input  wire         reg_clk,
    input  wire         reg_rst_n,
    input  wire         sys_up,
    input  wire         sclk_up,

    input  wire         bus_open,
    input  wire         bus_wr,
    input  wire         bus_rd,
    input  wire [11:0]  bus_addr,
    input  wire [15:0]  bus_wdata,
    output reg          bus_rd_ack,
    output reg          bus_rd_refused,
    output reg  [15:0]  bus_rdata,
    output reg          bus_wr_refused,
    output reg          tbl_refused,
    output reg          value_refused,
    output reg          frame_done,
    output wire         live,
    output reg          lost,

    input  wire [5:0]   lanes_down_sclk,
    input  wire [5:0]   lanes_failed_sclk,

    input  wire         sys_clk,
    input  wire         sys_rst_n,
    input  wire         frame_start,
    input  wire         pass_start,
    input  wire [9:0]   pass_t,
    input  wire         frame_live,
    input  wire         fly_lost,
    input  wire [15:0]  frame_number,
    input  wire [15:0]  frm_code_corr,
    input  wire [15:0]  frm_code_fatal,
    input  wire [15:0]  frm_check_fail,
    input  wire [11:0]  frm_subst_count,
    input  wire [11:0]  anchor_lo,
    input  wire [11:0]  anchor_mid,
    input  wire [11:0]  anchor_hi,
    input  wire         tbl_busy,

    output wire [11:0]  cfg_knee_t0,
    output wire [3:0]   cfg_knee_shift,
    output wire [15:0]  cfg_det_t1,
    output wire [15:0]  cfg_det_t2,
    output wire [15:0]  cfg_det_t3,
    output wire [11:0]  cfg_dark_t,
    output wire [11:0]  cfg_out_lo,
    output wire [11:0]  cfg_out_mid,
    output wire [11:0]  cfg_out_hi,
    output wire [2:0]   cfg_leak,
    output wire [9:0]   cfg_line_offset,
    output wire [11:0]  cfg_row_period,
    output wire [7:0]   cfg_tick_window,
    output wire [9:0]   cfg_active_rows,
    output wire [9:0]   cfg_frame_rows,
    output wire [220:0] cfg_curve_c,
    output wire         cfg_motion,
    output wire         commit_apply,
    output reg          tbl_wr_en,
    output reg          tbl_wr_noise = 1'b0,
    output reg  [9:0]   tbl_wr_addr = 10'd0,
    output reg  [17:0]  tbl_wr_data = 18'd0,
    output reg          tbl_wr_dropped
);

    // C node i resets to 1.25 (128 i - 1024) = 160 i - 1280
    function [220:0] curve_reset;
        input unused;
        integer i;
        reg [12:0] node;
        begin
            curve_reset = 221'd0;
            node = 13'h1B00;
            for (i = 0; i < 17; i = i + 1) begin
                curve_reset[13 * i +: 13] = node;
                node = node + 13'd160;
            end
        end
    endfunction

    localparam [220:0] CURVE_RESET       = curve_reset(1'b0);
    localparam [11:0]  KNEE_T0_RESET     = 12'd3072;
    localparam [3:0]   KNEE_SHIFT_RESET  = 4'd9;
    localparam [15:0]  DET_T1_RESET      = 16'd768;
    localparam [15:0]  DET_T2_RESET      = 16'd1536;
    localparam [15:0]  DET_T3_RESET      = 16'd3072;
    localparam [11:0]  DARK_T_RESET      = 12'd640;
    localparam [11:0]  OUT_LO_RESET      = 12'd384;
    localparam [11:0]  OUT_MID_RESET     = 12'd1024;
    localparam [11:0]  OUT_HI_RESET      = 12'd1472;
    localparam [2:0]   LEAK_RESET        = 3'd2;
    localparam [9:0]   LINE_OFFSET_RESET = 10'd32;
    localparam [11:0]  ROW_PERIOD_RESET  = 12'd2200;
    localparam [7:0]   TICK_WINDOW_RESET = 8'd32;
    localparam         MOTION_RESET      = 1'b0;

    localparam integer SET_BITS = 387;
    localparam [SET_BITS-1:0] SET_RESET = {
        MOTION_RESET, CURVE_RESET, FRAME_ROWS_RESET, ACTIVE_ROWS_RESET, TICK_WINDOW_RESET,
        ROW_PERIOD_RESET, LINE_OFFSET_RESET, LEAK_RESET, OUT_HI_RESET, OUT_MID_RESET,
        OUT_LO_RESET, DARK_T_RESET, DET_T3_RESET, DET_T2_RESET, DET_T1_RESET,
        KNEE_SHIFT_RESET, KNEE_T0_RESET
    };

    // Reg side shadows

    reg  [11:0]  knee_t0;
    reg  [3:0]   knee_shift;
    reg  [15:0]  det_t1;
    reg  [15:0]  det_t2;
    reg  [15:0]  det_t3;
    reg  [11:0]  dark_t;
    reg  [11:0]  out_lo;
    reg  [11:0]  out_mid;
    reg  [11:0]  out_hi;
    reg  [2:0]   leak;
    reg  [9:0]   line_offset;
    reg  [11:0]  row_period;
    reg  [7:0]   tick_window;
    reg  [9:0]   active_rows;
    reg  [9:0]   frame_rows;
    reg  [220:0] curve;
    reg          motion;

    wire [SET_BITS-1:0] shadow_set = {
        motion, curve, frame_rows, active_rows, tick_window, row_period, line_offset, leak,
        out_hi, out_mid, out_lo, dark_t, det_t3, det_t2, det_t1, knee_shift, knee_t0
    };

    // Handshake sources, no reset
    reg        commit_req    = 1'b0;
    reg        table_req     = 1'b0;
    reg [28:0] table_payload = 29'd0;
    reg        snap_req      = 1'b0;

    // Sys side returns, no reset
    reg          commit_ack = 1'b0;
    reg          table_ack  = 1'b0;
    reg          snap_ack   = 1'b0;
    reg          busy_q     = 1'b0;
    reg          live_q     = 1'b0;
    reg          lost_q     = 1'b0;
    reg          done_toggle = 1'b0;
    reg          table_result = 1'b0;
    reg [119:0]  snap_data  = 120'd0;

    wire commit_ack_s;
    wire table_ack_s;
    wire snap_ack_s;
    wire busy_s;
    wire live_s;
    wire lost_s;
    wire done_s;

    sync_bit #(.WIDTH(7)) u_to_reg (
        .clk (reg_clk),
        .d   ({commit_ack, table_ack, snap_ack, busy_q, live_q, lost_q, done_toggle}),
        .q   ({commit_ack_s, table_ack_s, snap_ack_s, busy_s, live_s, lost_s, done_s})
    );

    wire commit_busy = commit_req ^ commit_ack_s;
    wire table_busy  = table_req ^ table_ack_s;
    wire snap_busy   = snap_req ^ snap_ack_s;

    // Commit applied, tagged with the request level it captured
    wire applied;
    wire applied_tag;
    wire apply_tag_src;

    sync_event #(.WIDTH(1)) u_applied (
        .src_clk     (sys_clk),
        .src_event   (commit_apply),
        .src_payload (apply_tag_src),
        .dst_clk     (reg_clk),
        .dst_block   (~sys_up),
        .dst_event   (applied),
        .dst_payload (applied_tag)
    );

    // Address decode
    wire is_commit = bus_addr == 12'h000;
    wire is_param  = bus_addr[11:4] == 8'h00 && bus_addr[3:0] != 4'h0;
    wire is_curve  = (bus_addr[11:4] == 8'h01) || (bus_addr == 12'h020);
    wire is_status = bus_addr[11:3] == 9'h008;
    wire is_motion = bus_addr == 12'h021;
    wire is_lanes  = bus_addr == 12'h048;
    wire is_noise  = bus_addr[11:10] == 2'b01;
    wire is_response = bus_addr[11];

    reg        linked;
    reg        pending;
    reg        table_wait;
    reg        read_wait;
    reg  [2:0] read_index;
    reg        snap_valid;
    reg        done_seen;
    reg [15:0] table_low;

    // Frame size rule. A write of H or F is checked against the other
    // shadow, so the shadows, and every set committed from them, always hold
    // H >= 10 and F >= H + 9. F stops at 1,023 because the row counters are
    // 10 bits, which also keeps H at 1,014 or less.
    wire [16:0] frame_needed = {1'b0, bus_wdata} + 17'd9;
    wire [16:0] frame_least  = {7'd0, active_rows} + 17'd9;
    wire        active_bad   = bus_wdata < 16'd10 || frame_needed > {7'd0, frame_rows};
    wire        frame_bad    = bus_wdata > 16'd1023 || {1'b0, bus_wdata} < frame_least;
    wire        size_bad     = is_param && ((bus_addr[3:0] == 4'hE && active_bad) ||
                                            (bus_addr[3:0] == 4'hF && frame_bad));

    wire settled   = ~commit_busy & ~table_busy & ~snap_busy;
    wire set_write = bus_wr & linked & ~commit_busy;
    wire commit_go = set_write & is_commit & bus_wdata[0];
    wire shadow_go = set_write & (is_param | is_curve) & ~size_bad;
    wire motion_go = set_write & is_motion;

    // A table entry is complete with the upper half of a RESPONSE entry or
    // with a NOISE word, and both kinds share one handshake
    wire table_end = bus_wr & linked & ((is_response & bus_addr[0]) | is_noise);
    wire table_go  = table_end & ~pending & ~busy_s & ~table_busy & ~table_wait;
    wire snap_go   = bus_rd & linked & is_status & ~snap_valid & ~read_wait;

    always @(posedge reg_clk) begin
        if (commit_go)
            commit_req <= ~commit_req;
        if (table_go) begin
            table_req     <= ~table_req;
            table_payload <= is_noise ? {1'b1, bus_addr[9:0], 14'd0, bus_wdata[3:0]} :
                                        {1'b0, bus_addr[10:1], bus_wdata[1:0], table_low};
        end
        if (snap_go)
            snap_req <= ~snap_req;
    end

    // Shadow value as stored. Offsets 0x001 to 0x01F use their low five
    // address bits as index, and 0x020 (C node 16) uses index 0.
    wire [4:0] index = bus_addr[4:0];

    function [15:0] stored_value;
        input [4:0]  at;
        input [15:0] data;
        begin
            case (at)
                5'h01, 5'h06, 5'h07, 5'h08, 5'h09, 5'h0C:
                         stored_value = {4'd0, data[11:0]};
                5'h02:   stored_value = data[3:0] < 4'd8  ? 16'd8  :
                                        data[3:0] > 4'd11 ? 16'd11 : {12'd0, data[3:0]};
                5'h03, 5'h04, 5'h05:
                         stored_value = data;
                5'h0A:   stored_value = {13'd0, data[2:0]};
                5'h0B:   stored_value = data[9:0] > 10'd600 ? 16'd600 : {6'd0, data[9:0]};
                5'h0D:   stored_value = {8'd0, data[7:0]};
                5'h0E, 5'h0F:
                         stored_value = {6'd0, data[9:0]};
                default: stored_value = {3'd0, data[12:0]};
            endcase
        end
    endfunction

    function [15:0] reset_value;
        input [4:0] at;
        begin
            case (at)
                5'h00:   reset_value = {3'd0, CURVE_RESET[220:208]};
                5'h01:   reset_value = {4'd0, KNEE_T0_RESET};
                5'h02:   reset_value = {12'd0, KNEE_SHIFT_RESET};
                5'h03:   reset_value = DET_T1_RESET;
                5'h04:   reset_value = DET_T2_RESET;
                5'h05:   reset_value = DET_T3_RESET;
                5'h06:   reset_value = {4'd0, DARK_T_RESET};
                5'h07:   reset_value = {4'd0, OUT_LO_RESET};
                5'h08:   reset_value = {4'd0, OUT_MID_RESET};
                5'h09:   reset_value = {4'd0, OUT_HI_RESET};
                5'h0A:   reset_value = {13'd0, LEAK_RESET};
                5'h0B:   reset_value = {6'd0, LINE_OFFSET_RESET};
                5'h0C:   reset_value = {4'd0, ROW_PERIOD_RESET};
                5'h0D:   reset_value = {8'd0, TICK_WINDOW_RESET};
                5'h0E:   reset_value = {6'd0, ACTIVE_ROWS_RESET};
                5'h0F:   reset_value = {6'd0, FRAME_ROWS_RESET};
                default: reset_value = {3'd0, CURVE_RESET[13 * at[3:0] +: 13]};
            endcase
        end
    endfunction

    wire [15:0] value = stored_value(index, bus_wdata);

    // Shadow flops, the source of a commit
    always @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            {frame_rows, active_rows, tick_window, row_period, line_offset, leak,
             out_hi, out_mid, out_lo, dark_t, det_t3, det_t2, det_t1, knee_shift,
             knee_t0} <= SET_RESET[SET_BITS-223:0];
        end else if (shadow_go) begin
            case (index)
                5'h01: knee_t0     <= value[11:0];
                5'h02: knee_shift  <= value[3:0];
                5'h03: det_t1      <= value;
                5'h04: det_t2      <= value;
                5'h05: det_t3      <= value;
                5'h06: dark_t      <= value[11:0];
                5'h07: out_lo      <= value[11:0];
                5'h08: out_mid     <= value[11:0];
                5'h09: out_hi      <= value[11:0];
                5'h0A: leak        <= value[2:0];
                5'h0B: line_offset <= value[9:0];
                5'h0C: row_period  <= value[11:0];
                5'h0D: tick_window <= value[7:0];
                5'h0E: active_rows <= value[9:0];
                5'h0F: frame_rows  <= value[9:0];
                default: ;
            endcase
        end
    end

    // MOTION stays out of the read-back copy, where its index would be KNEE_T0's
    always @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n)
            motion <= MOTION_RESET;
        else if (motion_go)
            motion <= bus_wdata[0];
    end

    genvar i;
    generate
        for (i = 0; i < 17; i = i + 1) begin : g_node
            localparam [4:0] NODE = i == 16 ? 5'h00 : 5'h10 + i;

            always @(posedge reg_clk or negedge reg_rst_n) begin
                if (!reg_rst_n)
                    curve[13 * i +: 13] <= CURVE_RESET[13 * i +: 13];
                else if (shadow_go && is_curve && index == NODE)
                    curve[13 * i +: 13] <= value[12:0];
            end
        end
    endgenerate

    // Read-back copy in distributed RAM. A flop read mux over all shadows
    // costs several hundred LUTs a channel, so the shadows are written twice
    // and read from here. The copy cannot be reset, so after every reg reset
    // it is loaded with the reset values (32 cycles) before the channel
    // accepts accesses.
    reg [15:0] readback [0:31];
    reg  [5:0] init_count;

    wire        init_done = init_count[5];
    wire        copy_write = init_done ? shadow_go : 1'b1;
    wire  [4:0] copy_index = init_done ? index : init_count[4:0];
    wire [15:0] copy_value = init_done ? value : reset_value(init_count[4:0]);

    always @(posedge reg_clk) begin
        if (copy_write)
            readback[copy_index] <= copy_value;
    end

    always @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n)
            init_count <= 6'd0;
        else if (!init_done)
            init_count <= init_count + 6'd1;
    end

    // Read data
    function [15:0] status_field;
        input [2:0]   at;
        input [119:0] snapshot;
        begin
            case (at)
                3'd0:    status_field = snapshot[15:0];
                3'd1:    status_field = {4'd0, snapshot[27:16]};
                3'd2:    status_field = {4'd0, snapshot[39:28]};
                3'd3:    status_field = {4'd0, snapshot[51:40]};
                3'd4:    status_field = snapshot[67:52]   | {16{snapshot[68]}};
                3'd5:    status_field = snapshot[84:69]   | {16{snapshot[85]}};
                3'd6:    status_field = snapshot[101:86]  | {16{snapshot[102]}};
                default: status_field = snapshot[118:103] | {16{snapshot[119]}};
            endcase
        end
    endfunction

    // Lane flags. Each bit is a slow level and crosses alone, so a read that
    // meets a change can mix old and new bits. The receiver's flags freeze
    // when its clock stops, so while the sensor clock domain is held in reset
    // we show the reset state instead.
    wire [5:0] lanes_down_s;
    wire [5:0] lanes_failed_s;

    sync_bit #(.WIDTH(12)) u_lanes (
        .clk (reg_clk),
        .d   ({lanes_failed_sclk, lanes_down_sclk}),
        .q   ({lanes_failed_s, lanes_down_s})
    );

    wire [15:0] lane_status = sclk_up ? {2'd0, lanes_failed_s, 2'd0, lanes_down_s} : 16'h003F;

    wire [15:0] read_value = is_commit               ? {14'd0, busy_s, pending} :
                             is_motion              ? {15'd0, motion} :
                             is_lanes               ? lane_status :
                             (is_param || is_curve) ? readback[index] : 16'd0;

    // Access handling
    always @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            linked         <= 1'b0;
            pending        <= 1'b0;
            table_wait     <= 1'b0;
            table_low      <= 16'd0;
            read_wait      <= 1'b0;
            read_index     <= 3'd0;
            snap_valid     <= 1'b0;
            done_seen      <= 1'b0;
            bus_rd_ack     <= 1'b0;
            bus_rd_refused <= 1'b0;
            bus_rdata      <= 16'd0;
            bus_wr_refused <= 1'b0;
            tbl_refused    <= 1'b0;
            value_refused  <= 1'b0;
            frame_done     <= 1'b0;
            lost           <= 1'b0;
        end else begin
            bus_rd_ack     <= 1'b0;
            bus_rd_refused <= 1'b0;
            bus_rdata      <= 16'd0;
            bus_wr_refused <= 1'b0;
            tbl_refused    <= 1'b0;
            value_refused  <= set_write & size_bad;

            if (!sys_up || !init_done)
                linked <= 1'b0;
            else if (settled)
                linked <= 1'b1;

            // Levels and frame done from sys
            if (sys_up)
                lost <= lost_s;
            done_seen  <= done_s;
            frame_done <= sys_up && done_s != done_seen;

            // Writes. A shadow write can meet a commit handshake only when
            // SCLK runs above 12 MHz, and is then refused like a reset.
            if (bus_wr) begin
                if (!linked || (commit_busy && (is_commit || is_param || is_curve || is_motion)))
                    bus_wr_refused <= 1'b1;
                if (linked && is_response && !bus_addr[0])
                    table_low <= bus_wdata;
                if (table_end && !table_go)
                    tbl_refused <= 1'b1;
            end

            // Commit pending until the sys side reports this request applied
            if (!linked)
                pending <= 1'b0;
            else if (commit_go)
                pending <= 1'b1;
            else if (applied && applied_tag == commit_req && !commit_busy)
                pending <= 1'b0;

            // Table write result
            if (!linked) begin
                table_wait <= 1'b0;
            end else if (table_go) begin
                table_wait <= 1'b1;
            end else if (table_wait && !table_busy) begin
                table_wait  <= 1'b0;
                tbl_refused <= table_result;
            end

            // Reads. Status words come from one snapshot per transaction,
            // taken at the first status read.
            if (bus_rd) begin
                if (!linked) begin
                    bus_rd_ack     <= 1'b1;
                    bus_rd_refused <= 1'b1;
                end else if (is_status) begin
                    read_wait  <= 1'b1;
                    read_index <= bus_addr[2:0];
                end else begin
                    bus_rd_ack <= 1'b1;
                    bus_rdata  <= read_value;
                end
            end else if (read_wait) begin
                if (!linked) begin
                    read_wait      <= 1'b0;
                    bus_rd_ack     <= 1'b1;
                    bus_rd_refused <= 1'b1;
                end else if (!snap_busy) begin
                    read_wait  <= 1'b0;
                    snap_valid <= 1'b1;
                    bus_rd_ack <= 1'b1;
                    bus_rdata  <= status_field(read_index, snap_data);
                end
            end

            if (!bus_open || !linked)
                snap_valid <= 1'b0;
        end
    end

    assign live = sys_up & live_s;

    // Sys side

    wire commit_req_s;
    wire table_req_s;
    wire snap_req_s;

    sync_bit #(.WIDTH(3)) u_to_sys (
        .clk (sys_clk),
        .d   ({commit_req, table_req, snap_req}),
        .q   ({commit_req_s, table_req_s, snap_req_s})
    );

    wire commit_seen = commit_req_s ^ commit_ack;
    wire table_seen  = table_req_s ^ table_ack;
    wire snap_seen   = snap_req_s ^ snap_ack;

    reg  [SET_BITS-1:0] staging    = SET_RESET;
    reg                 staged_tag = 1'b0;
    reg  [SET_BITS-1:0] active;
    reg                 pend;
    reg  [1:0]          copy_guard;
    reg                 stats_tick;
    reg                 last_row_seen;
    reg  [16:0]         err_code;
    reg  [16:0]         err_fatal;
    reg  [16:0]         err_check;
    reg  [16:0]         subst_rows;

    wire table_refuse = pend | tbl_busy | (|copy_guard);

    assign commit_apply  = frame_start & pend;
    assign apply_tag_src = staged_tag;

    assign {cfg_motion, cfg_curve_c, cfg_frame_rows, cfg_active_rows, cfg_tick_window,
            cfg_row_period, cfg_line_offset, cfg_leak, cfg_out_hi, cfg_out_mid, cfg_out_lo,
            cfg_dark_t, cfg_det_t3, cfg_det_t2, cfg_det_t1, cfg_knee_shift, cfg_knee_t0} = active;

    // Bit 16 is a sticky overflow that the read folds into 0xFFFF
    function [16:0] accumulate;
        input [16:0] total;
        input [15:0] amount;
        reg   [16:0] sum;
        begin
            sum = {1'b0, total[15:0]} + {1'b0, amount};
            accumulate = {total[16] | sum[16], sum[15:0]};
        end
    endfunction

    // Handshake returns and held data, no reset. The acknowledge always
    // follows the request, so a request that reaches a channel in reset is
    // answered without effect and both sides agree again after the reset.
    always @(posedge sys_clk) begin
        commit_ack <= commit_req_s;
        table_ack  <= table_req_s;
        snap_ack   <= snap_req_s;
        busy_q     <= tbl_busy;
        live_q     <= frame_live;
        lost_q     <= fly_lost;

        if (commit_seen) begin
            staging    <= shadow_set;
            staged_tag <= commit_req_s;
        end

        if (table_seen) begin
            table_result <= table_refuse;
            tbl_wr_noise <= table_payload[28];
            tbl_wr_addr  <= table_payload[27:18];
            tbl_wr_data  <= table_payload[17:0];
        end

        if (snap_seen)
            snap_data <= {subst_rows, err_check, err_fatal, err_code,
                          anchor_hi, anchor_mid, anchor_lo, frame_number};

        if (stats_tick)
            done_toggle <= ~done_toggle;
    end

    always @(posedge sys_clk or negedge sys_rst_n) begin
        if (!sys_rst_n) begin
            active         <= SET_RESET;
            pend           <= 1'b0;
            copy_guard     <= 2'd0;
            tbl_wr_en      <= 1'b0;
            tbl_wr_dropped <= 1'b0;
            stats_tick     <= 1'b0;
            last_row_seen  <= 1'b0;
            err_code       <= 17'd0;
            err_fatal      <= 17'd0;
            err_check      <= 17'd0;
            subst_rows     <= 17'd0;
        end else begin
            // Commit: a capture in the frame_start cycle waits for the next one
            if (commit_apply)
                active <= staging;
            if (commit_seen)
                pend <= 1'b1;
            else if (frame_start)
                pend <= 1'b0;

            // Table writes, refused while a commit or the bank copy is due
            copy_guard     <= {copy_guard[0], commit_apply};
            tbl_wr_en      <= table_seen & ~table_refuse;
            tbl_wr_dropped <= table_seen & table_refuse;

            // Statistics of the finished frame, latched by the stages at
            // pass H and added here at the start of pass H + 1
            if (pass_start)
                last_row_seen <= pass_t == cfg_active_rows;
            stats_tick <= pass_start & last_row_seen;
            if (stats_tick) begin
                err_code   <= accumulate(err_code, frm_code_corr);
                err_fatal  <= accumulate(err_fatal, frm_code_fatal);
                err_check  <= accumulate(err_check, frm_check_fail);
                subst_rows <= accumulate(subst_rows, {4'd0, frm_subst_count});
            end
        end
    end

endmodule

`default_nettype wire
