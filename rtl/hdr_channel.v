`default_nettype none

// One sensor channel: receiver, rings, flywheel, pixel pipeline, statistics,
// output port and the channel's register block. The only things shared with the
// other channels are the clocks, the resets and the register bus.
module hdr_channel #(
    parameter ACTIVE_ROWS_RESET = 720,
    parameter FRAME_ROWS_RESET  = 750,
    parameter TABLE_DIR         = "model/tables/"
) (
    input  wire         sys_clk,
    input  wire         sys_rst_n,
    input  wire         pix_clk,
    input  wire         pix_rst_n,
    input  wire         reg_clk,
    input  wire         reg_rst_n,
    input  wire         sclk,
    input  wire         sclk_rst_n,
    input  wire         sclk_in_reset_sys,
    input  wire         clk_lost_sys,
    input  wire         sys_up_reg,
    input  wire         sclk_up_reg,

    input  wire [23:0]  rx_nib,

    input  wire         bus_open,
    input  wire         bus_wr,
    input  wire         bus_rd,
    input  wire [11:0]  bus_addr,
    input  wire [15:0]  bus_wdata,
    output wire         bus_rd_ack,
    output wire         bus_rd_refused,
    output wire [15:0]  bus_rdata,
    output wire         bus_wr_refused,
    output wire         tbl_refused,
    output wire         value_refused,
    output wire         frame_done,
    output wire         live,
    output wire         lost,

    output wire [11:0]  out_d,
    output wire         out_fv,
    output wire         out_lv
);

    // receiver and rings
    wire        line_event;
    wire [51:0] line_info;
    wire        ring_wr_en;
    wire [1:0]  ring_wr_exposure;
    wire [2:0]  ring_wr_slot;
    wire [8:0]  ring_wr_word;
    wire [35:0] ring_wr_data;
    wire [8:0]  s_wr_gray;
    /* verilator lint_off UNUSEDSIGNAL */
    wire        s_count_held;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [5:0]  rx_lanes_down;
    wire [5:0]  rx_lanes_failed;

    sensor_rx u_rx (
        .sclk             (sclk),
        .sclk_rst_n       (sclk_rst_n),
        .rx_nib           (rx_nib),
        .line_event       (line_event),
        .line_info        (line_info),
        .ring_wr_en       (ring_wr_en),
        .ring_wr_exposure (ring_wr_exposure),
        .ring_wr_slot     (ring_wr_slot),
        .ring_wr_word     (ring_wr_word),
        .ring_wr_data     (ring_wr_data),
        .s_wr_gray        (s_wr_gray),
        .s_count_held     (s_count_held),
        .lanes_down       (rx_lanes_down),
        .lanes_failed     (rx_lanes_failed)
    );

    wire        ring_rd_en;
    wire [8:0]  ring_rd_word;
    wire [2:0]  ring_l_slot;
    wire [2:0]  ring_m_slot;
    wire [35:0] ring_l_data;
    wire [35:0] ring_m_data;
    wire [35:0] ring_s_data;
    wire [8:0]  s_wr_count;

    exposure_rings u_rings (
        .sclk             (sclk),
        .ring_wr_en       (ring_wr_en),
        .ring_wr_exposure (ring_wr_exposure),
        .ring_wr_slot     (ring_wr_slot),
        .ring_wr_word     (ring_wr_word),
        .ring_wr_data     (ring_wr_data),
        .s_wr_gray        (s_wr_gray),
        .sys_clk          (sys_clk),
        .ring_rd_en       (ring_rd_en),
        .ring_rd_word     (ring_rd_word),
        .ring_l_slot      (ring_l_slot),
        .ring_m_slot      (ring_m_slot),
        .ring_l_data      (ring_l_data),
        .ring_m_data      (ring_m_data),
        .ring_s_data      (ring_s_data),
        .s_wr_count       (s_wr_count)
    );

    // active configuration
    wire [11:0]  cfg_knee_t0;
    wire [3:0]   cfg_knee_shift;
    wire [15:0]  cfg_det_t1;
    wire [15:0]  cfg_det_t2;
    wire [15:0]  cfg_det_t3;
    wire [11:0]  cfg_dark_t;
    wire [11:0]  cfg_out_lo;
    wire [11:0]  cfg_out_mid;
    wire [11:0]  cfg_out_hi;
    wire [2:0]   cfg_leak;
    wire [9:0]   cfg_line_offset;
    wire [11:0]  cfg_row_period;
    wire [7:0]   cfg_tick_window;
    wire [9:0]   cfg_active_rows;
    wire [9:0]   cfg_frame_rows;
    wire [220:0] cfg_curve_c;
    wire         cfg_motion;
    wire         commit_apply;
    wire         tbl_wr_en;
    wire         tbl_wr_noise;
    wire [9:0]   tbl_wr_addr;
    wire [17:0]  tbl_wr_data;
    wire         tbl_busy;

    // flywheel
    wire        pass_start;
    wire [9:0]  pass_t;
    wire        frame_start;
    wire        pass_subst;
    wire [8:0]  pass_limit;
    wire        frame_live;
    wire [11:0] ratio_m;
    wire [11:0] ratio_s;
    wire [6:0]  ratio_tag;
    wire [23:0] frame_number;
    wire        fly_lost;
    wire        frame_no_ratio;
    wire        frame_lost_flag;
    wire        status_live = frame_live && !frame_lost_flag;
    wire [11:0] frm_inserted;
    wire [11:0] frm_code_corr;
    wire [11:0] frm_code_fatal;
    wire [11:0] frm_check_fail;
    wire [15:0] frm_code_corr_full;
    wire [15:0] frm_code_fatal_full;
    wire [15:0] frm_check_fail_full;
    wire [11:0] loss_events;

    row_flywheel u_flywheel (
        .sys_clk         (sys_clk),
        .sys_rst_n       (sys_rst_n),
        .sclk            (sclk),
        .line_event      (line_event),
        .line_info       (line_info),
        .sclk_in_reset   (sclk_in_reset_sys),
        .clk_lost        (clk_lost_sys),
        .cfg_row_period  (cfg_row_period),
        .cfg_tick_window (cfg_tick_window),
        .cfg_active_rows (cfg_active_rows),
        .cfg_frame_rows  (cfg_frame_rows),
        .pass_start      (pass_start),
        .pass_t          (pass_t),
        .frame_start     (frame_start),
        .pass_subst      (pass_subst),
        .pass_limit      (pass_limit),
        .frame_live      (frame_live),
        .ratio_m         (ratio_m),
        .ratio_s         (ratio_s),
        .ratio_tag       (ratio_tag),
        .frame_number    (frame_number),
        .fly_lost        (fly_lost),
        .frame_no_ratio  (frame_no_ratio),
        .frame_lost_flag (frame_lost_flag),
        .frm_inserted    (frm_inserted),
        .frm_code_corr   (frm_code_corr),
        .frm_code_fatal  (frm_code_fatal),
        .frm_check_fail  (frm_check_fail),
        .frm_code_corr_full  (frm_code_corr_full),
        .frm_code_fatal_full (frm_code_fatal_full),
        .frm_check_fail_full (frm_check_fail_full),
        .loss_events     (loss_events)
    );

    // merge
    wire        sub_start;
    wire [9:0]  sub_t;
    wire [11:0] sub_code;
    wire        rad_start;
    wire        rad_en;
    wire [9:0]  rad_t;
    wire        rad_valid;
    wire [11:0] rad_code;
    wire        rad_subst;
    wire [11:0] frm_subst_count;
    wire [11:0] frm_subst_first;
    wire        merge_wr_dropped;

    merge #(
        .RESPONSE_INIT ({TABLE_DIR, "response.hex"}),
        .NOISE_INIT    ({TABLE_DIR, "noise.hex"})
    ) u_merge (
        .sys_clk         (sys_clk),
        .sys_rst_n       (sys_rst_n),
        .pass_start      (pass_start),
        .pass_t          (pass_t),
        .pass_subst      (pass_subst),
        .pass_limit      (pass_limit),
        .frame_start     (frame_start),
        .frame_live      (frame_live),
        .ratio_m         (ratio_m),
        .ratio_s         (ratio_s),
        .cfg_knee_t0     (cfg_knee_t0),
        .cfg_knee_shift  (cfg_knee_shift),
        .cfg_active_rows (cfg_active_rows),
        .cfg_motion      (cfg_motion),
        .commit_apply    (commit_apply),
        .tbl_wr_en       (tbl_wr_en),
        .tbl_wr_noise    (tbl_wr_noise),
        .tbl_wr_addr     (tbl_wr_addr),
        .tbl_wr_data     (tbl_wr_data),
        .tbl_busy        (tbl_busy),
        .tbl_wr_dropped  (merge_wr_dropped),
        .ring_rd_en      (ring_rd_en),
        .ring_rd_word    (ring_rd_word),
        .ring_l_slot     (ring_l_slot),
        .ring_m_slot     (ring_m_slot),
        .ring_l_data     (ring_l_data),
        .ring_m_data     (ring_m_data),
        .ring_s_data     (ring_s_data),
        .s_wr_count      (s_wr_count),
        .sub_start       (sub_start),
        .sub_t           (sub_t),
        .sub_code        (sub_code),
        .rad_start       (rad_start),
        .rad_en          (rad_en),
        .rad_t           (rad_t),
        .rad_valid       (rad_valid),
        .rad_code        (rad_code),
        .rad_subst       (rad_subst),
        .frm_subst_count (frm_subst_count),
        .frm_subst_first (frm_subst_first)
    );

    // luminance and log
    wire        log_start;
    wire        log_en;
    wire [9:0]  log_t;
    wire        log_valid;
    wire [11:0] log_val;
    wire [11:0] ctr_code;
    wire        ctr_valid;

    lum_log #(
        .LOG_INIT ({TABLE_DIR, "log.hex"})
    ) u_lum_log (
        .sys_clk         (sys_clk),
        .sys_rst_n       (sys_rst_n),
        .cfg_active_rows (cfg_active_rows),
        .sub_start       (sub_start),
        .sub_t           (sub_t),
        .sub_code        (sub_code),
        .rad_start       (rad_start),
        .rad_en          (rad_en),
        .rad_t           (rad_t),
        .rad_valid       (rad_valid),
        .rad_code        (rad_code),
        .log_start       (log_start),
        .log_en          (log_en),
        .log_t           (log_t),
        .log_valid       (log_valid),
        .log_val         (log_val),
        .ctr_code        (ctr_code),
        .ctr_valid       (ctr_valid)
    );

    // detectors and filter
    wire        ill_start;
    wire        ill_en;
    wire [9:0]  ill_t;
    wire        ill_valid;
    wire [11:0] ill_L;
    wire [11:0] ill_lc;

    detect_filter #(
        .KERNELS ({TABLE_DIR, "kernels.hex"})
    ) u_detect_filter (
        .sys_clk         (sys_clk),
        .sys_rst_n       (sys_rst_n),
        .log_start       (log_start),
        .log_en          (log_en),
        .log_t           (log_t),
        .log_valid       (log_valid),
        .log_val         (log_val),
        .cfg_det_t1      (cfg_det_t1),
        .cfg_det_t2      (cfg_det_t2),
        .cfg_det_t3      (cfg_det_t3),
        .cfg_dark_t      (cfg_dark_t),
        .cfg_active_rows (cfg_active_rows),
        .ill_start       (ill_start),
        .ill_en          (ill_en),
        .ill_t           (ill_t),
        .ill_valid       (ill_valid),
        .ill_L           (ill_L),
        .ill_lc          (ill_lc)
    );

    // statistics and curve
    wire [203:0] g_nodes;
    wire [11:0]  anchor_lo;
    wire [11:0]  anchor_mid;
    wire [11:0]  anchor_hi;

    // FRAME_COUNT, frames started since reset with the one in progress. It
    // loads a cycle after frame_start, in the cycle in which the anchors
    // switch, so that no status snapshot pairs a new count with old anchors.
    reg  [15:0]  frame_count = 16'd0;

    always @(posedge sys_clk) begin
        if (!sys_rst_n)
            frame_count <= 16'd0;
        else if (frame_start)
            frame_count <= frame_number[15:0] + 16'd1;
    end

    frame_stats u_stats (
        .sys_clk         (sys_clk),
        .sys_rst_n       (sys_rst_n),
        .pass_start      (pass_start),
        .pass_t          (pass_t),
        .frame_start     (frame_start),
        .frame_live      (status_live),
        .ill_start       (ill_start),
        .ill_en          (ill_en),
        .ill_t           (ill_t),
        .ill_valid       (ill_valid),
        .ill_L           (ill_L),
        .cfg_active_rows (cfg_active_rows),
        .cfg_out_lo      (cfg_out_lo),
        .cfg_out_mid     (cfg_out_mid),
        .cfg_out_hi      (cfg_out_hi),
        .cfg_leak        (cfg_leak),
        .g_nodes         (g_nodes),
        .anchor_lo       (anchor_lo),
        .anchor_mid      (anchor_mid),
        .anchor_hi       (anchor_hi)
    );

    // Retinex gain
    wire        pix_start;
    wire        pix_en;
    wire [9:0]  pix_t;
    wire        pix_valid;
    wire [11:0] pix_out;

    retinex #(
        .CTR_DELAY (38),
        .EXP_INIT  ({TABLE_DIR, "exp.hex"})
    ) u_retinex (
        .sys_clk     (sys_clk),
        .sys_rst_n   (sys_rst_n),
        .ctr_code    (ctr_code),
        .ctr_valid   (ctr_valid),
        .ill_start   (ill_start),
        .ill_en      (ill_en),
        .ill_t       (ill_t),
        .ill_valid   (ill_valid),
        .ill_L       (ill_L),
        .ill_lc      (ill_lc),
        .g_nodes     (g_nodes),
        .cfg_curve_c (cfg_curve_c),
        .pix_start   (pix_start),
        .pix_en      (pix_en),
        .pix_t       (pix_t),
        .pix_valid   (pix_valid),
        .pix_out     (pix_out)
    );

    // Per-pixel substitution marks and the merge's own drop pulse are not
    // needed here: channel_regs refuses table writes before they reach it.
    wire regs_wr_dropped;
    wire unused_merge = &{1'b0, rad_subst, merge_wr_dropped, regs_wr_dropped};

    // output port
    // A loss in mid-frame blacks every line that leaves after it, and the
    // status line reports it.
    wire status_check_seen = (frm_check_fail != 12'd0);

    out_port u_port (
        .sys_clk               (sys_clk),
        .sys_rst_n             (sys_rst_n),
        .pix_clk               (pix_clk),
        .pix_rst_n             (pix_rst_n),
        .pass_start            (pass_start),
        .pass_t                (pass_t),
        .frame_live            (frame_live),
        .pass_black            (frame_lost_flag),
        .cfg_active_rows       (cfg_active_rows),
        .cfg_line_offset       (cfg_line_offset),
        .pix_start             (pix_start),
        .pix_en                (pix_en),
        .pix_t                 (pix_t),
        .pix_valid             (pix_valid),
        .pix_out               (pix_out),
        .status_frame_number   (frame_number),
        .status_subst_count    (frm_subst_count),
        .status_subst_first    (frm_subst_first),
        .status_live           (status_live),
        .status_lost           (frame_lost_flag),
        .status_black          (~status_live),
        .status_no_ratio       (frame_no_ratio),
        .status_check_seen     (status_check_seen),
        .status_code_corrected (frm_code_corr),
        .status_code_fatal     (frm_code_fatal),
        .status_check_lines    (frm_check_fail),
        .status_inserted       (frm_inserted),
        .status_loss_events    (loss_events),
        .status_anchor_lo      (anchor_lo),
        .status_anchor_mid     (anchor_mid),
        .status_anchor_hi      (anchor_hi),
        .status_ratio_m        (ratio_m),
        .status_ratio_s        (ratio_s),
        .status_ratio_tag      (ratio_tag),
        .out_d                 (out_d),
        .out_fv                (out_fv),
        .out_lv                (out_lv)
    );

    // register block
    channel_regs #(
        .ACTIVE_ROWS_RESET (ACTIVE_ROWS_RESET[9:0]),
        .FRAME_ROWS_RESET  (FRAME_ROWS_RESET[9:0])
    ) u_regs (
        .reg_clk         (reg_clk),
        .reg_rst_n       (reg_rst_n),
        .sys_up          (sys_up_reg),
        .sclk_up         (sclk_up_reg),
        .bus_open        (bus_open),
        .bus_wr          (bus_wr),
        .bus_rd          (bus_rd),
        .bus_addr        (bus_addr),
        .bus_wdata       (bus_wdata),
        .bus_rd_ack      (bus_rd_ack),
        .bus_rd_refused  (bus_rd_refused),
        .bus_rdata       (bus_rdata),
        .bus_wr_refused  (bus_wr_refused),
        .tbl_refused     (tbl_refused),
        .value_refused   (value_refused),
        .frame_done      (frame_done),
        .live            (live),
        .lost            (lost),
        .lanes_down_sclk   (rx_lanes_down),
        .lanes_failed_sclk (rx_lanes_failed),
        .sys_clk         (sys_clk),
        .sys_rst_n       (sys_rst_n),
        .frame_start     (frame_start),
        .pass_start      (pass_start),
        .pass_t          (pass_t),
        .frame_live      (frame_live),
        .fly_lost        (fly_lost),
        .frame_number    (frame_count),
        .frm_code_corr   (frm_code_corr_full),
        .frm_code_fatal  (frm_code_fatal_full),
        .frm_check_fail  (frm_check_fail_full),
        .frm_subst_count (frm_subst_count),
        .anchor_lo       (anchor_lo),
        .anchor_mid      (anchor_mid),
        .anchor_hi       (anchor_hi),
        .tbl_busy        (tbl_busy),
        .cfg_knee_t0     (cfg_knee_t0),
        .cfg_knee_shift  (cfg_knee_shift),
        .cfg_det_t1      (cfg_det_t1),
        .cfg_det_t2      (cfg_det_t2),
        .cfg_det_t3      (cfg_det_t3),
        .cfg_dark_t      (cfg_dark_t),
        .cfg_out_lo      (cfg_out_lo),
        .cfg_out_mid     (cfg_out_mid),
        .cfg_out_hi      (cfg_out_hi),
        .cfg_leak        (cfg_leak),
        .cfg_line_offset (cfg_line_offset),
        .cfg_row_period  (cfg_row_period),
        .cfg_tick_window (cfg_tick_window),
        .cfg_active_rows (cfg_active_rows),
        .cfg_frame_rows  (cfg_frame_rows),
        .cfg_curve_c     (cfg_curve_c),
        .cfg_motion      (cfg_motion),
        .commit_apply    (commit_apply),
        .tbl_wr_en       (tbl_wr_en),
        .tbl_wr_noise    (tbl_wr_noise),
        .tbl_wr_addr     (tbl_wr_addr),
        .tbl_wr_data     (tbl_wr_data),
        .tbl_wr_dropped  (regs_wr_dropped)
    );

endmodule

`default_nettype wire
