`default_nettype none

// Everything between the I/O cells: four channels, the register port, the
// clock monitors and the reset control.
module spume_core #(
    parameter ACTIVE_ROWS_RESET = 720,
    parameter FRAME_ROWS_RESET  = 750,
    parameter TABLE_DIR         = "model/tables/"
) (
    input  wire        sys_clk,
    input  wire        pix_clk,
    input  wire        reg_clk,
    input  wire        pll_lock,
    input  wire        rst_pin_n,
    input  wire [3:0]  sclk,
    input  wire [95:0] rx_nib,
    output wire [47:0] out_d,
    output wire [3:0]  out_fv,
    output wire [3:0]  out_lv,
    input  wire        qspi_sclk,
    input  wire        qspi_cs_n,
    input  wire [3:0]  qspi_io_i,
    output wire [3:0]  qspi_io_o,
    output wire        qspi_io_oe,
    output wire        irq_n
);

    // resets
    wire       reg_rst_n;
    wire       sys_rst_n;
    wire [3:0] sys_ch_rst_n;
    wire       pix_rst_n;
    wire [3:0] sclk_rst_n;
    wire [3:0] sys_up_reg;
    wire       pix_up_reg;
    wire [3:0] sclk_up_reg;
    wire [3:0] sclk_up_sys;
    wire       pix_up_sys;
    wire [3:0] sys_up_pix;
    wire [4:0] reset_ctrl;

    // clock monitors
    wire [3:0] clk_ok;
    wire [3:0] clk_lost_sys;

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : g_monitor
            clock_monitor u_monitor (
                .sclk      (sclk[n]),
                .reg_clk   (reg_clk),
                .reg_rst_n (reg_rst_n),
                .sys_clk   (sys_clk),
                .clk_ok    (clk_ok[n]),
                .clk_lost  (clk_lost_sys[n])
            );
        end
    endgenerate

    clock_reset u_reset (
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

    wire unused_resets = &{1'b0, sys_rst_n, pix_up_reg, pix_up_sys, sys_up_pix};

    // register port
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

    // channels
    generate
        for (n = 0; n < 4; n = n + 1) begin : g_channel
            hdr_channel #(
                .ACTIVE_ROWS_RESET (ACTIVE_ROWS_RESET),
                .FRAME_ROWS_RESET  (FRAME_ROWS_RESET),
                .TABLE_DIR         (TABLE_DIR)
            ) u_channel (
                .sys_clk           (sys_clk),
                .sys_rst_n         (sys_ch_rst_n[n]),
                .pix_clk           (pix_clk),
                .pix_rst_n         (pix_rst_n),
                .reg_clk           (reg_clk),
                .reg_rst_n         (reg_rst_n),
                .sclk              (sclk[n]),
                .sclk_rst_n        (sclk_rst_n[n]),
                .sclk_in_reset_sys (~sclk_up_sys[n]),
                .clk_lost_sys      (clk_lost_sys[n]),
                .sys_up_reg        (sys_up_reg[n]),
                .sclk_up_reg       (sclk_up_reg[n]),
                .rx_nib            (rx_nib[24*n +: 24]),
                .bus_open          (bus_open),
                .bus_wr            (bus_wr[n]),
                .bus_rd            (bus_rd[n]),
                .bus_addr          (bus_addr),
                .bus_wdata         (bus_wdata),
                .bus_rd_ack        (bus_rd_ack[n]),
                .bus_rd_refused    (bus_rd_refused[n]),
                .bus_rdata         (bus_rdata[16*n +: 16]),
                .bus_wr_refused    (bus_wr_refused[n]),
                .tbl_refused       (tbl_refused[n]),
                .value_refused     (value_refused[n]),
                .frame_done        (frame_done[n]),
                .live              (ch_live[n]),
                .lost              (ch_lost[n]),
                .out_d             (out_d[12*n +: 12]),
                .out_fv            (out_fv[n]),
                .out_lv            (out_lv[n])
            );
        end
    endgenerate

endmodule

`default_nettype wire
