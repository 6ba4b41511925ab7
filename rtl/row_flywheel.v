`default_nettype none

// Row flywheel: the row tick, pass control and sensor loss of one channel.
//
// The tick grid is anchored on the last accepted S line, and the n-th slot
// after it is expected n row periods later. An S line whose row tag, V and F
// fit the expected row and that arrives inside the window makes the tick at
// once; otherwise the tick is inserted at the end of the window. Two inserted
// ticks in a row, or the clock monitor, declare the sensor lost, and we then
// run black frames on our own period until an S frame start is taken. Every
// frame taken from the sensor is sent, and it is live when its ratio packet
// is valid.
module row_flywheel (
    input  wire        sys_clk,
    input  wire        sys_rst_n,

    input  wire        sclk,
    input  wire        line_event,
    input  wire [51:0] line_info,
    input  wire        sclk_in_reset,
    input  wire        clk_lost,

    input  wire [11:0] cfg_row_period,
    input  wire [7:0]  cfg_tick_window,
    input  wire [9:0]  cfg_active_rows,
    input  wire [9:0]  cfg_frame_rows,

    output reg         pass_start,
    output reg  [9:0]  pass_t,
    output reg         frame_start,
    output reg         pass_subst,
    output reg  [8:0]  pass_limit,
    output reg         frame_live,
    output reg         frame_no_ratio,
    output reg         frame_lost_flag,
    output reg  [11:0] ratio_m,
    output reg  [11:0] ratio_s,
    output reg  [6:0]  ratio_tag,
    output reg  [23:0] frame_number,
    output reg         fly_lost,
    output reg  [11:0] frm_inserted,
    output wire [11:0] frm_code_corr,
    output wire [11:0] frm_code_fatal,
    output wire [11:0] frm_check_fail,
    output reg  [15:0] frm_code_corr_full,
    output reg  [15:0] frm_code_fatal_full,
    output reg  [15:0] frm_check_fail_full,
    output reg  [11:0] loss_events
);

    localparam [1:0] MODE_SEEK = 2'd0;
    localparam [1:0] MODE_RUN  = 2'd1;
    localparam [1:0] MODE_LOST = 2'd2;

    localparam [1:0] EXPOSURE_L = 2'd0;
    localparam [1:0] EXPOSURE_M = 2'd1;
    localparam [1:0] EXPOSURE_S = 2'd2;

    // line events from the sensor clock
    wire block;
    wire lost_in;

    sync_bit u_block_sync (.clk(sys_clk), .d(sclk_in_reset), .q(block));
    sync_bit u_lost_sync  (.clk(sys_clk), .d(clk_lost),      .q(lost_in));

    // A clock loss while black frames already run is a new loss event, and
    // only its rising edge marks it, because the first loss may still hold
    // lost_in high.
    reg  lost_before = 1'b1;
    wire lost_again = lost_in && !lost_before;

    always @(posedge sys_clk)
        lost_before <= lost_in;

    wire        event_in;
    wire [51:0] info;

    sync_event #(.WIDTH(52)) u_event (
        .src_clk     (sclk),
        .src_event   (line_event),
        .src_payload (line_info),
        .dst_clk     (sys_clk),
        .dst_block   (block),
        .dst_event   (event_in),
        .dst_payload (info)
    );

    // start event, raised at the row tag
    wire        ev_end      = info[0];
    wire [1:0]  ev_exposure = info[2:1];
    wire        ev_code_ok  = info[3];
    wire        ev_v        = info[4];
    wire        ev_f        = info[5];
    wire        ev_tag_ok   = info[6];
    wire [6:0]  ev_tag      = info[13:7];
    wire [2:0]  ev_slot     = info[16:14];
    wire        ev_written  = info[18];

    // end event, raised at the check word
    wire [4:0]  ev_corr      = info[5:1];
    wire [4:0]  ev_fatal     = info[10:6];
    wire        ev_check     = info[11];
    wire        ev_packet    = info[12];
    wire [6:0]  ev_frame_tag = info[19:13];
    wire [11:0] ev_rho_m     = info[31:20];
    wire [11:0] ev_rho_s     = info[43:32];
    wire [7:0]  ev_good      = info[51:44];

    // Limits from the configuration. The timer comparisons are registered,
    // so each limit is set to meet the count of the cycle before.
    reg [13:0] period = 14'd0;
    reg [13:0] period_limit = 14'd0;
    reg [13:0] quiet_limit = 14'd0;
    reg [13:0] rephase_limit = 14'd0;
    reg [13:0] silence_limit = 14'd0;
    reg [13:0] window_high = 14'd0;
    reg [13:0] window_low = 14'd0;
    reg [9:0]  active_last = 10'd0;
    reg [9:0]  shown_last = 10'd0;
    reg [9:0]  cut_last = 10'd0;
    reg [9:0]  restart_last = 10'd0;
    reg [9:0]  frame_last = 10'd0;

    always @(posedge sys_clk) begin
        period        <= {2'd0, cfg_row_period};
        period_limit  <= {2'd0, cfg_row_period} - 14'd2;
        quiet_limit   <= {2'd0, cfg_row_period} - {6'd0, cfg_tick_window} - 14'd2;
        rephase_limit <= {4'd0, cfg_row_period[11:2]} - 14'd2;
        silence_limit <= {1'b0, cfg_row_period, 1'b0} + {5'd0, cfg_tick_window, 1'b0} - 14'd2;
        window_high   <= {6'd0, cfg_tick_window};
        window_low    <= 14'd0 - {6'd0, cfg_tick_window};
        active_last   <= cfg_active_rows - 10'd1;
        shown_last    <= cfg_active_rows + 10'd4;
        cut_last      <= cfg_active_rows + 10'd3;
        restart_last  <= cfg_active_rows + 10'd5;
        frame_last    <= cfg_frame_rows - 10'd1;
    end

    // row count
    reg [1:0] mode = MODE_SEEK;
    reg [9:0] row = 10'd0;
    reg [6:0] row_tag = 7'd1;
    reg [2:0] row_slot = 3'd0;

    // The values for the next tick are worked out a cycle after each tick,
    // long before any tick that uses them. Only the event classification
    // below has to wait for them.
    reg [9:0] next_row = 10'd1;
    reg [6:0] next_tag = 7'd2;
    reg [2:0] next_slot = 3'd1;
    reg       next_v = 1'b0;
    reg       next_wraps = 1'b0;
    reg       next_restart = 1'b0;
    reg       next_status = 1'b0;
    reg       next_cut = 1'b0;
    reg       next_shown = 1'b1;
    reg       row_v = 1'b0;
    reg       row_f = 1'b1;

    always @(posedge sys_clk) begin
        next_row     <= row + 10'd1;
        next_tag     <= (row_tag == 7'd120) ? 7'd1 : row_tag + 7'd1;
        next_slot    <= (row_slot == 3'd4) ? 3'd0 : row_slot + 3'd1;
        next_v       <= (row >= active_last);
        next_wraps   <= (row >= frame_last);
        next_restart <= (row >= restart_last);
        next_status  <= (row == shown_last);
        next_cut     <= (row == cut_last);
        next_shown   <= (row < shown_last + 10'd1);
        row_v        <= (row > active_last);
        row_f        <= (row == 10'd0);
    end

    // Timers. due is the expected time of the next S line minus now, gap
    // the cycles since the last tick, silence the cycles since the last
    // usable S line.
    reg signed [13:0] due = 14'sd0;
    reg signed [13:0] due_skip = 14'sd0;
    reg [13:0] gap = 14'd0;
    reg [13:0] silence = 14'd0;

    reg window_open = 1'b0;
    reg window_end = 1'b0;
    reg period_end = 1'b0;
    reg rephase_open = 1'b0;
    reg silence_end = 1'b0;
    reg long_gap = 1'b0;

    // Event classification, a cycle after the event. An event that meets a
    // tick or the cycle after one waits until the row values have settled.
    reg waiting = 1'b0;
    reg ticked = 1'b0;
    reg tick;

    wire pending_event = event_in || waiting;
    wire classify = pending_event && !tick && !ticked;
    wire s_usable = !ev_end && ev_code_ok && ev_tag_ok && (ev_exposure == EXPOSURE_S);

    reg q_valid = 1'b0;
    reg q_fits_next = 1'b0;
    reg q_fits_zero = 1'b0;
    reg q_fits_row = 1'b0;

    always @(posedge sys_clk) begin
        ticked      <= tick;
        waiting     <= sys_rst_n && pending_event && !classify;
        q_valid     <= sys_rst_n && classify && s_usable;
        q_fits_next <= (ev_tag == next_tag) && (ev_v == next_v) && !ev_f;
        q_fits_zero <= (ev_tag == 7'd1) && !ev_v && ev_f;
        q_fits_row  <= (ev_tag == row_tag) && (ev_v == row_v) && (ev_f == row_f);
    end

    // sensor state kept for the frame starts
    reg        packet_valid = 1'b0;
    reg [6:0]  packet_tag = 7'd0;
    reg [11:0] packet_m = 12'd0;
    reg [11:0] packet_s = 12'd0;
    reg        seen_l = 1'b0;
    reg        seen_m = 1'b0;

    reg        missed = 1'b0;
    reg        status_done = 1'b0;
    reg        loss_cut = 1'b0;
    reg        quiet = 1'b0;
    reg        realigned = 1'b0;
    reg        lost_state = 1'b0;
    reg        frame_lost = 1'b0;

    // a new loss cancels the alignment in its own cycle
    wire aligned   = realigned && !lost_again;
    wire ready     = packet_valid && seen_l && seen_m;
    wire s_zero    = q_valid && q_fits_zero;
    wire s_accept  = q_valid && window_open && (q_fits_next || (q_fits_zero && next_restart));
    wire s_rephase = q_valid && q_fits_row && missed && rephase_open;
    wire may_join  = !lost_in && quiet && status_done;

    // decision of this cycle
    reg       tick_zero;
    reg       tick_send;
    reg       tick_inserted;
    reg       tick_sensor;
    reg       frame_begin;
    reg       frame_black;
    reg       frame_packet;
    reg       late_start;
    reg       anchor;
    reg       lose;
    reg       mark_lost;
    reg       clear_start;
    reg [1:0] mode_next;
    reg       missed_next;

    always @(*) begin
        tick          = 1'b0;
        tick_zero     = 1'b0;
        tick_send     = 1'b0;
        tick_inserted = 1'b0;
        tick_sensor   = 1'b0;
        frame_begin   = 1'b0;
        frame_black   = 1'b0;
        frame_packet  = 1'b0;
        late_start    = 1'b0;
        anchor        = 1'b0;
        lose          = 1'b0;
        mark_lost     = 1'b0;
        clear_start   = 1'b0;
        mode_next     = mode;
        missed_next   = missed;

        case (mode)
            // waiting for the first S frame start, or for the sensor's
            // return once black frames have stopped
            MODE_SEEK: begin
                if (lost_in || silence_end) begin
                    lose         = 1'b1;
                    tick         = 1'b1;
                    tick_zero    = 1'b1;
                    tick_send    = 1'b1;
                    frame_begin  = 1'b1;
                    frame_black  = 1'b1;
                    mode_next    = MODE_LOST;
                end else if (s_zero) begin
                    tick         = 1'b1;
                    tick_zero    = 1'b1;
                    tick_sensor  = 1'b1;
                    tick_send    = 1'b1;
                    frame_begin  = 1'b1;
                    frame_packet = ready;
                    anchor       = 1'b1;
                    clear_start  = 1'b1;
                    mode_next    = MODE_RUN;
                    missed_next  = 1'b0;
                end
            end

            // following the sensor
            MODE_RUN: begin
                if (lost_in) begin
                    lose      = 1'b1;
                    mark_lost = !loss_cut;
                    mode_next = MODE_LOST;
                end else if (s_accept) begin
                    tick         = 1'b1;
                    tick_zero    = !q_fits_next;
                    tick_sensor  = 1'b1;
                    tick_send    = 1'b1;
                    frame_begin  = !q_fits_next;
                    frame_packet = !q_fits_next && packet_valid;
                    anchor       = 1'b1;
                    clear_start  = !q_fits_next || (missed && row_f);
                    missed_next  = 1'b0;
                end else if (window_end) begin
                    // An inserted S(0) tick begins the frame black and keeps
                    // the packet state for the late S(0), which may still
                    // re-phase the grid and hand the packet over.
                    tick          = 1'b1;
                    tick_zero     = next_wraps;
                    tick_sensor   = 1'b1;
                    tick_inserted = 1'b1;
                    tick_send     = 1'b1;
                    frame_begin   = next_wraps;
                    missed_next   = 1'b1;
                    if (missed) begin
                        lose      = 1'b1;
                        mode_next = MODE_LOST;
                        if (next_wraps)
                            frame_black = 1'b1;
                        else
                            mark_lost = !loss_cut;
                    end
                end else if (s_rephase) begin
                    anchor      = 1'b1;
                    missed_next = 1'b0;
                    clear_start = row_f;
                    late_start  = row_f;
                end
            end

            // Lost: our own ticks at the period T, passes up to the status
            // line, and no new black frame once the receiver has aligned.
            // A second loss is counted at once and clears the alignment and
            // what the receiver brought since, while the ticks go on.
            default: begin
                clear_start = s_zero;
                lose        = lost_again;
                if (s_zero && may_join) begin
                    tick         = 1'b1;
                    tick_zero    = 1'b1;
                    tick_sensor  = 1'b1;
                    tick_send    = 1'b1;
                    frame_begin  = 1'b1;
                    frame_packet = ready;
                    anchor       = 1'b1;
                    missed_next  = 1'b0;
                    mode_next    = MODE_RUN;
                end else if (period_end && next_wraps && aligned) begin
                    mode_next = MODE_SEEK;
                end else if (period_end) begin
                    tick      = 1'b1;
                    tick_zero = next_wraps;
                    tick_send = next_shown;
                    if (next_wraps) begin
                        tick_send   = 1'b1;
                        frame_begin = 1'b1;
                        frame_black = 1'b1;
                    end
                end
            end
        endcase
    end

    wire [9:0] tick_row  = tick_zero ? 10'd0 : next_row;
    wire [6:0] tick_tag  = tick_zero ? 7'd1 : next_tag;
    wire [2:0] tick_slot = tick_zero ? 3'd0 : next_slot;

    always @(posedge sys_clk) begin
        if (!sys_rst_n) begin
            mode          <= MODE_SEEK;
            row           <= 10'd0;
            row_tag       <= 7'd1;
            row_slot      <= 3'd0;
            due           <= 14'sd0;
            gap           <= 14'd0;
            silence       <= 14'd0;
            window_open   <= 1'b0;
            window_end    <= 1'b0;
            period_end    <= 1'b0;
            rephase_open  <= 1'b0;
            silence_end   <= 1'b0;
            long_gap      <= 1'b0;
            missed        <= 1'b0;
            status_done   <= 1'b0;
            loss_cut      <= 1'b0;
            quiet         <= 1'b1;
            realigned     <= 1'b0;
            lost_state    <= 1'b0;
            frame_lost    <= 1'b0;
        end else begin
            mode          <= mode_next;
            missed        <= missed_next;

            // timers
            // due_skip is the reload after an inserted tick, due + T - 1 a
            // cycle later; the cycle before an insert is always in RUN
            if (mode == MODE_RUN)
                due <= due - 14'sd1;
            due_skip <= due + $signed(period) - 14'sd2;
            if (gap != 14'h3FFF)
                gap <= gap + 14'd1;
            if (silence != 14'h3FFF)
                silence <= silence + 14'd1;
            if (event_in && s_usable)
                silence <= 14'd0;
            window_open  <= (due <= $signed(window_high));
            window_end   <= (due <= $signed(window_low));
            period_end   <= (gap >= period_limit);
            rephase_open <= (gap <= rephase_limit);
            silence_end  <= (mode == MODE_SEEK) && (silence >= silence_limit);
            long_gap     <= (gap >= quiet_limit);
            if (long_gap)
                quiet <= 1'b1;

            if (anchor) begin
                due      <= $signed(period_limit);
                window_open <= 1'b0;
                window_end  <= 1'b0;
            end

            if (tick) begin
                row         <= tick_row;
                row_tag     <= tick_tag;
                row_slot    <= tick_slot;
                gap         <= 14'd0;
                period_end  <= 1'b0;
                long_gap    <= 1'b0;
                window_open <= 1'b0;
                window_end  <= 1'b0;
                if (tick_inserted)
                    due <= due_skip;
            end

            if (tick && tick_send) begin
                quiet <= 1'b0;
                if (next_status && !tick_zero)
                    status_done <= 1'b1;
                if (next_cut && !tick_zero)
                    loss_cut <= 1'b1;
            end

            if (frame_begin) begin
                status_done <= 1'b0;
                loss_cut    <= 1'b0;
                frame_lost  <= frame_black;
            end
            if (mark_lost)
                frame_lost <= 1'b1;

            if (mode_next == MODE_SEEK && mode != MODE_SEEK) begin
                silence     <= 14'd0;
                silence_end <= 1'b0;
            end

            // the receiver aligns again after a loss
            if (mode == MODE_LOST && event_in && !ev_end)
                realigned <= 1'b1;

            if (lose) begin
                realigned  <= 1'b0;
                lost_state <= 1'b1;
            end else if (mode_next == MODE_RUN) begin
                lost_state <= 1'b0;
            end
        end
    end

    // Packet and frame starts since the last S frame start, for the frame
    // that the next one begins. The clear comes a cycle after the tick and
    // wins over an event of that cycle, whose line began before the tick.
    reg clear_late = 1'b0;
    reg lose_late = 1'b0;

    always @(posedge sys_clk) begin
        clear_late <= clear_start || lose;
        lose_late  <= lose;
    end

    // Packet of a late S(0). It reaches the frame outputs on the delay of
    // the passes, so always after pass 0 of the frame that the inserted tick
    // began and long before pass 1.
    reg [3:0]  late_count = 4'd0;
    reg        late_live = 1'b0;
    reg [11:0] late_m = 12'd0;
    reg [11:0] late_s = 12'd0;
    reg [6:0]  late_tag = 7'd0;

    always @(posedge sys_clk) begin
        if (!sys_rst_n) begin
            late_count <= 4'd0;
        end else if (late_start) begin
            late_count <= 4'd14;
            late_live  <= packet_valid;
            late_m     <= packet_m;
            late_s     <= packet_s;
            late_tag   <= packet_tag;
        end else if (late_count != 4'd0) begin
            late_count <= late_count - 4'd1;
        end
    end

    wire late_issue = (late_count == 4'd1) && late_live;

    always @(posedge sys_clk) begin
        if (!sys_rst_n || clear_late) begin
            packet_valid <= 1'b0;
            seen_l       <= 1'b0;
            seen_m       <= 1'b0;
        end else if (event_in) begin
            if (ev_end && ev_packet && !packet_valid) begin
                packet_valid <= 1'b1;
                packet_tag   <= ev_frame_tag;
                packet_m     <= ev_rho_m;
                packet_s     <= ev_rho_s;
            end
            if (!ev_end && ev_code_ok && ev_tag_ok && !ev_v && ev_f) begin
                if (ev_exposure == EXPOSURE_L)
                    seen_l <= 1'b1;
                if (ev_exposure == EXPOSURE_M)
                    seen_m <= 1'b1;
            end
        end
    end

    // L and M ring slot tags, seven bits per slot; zero never matches. Beside
    // each tag sits the good-word count of the line written there, which counts
    // only once the line's end event has brought it (l_done, m_done), so a
    // line that the receiver dropped in mid-line has none. An end event always
    // belongs to the start event just before it, whose slot is kept.
    //
    // Row tags repeat every 120 rows and every frame, so a tag must not outlive
    // its row. Every tick that follows the sensor clears the slot of its active
    // row in the cycle in which the pass check samples it, and a line written
    // in that cycle wins. A written line with F set clears the other slots of
    // its ring, which covers lines that arrived while no ticks followed.
    reg [34:0] l_tags = 35'd0;
    reg [34:0] m_tags = 35'd0;
    reg [4:0]  l_done = 5'd0;
    reg [4:0]  m_done = 5'd0;
    reg [7:0]  l_goods [0:7];
    reg [7:0]  m_goods [0:7];
    reg        open_l = 1'b0;
    reg        open_m = 1'b0;
    reg [2:0]  open_slot = 3'd0;

    wire lm_event = event_in && !ev_end && ev_written;
    wire l_end    = event_in && ev_end && open_l;
    wire m_end    = event_in && ev_end && open_m;

    // slot use, in step with the pass check
    reg [3:0] used_count = 4'd0;
    reg [2:0] used_slot = 3'd0;
    reg [9:0] used_row = 10'd0;

    always @(posedge sys_clk) begin
        if (!sys_rst_n) begin
            used_count <= 4'd0;
        end else if (tick && tick_sensor) begin
            used_count <= 4'd13;
            used_slot  <= tick_slot;
            used_row   <= tick_row;
        end else if (used_count != 4'd0) begin
            used_count <= used_count - 4'd1;
        end
    end

    wire slot_used = (used_count == 4'd1) && (used_row <= active_last);

    always @(posedge sys_clk) begin
        if (!sys_rst_n || lose_late) begin
            l_tags <= 35'd0;
            m_tags <= 35'd0;
            l_done <= 5'd0;
            m_done <= 5'd0;
            open_l <= 1'b0;
            open_m <= 1'b0;
        end else begin
            if (event_in && !ev_end) begin
                open_l    <= lm_event && ev_exposure == EXPOSURE_L;
                open_m    <= lm_event && ev_exposure == EXPOSURE_M;
                open_slot <= ev_slot;
            end
            if (slot_used) begin
                l_tags[7 * used_slot +: 7] <= 7'd0;
                m_tags[7 * used_slot +: 7] <= 7'd0;
            end
            if (lm_event && ev_exposure == EXPOSURE_L) begin
                if (ev_f)
                    l_tags <= 35'd0;
                l_tags[7 * ev_slot +: 7] <= ev_tag;
                l_done[ev_slot]          <= 1'b0;
            end
            if (lm_event && ev_exposure == EXPOSURE_M) begin
                if (ev_f)
                    m_tags <= 35'd0;
                m_tags[7 * ev_slot +: 7] <= ev_tag;
                m_done[ev_slot]          <= 1'b0;
            end
            if (l_end)
                l_done[open_slot] <= 1'b1;
            if (m_end)
                m_done[open_slot] <= 1'b1;
        end
    end

    // the counts themselves need no reset, so they fit in distributed RAM
    always @(posedge sys_clk) begin
        if (l_end)
            l_goods[open_slot] <= ev_good;
        if (m_end)
            m_goods[open_slot] <= ev_good;
    end

    // Pass 16 cycles after the line event came out of the crossing, which is
    // 15 after the tick decision.
    reg [4:0]  pend_count = 5'd0;
    reg [9:0]  pend_t = 10'd0;
    reg [6:0]  pend_tag = 7'd0;
    reg [2:0]  pend_slot = 3'd0;
    reg        pend_inserted = 1'b0;
    reg        pend_check = 1'b0;
    reg        pend_frame = 1'b0;
    reg        pend_live = 1'b0;
    reg        pend_no_ratio = 1'b0;
    reg [11:0] pend_m = 12'd0;
    reg [11:0] pend_s = 12'd0;
    reg [6:0]  pend_ratio_tag = 7'd0;
    reg        pend_mismatch = 1'b0;
    reg [7:0]  pend_l_good = 8'd0;
    reg [7:0]  pend_m_good = 8'd0;
    reg [7:0]  pend_good = 8'd0;
    reg        pend_dropped = 1'b0;

    always @(posedge sys_clk) begin
        if (!sys_rst_n) begin
            pend_count <= 5'd0;
        end else if (tick && tick_send) begin
            pend_count     <= 5'd14;
            pend_t         <= tick_row;
            pend_tag       <= tick_tag;
            pend_slot      <= tick_slot;
            pend_inserted  <= tick_inserted && !frame_black;
            pend_check     <= tick_sensor && !frame_black;
            pend_frame     <= frame_begin;
            pend_live      <= frame_packet;
            pend_no_ratio  <= !frame_black && !frame_packet;
            pend_m         <= packet_m;
            pend_s         <= packet_s;
            pend_ratio_tag <= packet_tag;
            pend_dropped   <= frame_lost;
        end else if (pend_count != 5'd0) begin
            pend_count <= pend_count - 5'd1;
        end
        pend_mismatch <= pend_check && (pend_t <= active_last) &&
                         (l_tags[7 * pend_slot +: 7] != pend_tag || m_tags[7 * pend_slot +: 7] != pend_tag);
        pend_l_good   <= l_done[pend_slot] ? l_goods[pend_slot] : 8'd0;
        pend_m_good   <= m_done[pend_slot] ? m_goods[pend_slot] : 8'd0;
        pend_good     <= (pend_l_good < pend_m_good) ? pend_l_good : pend_m_good;
    end

    wire issue = (pend_count == 5'd1);
    wire latch_counts = pass_start && (pass_t == cfg_active_rows);

    // The lost flag of the frame follows the tick decisions through the same
    // delay as the passes, so it changes with frame_start.
    reg [12:0] lost_delay = 13'd0;

    always @(posedge sys_clk)
        lost_delay <= {lost_delay[11:0], frame_lost && sys_rst_n};

    // Per-frame counters, saturating. The error counts are 16 bits because
    // the cumulative registers add them whole, and only the status line
    // words stop at 4,095.
    reg [11:0] count_inserted = 12'd0;
    reg [15:0] count_corr = 16'd0;
    reg [15:0] count_fatal = 16'd0;
    reg [15:0] count_check = 16'd0;
    reg [11:0] count_loss = 12'd0;
    reg [23:0] frames_sent = 24'd0;

    function [11:0] add_sat;
        input [11:0] base;
        input [4:0]  more;
        reg   [12:0] total;
        begin
            total   = {1'b0, base} + {8'd0, more};
            add_sat = total[12] ? 12'hFFF : total[11:0];
        end
    endfunction

    function [15:0] add_sat_wide;
        input [15:0] base;
        input [4:0]  more;
        reg   [16:0] total;
        begin
            total        = {1'b0, base} + {12'd0, more};
            add_sat_wide = total[16] ? 16'hFFFF : total[15:0];
        end
    endfunction

    function [11:0] status_word;
        input [15:0] count;
        begin
            status_word = (count[15:12] != 4'd0) ? 12'hFFF : count[11:0];
        end
    endfunction

    assign frm_code_corr  = status_word(frm_code_corr_full);
    assign frm_code_fatal = status_word(frm_code_fatal_full);
    assign frm_check_fail = status_word(frm_check_fail_full);

    wire       line_end = event_in && ev_end;
    wire [4:0] add_corr = line_end ? ev_corr : 5'd0;
    wire [4:0] add_fatal = line_end ? ev_fatal : 5'd0;
    wire [4:0] add_check = {4'd0, line_end && ev_check};
    // The tick and loss counts are taken a cycle late, well before pass H.
    reg count_tick = 1'b0;
    reg count_lose = 1'b0;

    always @(posedge sys_clk) begin
        count_tick <= sys_rst_n && tick && tick_inserted;
        count_lose <= sys_rst_n && lose;
    end

    wire [4:0] add_inserted = {4'd0, count_tick};

    always @(posedge sys_clk) begin
        if (!sys_rst_n) begin
            pass_start      <= 1'b0;
            frame_start     <= 1'b0;
            pass_t          <= 10'd0;
            pass_subst      <= 1'b0;
            pass_limit      <= 9'd0;
            frame_live      <= 1'b0;
            frame_no_ratio  <= 1'b0;
            frame_lost_flag <= 1'b0;
            ratio_m         <= 12'd0;
            ratio_s         <= 12'd0;
            ratio_tag       <= 7'd0;
            frame_number    <= 24'd0;
            frames_sent     <= 24'd0;
            fly_lost        <= 1'b0;
            count_inserted  <= 12'd0;
            count_corr      <= 16'd0;
            count_fatal     <= 16'd0;
            count_check     <= 16'd0;
            count_loss      <= 12'd0;
            frm_inserted    <= 12'd0;
            frm_code_corr_full  <= 16'd0;
            frm_code_fatal_full <= 16'd0;
            frm_check_fail_full <= 16'd0;
            loss_events     <= 12'd0;
        end else begin
            pass_start      <= issue;
            frame_start     <= issue && pend_frame;
            frame_lost_flag <= lost_delay[12];
            fly_lost        <= lost_state;

            if (issue) begin
                pass_t     <= pend_t;
                pass_subst <= pend_inserted || pend_mismatch;
                pass_limit <= {pend_good, 1'b0};
                // Once the frame is marked lost, later passes merge black
                // and count no substituted row. A pass already under way
                // finishes live, as its tick came before the loss.
                if (pend_dropped && !pend_frame)
                    frame_live <= 1'b0;
                if (pend_frame) begin
                    frame_live     <= pend_live;
                    frame_no_ratio <= pend_no_ratio;
                    ratio_m        <= pend_live ? pend_m : 12'd0;
                    ratio_s        <= pend_live ? pend_s : 12'd0;
                    ratio_tag      <= pend_live ? pend_ratio_tag : 7'd0;
                    frame_number   <= frames_sent;
                    frames_sent    <= frames_sent + 24'd1;
                end
            end

            if (late_issue) begin
                frame_live     <= 1'b1;
                frame_no_ratio <= 1'b0;
                ratio_m        <= late_m;
                ratio_s        <= late_s;
                ratio_tag      <= late_tag;
            end

            if (latch_counts) begin
                frm_inserted   <= count_inserted;
                frm_code_corr_full  <= count_corr;
                frm_code_fatal_full <= count_fatal;
                frm_check_fail_full <= count_check;
                loss_events    <= count_loss;
                count_inserted <= {7'd0, add_inserted};
                count_corr     <= {11'd0, add_corr};
                count_fatal    <= {11'd0, add_fatal};
                count_check    <= {11'd0, add_check};
            end else begin
                count_inserted <= add_sat(count_inserted, add_inserted);
                count_corr     <= add_sat_wide(count_corr, add_corr);
                count_fatal    <= add_sat_wide(count_fatal, add_fatal);
                count_check    <= add_sat_wide(count_check, add_check);
            end

            if (count_lose && count_loss != 12'hFFF)
                count_loss <= count_loss + 12'd1;
        end
    end

endmodule

`default_nettype wire
