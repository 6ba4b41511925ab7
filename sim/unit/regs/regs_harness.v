// Register port, reset control, clock monitors and four channel register
// blocks wired as in the core, for the unit testbench and out-of-context runs
`default_nettype none

module regs_harness (
    input  wire          reg_clk,
    input  wire          sys_clk,
    input  wire          pix_clk,
    input  wire [3:0]    sclk,
    input  wire          rst_pin_n,
    input  wire          pll_lock,

    input  wire          qspi_sclk,
    input  wire          qspi_cs_n,
    input  wire [3:0]    qspi_io_i,
    output wire [3:0]    qspi_io_o,
    output wire          qspi_io_oe,
    output wire          irq_n,

    output wire          reg_rst_n,
    output wire          sys_rst_n,
    output wire [3:0]    sys_ch_rst_n,
    output wire          pix_rst_n,
    output wire [3:0]    sclk_rst_n,
    output wire [3:0]    sys_up_reg,
    output wire          pix_up_reg,
    output wire [3:0]    sclk_up_reg,
    output wire [3:0]    sclk_up_sys,
    output wire          pix_up_sys,
    output wire [3:0]    sys_up_pix,
    output wire [3:0]    clk_lost,

    input  wire [23:0]   lanes_down,
    input  wire [23:0]   lanes_failed,

    input  wire [3:0]    frame_start,
    input  wire [3:0]    pass_start,
    input  wire [39:0]   pass_t,
    input  wire [3:0]    frame_live,
    input  wire [3:0]    fly_lost,
    input  wire [63:0]   frame_number,
    input  wire [63:0]   frm_code_corr,
    input  wire [63:0]   frm_code_fatal,
    input  wire [63:0]   frm_check_fail,
    input  wire [47:0]   frm_subst_count,
    input  wire [47:0]   anchor_lo,
    input  wire [47:0]   anchor_mid,
    input  wire [47:0]   anchor_hi,
    input  wire [3:0]    tbl_busy,

    output wire [1543:0] cfg_set,
    output wire [3:0]    cfg_motion,
    output wire [3:0]    commit_apply,
    output wire [3:0]    tbl_wr_en,
    output wire [3:0]    tbl_wr_noise,
    output wire [39:0]   tbl_wr_addr,
    output wire [71:0]   tbl_wr_data,
    output wire [3:0]    tbl_wr_dropped
);

    wire [4:0]  reset_ctrl;
    wire [3:0]  clk_ok;
    wire        bus_open;
    wire [3:0]  bus_wr;
    wire [3:0]  bus_rd;
    wire [11:0] bus_addr;
    wire [15:0] bus_wdata;
    wire [3:0]  bus_rd_ack;
    wire [3:0]  bus_rd_refused;
    wire [63:0] bus_rdata;
    wire [3:0]  bus_wr_refused;
    wire [3:0]  tbl_refused;
    wire [3:0]  value_refused;
    wire [3:0]  frame_done;
    wire [3:0]  ch_live;
    wire [3:0]  ch_lost;

    clock_reset u_clock_reset (
        .reg_clk      (reg_clk),
        .sys_clk      (sys_clk),
        .pix_clk      (pix_clk),
        .sclk         (sclk),
        .rst_pin_n    (rst_pin_n),
        .pll_lock     (pll_lock),
        .reset_ctrl   (reset_ctrl),
        .clk_ok       (clk_ok),
        .reg_rst_n    (reg_rst_n),
        .sys_rst_n    (sys_rst_n),
        .sys_ch_rst_n (sys_ch_rst_n),
        .pix_rst_n    (pix_rst_n),
        .sclk_rst_n   (sclk_rst_n),
        .sys_up_reg   (sys_up_reg),
        .pix_up_reg   (pix_up_reg),
        .sclk_up_reg  (sclk_up_reg),
        .sclk_up_sys  (sclk_up_sys),
        .pix_up_sys   (pix_up_sys),
        .sys_up_pix   (sys_up_pix)
    );

    reg_port u_reg_port (
        .reg_clk        (reg_clk),
        .reg_rst_n      (reg_rst_n),
        .qspi_sclk      (qspi_sclk),
        .qspi_cs_n      (qspi_cs_n),
        .qspi_io_i      (qspi_io_i),
        .qspi_io_o      (qspi_io_o),
        .qspi_io_oe     (qspi_io_oe),
        .irq_n          (irq_n),
        .pll_lock       (pll_lock),
        .sensor_ok      (clk_ok),
        .reset_ctrl     (reset_ctrl),
        .bus_open       (bus_open),
        .bus_wr         (bus_wr),
        .bus_rd         (bus_rd),
        .bus_addr       (bus_addr),
        .bus_wdata      (bus_wdata),
        .bus_rd_ack     (bus_rd_ack),
        .bus_rd_refused (bus_rd_refused),
        .bus_rdata      (bus_rdata),
        .bus_wr_refused (bus_wr_refused),
        .tbl_refused    (tbl_refused),
        .value_refused  (value_refused),
        .frame_done     (frame_done),
        .ch_live        (ch_live),
        .ch_lost        (ch_lost)
    );

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : g_channel
            clock_monitor u_monitor (
                .sclk      (sclk[n]),
                .reg_clk   (reg_clk),
                .reg_rst_n (reg_rst_n),
                .sys_clk   (sys_clk),
                .clk_ok    (clk_ok[n]),
                .clk_lost  (clk_lost[n])
            );

            channel_regs u_regs (
                .reg_clk         (reg_clk),
                .reg_rst_n       (reg_rst_n),
                .sys_up          (sys_up_reg[n]),
                .sclk_up         (sclk_up_reg[n]),
                .bus_open        (bus_open),
                .bus_wr          (bus_wr[n]),
                .bus_rd          (bus_rd[n]),
                .bus_addr        (bus_addr),
                .bus_wdata       (bus_wdata),
                .bus_rd_ack      (bus_rd_ack[n]),
                .bus_rd_refused  (bus_rd_refused[n]),
                .bus_rdata       (bus_rdata[16*n +: 16]),
                .bus_wr_refused  (bus_wr_refused[n]),
                .tbl_refused     (tbl_refused[n]),
                .value_refused   (value_refused[n]),
                .frame_done      (frame_done[n]),
                .live            (ch_live[n]),
                .lost            (ch_lost[n]),
                .lanes_down_sclk   (lanes_down[6*n +: 6]),
                .lanes_failed_sclk (lanes_failed[6*n +: 6]),
                .sys_clk         (sys_clk),
                .sys_rst_n       (sys_ch_rst_n[n]),
                .frame_start     (frame_start[n]),
                .pass_start      (pass_start[n]),
                .pass_t          (pass_t[10*n +: 10]),
                .frame_live      (frame_live[n]),
                .fly_lost        (fly_lost[n]),
                .frame_number    (frame_number[16*n +: 16]),
                .frm_code_corr   (frm_code_corr[16*n +: 16]),
                .frm_code_fatal  (frm_code_fatal[16*n +: 16]),
                .frm_check_fail  (frm_check_fail[16*n +: 16]),
                .frm_subst_count (frm_subst_count[12*n +: 12]),
                .anchor_lo       (anchor_lo[12*n +: 12]),
                .anchor_mid      (anchor_mid[12*n +: 12]),
                .anchor_hi       (anchor_hi[12*n +: 12]),
                .tbl_busy        (tbl_busy[n]),
                .cfg_knee_t0     (cfg_set[386*n +: 12]),
                .cfg_knee_shift  (cfg_set[386*n + 12 +: 4]),
                .cfg_det_t1      (cfg_set[386*n + 16 +: 16]),
                .cfg_det_t2      (cfg_set[386*n + 32 +: 16]),
                .cfg_det_t3      (cfg_set[386*n + 48 +: 16]),
                .cfg_dark_t      (cfg_set[386*n + 64 +: 12]),
                .cfg_out_lo      (cfg_set[386*n + 76 +: 12]),
                .cfg_out_mid     (cfg_set[386*n + 88 +: 12]),
                .cfg_out_hi      (cfg_set[386*n + 100 +: 12]),
                .cfg_leak        (cfg_set[386*n + 112 +: 3]),
                .cfg_line_offset (cfg_set[386*n + 115 +: 10]),
                .cfg_row_period  (cfg_set[386*n + 125 +: 12]),
                .cfg_tick_window (cfg_set[386*n + 137 +: 8]),
                .cfg_active_rows (cfg_set[386*n + 145 +: 10]),
                .cfg_frame_rows  (cfg_set[386*n + 155 +: 10]),
                .cfg_curve_c     (cfg_set[386*n + 165 +: 221]),
                .cfg_motion      (cfg_motion[n]),
                .commit_apply    (commit_apply[n]),
                .tbl_wr_en       (tbl_wr_en[n]),
                .tbl_wr_noise    (tbl_wr_noise[n]),
                .tbl_wr_addr     (tbl_wr_addr[10*n +: 10]),
                .tbl_wr_data     (tbl_wr_data[18*n +: 18]),
                .tbl_wr_dropped  (tbl_wr_dropped[n])
            );
        end
    endgenerate

endmodule

`default_nettype wire
