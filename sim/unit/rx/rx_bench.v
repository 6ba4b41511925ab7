`default_nettype none

// Receiver, rings and flywheel of one channel, wired as in the channel
module rx_bench (
    input  wire        sclk,
    input  wire        sclk_rst_n,
    input  wire [23:0] rx_nib,
    input  wire        sclk_in_reset,
    input  wire        clk_lost,

    input  wire        sys_clk,
    input  wire        sys_rst_n,
    input  wire [11:0] cfg_row_period,
    input  wire [7:0]  cfg_tick_window,
    input  wire [9:0]  cfg_active_rows,
    input  wire [9:0]  cfg_frame_rows,

    input  wire        ring_rd_en,
    input  wire [8:0]  ring_rd_word,
    input  wire [2:0]  ring_l_slot,
    input  wire [2:0]  ring_m_slot,
    output wire [35:0] ring_l_data,
    output wire [35:0] ring_m_data,
    output wire [35:0] ring_s_data,
    output wire [8:0]  s_wr_count,

    output wire        line_event,
    output wire [51:0] line_info,
    output wire        ring_wr_en,
    output wire [1:0]  ring_wr_exposure,
    output wire [2:0]  ring_wr_slot,
    output wire [8:0]  ring_wr_word,
    output wire [35:0] ring_wr_data,
    output wire [5:0]  lanes_down,
    output wire [5:0]  lanes_failed,
    output wire [8:0]  s_wr_gray,
    output wire        s_count_held,

    output wire        pass_start,
    output wire [9:0]  pass_t,
    output wire        frame_start,
    output wire        pass_subst,
    output wire [8:0]  pass_limit,
    output wire        frame_live,
    output wire        frame_no_ratio,
    output wire        frame_lost_flag,
    output wire [11:0] ratio_m,
    output wire [11:0] ratio_s,
    output wire [6:0]  ratio_tag,
    output wire [23:0] frame_number,
    output wire        fly_lost,
    output wire [11:0] frm_inserted,
    output wire [15:0] frm_code_corr,
    output wire [15:0] frm_code_fatal,
    output wire [15:0] frm_check_fail,
    output wire [11:0] loss_events
);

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
        .lanes_down       (lanes_down),
        .lanes_failed     (lanes_failed)
    );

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

    row_flywheel u_flywheel (
        .sys_clk         (sys_clk),
        .sys_rst_n       (sys_rst_n),
        .sclk            (sclk),
        .line_event      (line_event),
        .line_info       (line_info),
        .sclk_in_reset   (sclk_in_reset),
        .clk_lost        (clk_lost),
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
        .frame_no_ratio  (frame_no_ratio),
        .frame_lost_flag (frame_lost_flag),
        .ratio_m         (ratio_m),
        .ratio_s         (ratio_s),
        .ratio_tag       (ratio_tag),
        .frame_number    (frame_number),
        .fly_lost        (fly_lost),
        .frm_inserted    (frm_inserted),
        .frm_code_corr   (frm_code_corr),
        .frm_code_fatal  (frm_code_fatal),
        .frm_check_fail  (frm_check_fail),
        .loss_events     (loss_events)
    );

endmodule

`default_nettype wire
