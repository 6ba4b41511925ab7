// Register subsystem through its QSPI pins, with four sensor clocks and
// simple channel models on the sys side
`timescale 1ns / 1ps
`default_nettype none

module tb_regs;

    parameter integer SEED = 1;

    localparam real REG_PERIOD  = 1000.0 / 49.5;
    localparam real SYS_PERIOD  = 1000.0 / 99.0;
    localparam real PIX_PERIOD  = 1000.0 / 74.25;
    localparam real SCLK_PERIOD = 1000.0 / 111.375;
    localparam [15:0] VERSION   = 16'h0201;

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    reg       reg_clk = 1'b0;
    reg       sys_clk = 1'b0;
    reg       pix_clk = 1'b0;
    reg [3:0] sclk    = 4'd0;
    reg [3:0] sclk_run = 4'hF;
    real      sclk_period [0:3];

    initial forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
    initial forever #(SYS_PERIOD / 2.0) sys_clk = ~sys_clk;
    initial begin
        #1.3;
        forever #(PIX_PERIOD / 2.0) pix_clk = ~pix_clk;
    end

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_sclk
            initial begin
                sclk_period[g] = SCLK_PERIOD * (1.0 + (g - 1.5) * 0.0002);
                #(0.7 * g);
                forever begin
                    #(sclk_period[g] / 2.0);
                    if (sclk_run[g])
                        sclk[g] = ~sclk[g];
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------

    reg  rst_pin_n = 1'b0;
    reg  pll_lock  = 1'b0;
    reg  qspi_sclk = 1'b0;
    reg  qspi_cs_n = 1'b1;
    wire [3:0] io_pins;
    wire [3:0] qspi_io_o;
    wire       qspi_io_oe;
    wire       irq_n;

    wire          reg_rst_n;
    wire          sys_rst_n;
    wire [3:0]    sys_ch_rst_n;
    wire          pix_rst_n;
    wire [3:0]    sclk_rst_n;
    wire [3:0]    sys_up_reg;
    wire          pix_up_reg;
    wire [3:0]    sclk_up_reg;
    wire [3:0]    sclk_up_sys;
    wire          pix_up_sys;
    wire [3:0]    sys_up_pix;
    wire [3:0]    clk_lost;

    reg  [3:0]    frame_start = 4'd0;
    reg  [3:0]    pass_start  = 4'd0;
    reg  [39:0]   pass_t      = 40'd0;
    reg  [3:0]    frame_live  = 4'd0;
    reg  [3:0]    fly_lost    = 4'd0;
    reg  [63:0]   frame_number = 64'd0;
    reg  [3:0]    tbl_busy    = 4'd0;

    wire [1543:0] cfg_set;
    wire [3:0]    cfg_motion;
    wire [3:0]    commit_apply;
    wire [3:0]    tbl_wr_en;
    wire [3:0]    tbl_wr_noise;
    wire [39:0]   tbl_wr_addr;
    wire [71:0]   tbl_wr_data;
    wire [3:0]    tbl_wr_dropped;

    // Receiver lane flags: sclk flops with a synchronous reset, as in the
    // receiver, so a stopped clock freezes them
    reg  [23:0]   lanes_down_next   = 24'hFFFFFF;
    reg  [23:0]   lanes_failed_next = 24'd0;
    reg  [23:0]   lanes_down        = 24'hFFFFFF;
    reg  [23:0]   lanes_failed      = 24'd0;

    regs_harness dut (
        .reg_clk         (reg_clk),
        .sys_clk         (sys_clk),
        .pix_clk         (pix_clk),
        .sclk            (sclk),
        .rst_pin_n       (rst_pin_n),
        .pll_lock        (pll_lock),
        .qspi_sclk       (qspi_sclk),
        .qspi_cs_n       (qspi_cs_n),
        .qspi_io_i       (io_pins),
        .qspi_io_o       (qspi_io_o),
        .qspi_io_oe      (qspi_io_oe),
        .irq_n           (irq_n),
        .reg_rst_n       (reg_rst_n),
        .sys_rst_n       (sys_rst_n),
        .sys_ch_rst_n    (sys_ch_rst_n),
        .pix_rst_n       (pix_rst_n),
        .sclk_rst_n      (sclk_rst_n),
        .sys_up_reg      (sys_up_reg),
        .pix_up_reg      (pix_up_reg),
        .sclk_up_reg     (sclk_up_reg),
        .sclk_up_sys     (sclk_up_sys),
        .pix_up_sys      (pix_up_sys),
        .sys_up_pix      (sys_up_pix),
        .clk_lost        (clk_lost),
        .lanes_down      (lanes_down),
        .lanes_failed    (lanes_failed),
        .frame_start     (frame_start),
        .pass_start      (pass_start),
        .pass_t          (pass_t),
        .frame_live      (frame_live),
        .fly_lost        (fly_lost),
        .frame_number    (frame_number),
        .frm_code_corr   ({16'd4, 16'd3, 16'd2, 16'd1}),
        .frm_code_fatal  ({16'd8, 16'd6, 16'd4, 16'd2}),
        .frm_check_fail  ({16'd12, 16'd9, 16'd6, 16'd3}),
        .frm_subst_count ({12'd16, 12'd12, 12'd8, 12'd4}),
        .anchor_lo       ({12'd1300, 12'd1200, 12'd1100, 12'd1000}),
        .anchor_mid      ({12'd2300, 12'd2200, 12'd2100, 12'd2000}),
        .anchor_hi       ({12'd3300, 12'd3200, 12'd3100, 12'd3000}),
        .tbl_busy        (tbl_busy),
        .cfg_set         (cfg_set),
        .cfg_motion      (cfg_motion),
        .commit_apply    (commit_apply),
        .tbl_wr_en       (tbl_wr_en),
        .tbl_wr_noise    (tbl_wr_noise),
        .tbl_wr_addr     (tbl_wr_addr),
        .tbl_wr_data     (tbl_wr_data),
        .tbl_wr_dropped  (tbl_wr_dropped)
    );

    `include "tb_checks.vh"
    `include "tb_shadow_model.vh"

    integer reset_drive = 0;

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_lanes
            always @(posedge sclk[g]) begin
                if (!sclk_rst_n[g]) begin
                    lanes_down[6*g +: 6]   <= 6'h3F;
                    lanes_failed[6*g +: 6] <= 6'h00;
                end else begin
                    lanes_down[6*g +: 6]   <= lanes_down_next[6*g +: 6];
                    lanes_failed[6*g +: 6] <= lanes_failed_next[6*g +: 6];
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Channel models: passes of 40 cycles, frames of 30 passes, bank copy
    // of 400 cycles after every commit
    // ------------------------------------------------------------------

    integer pass_cycles = 40;
    integer frame_passes = 30;
    integer tbl_writes [0:3];
    reg [28:0] tbl_last [0:3];

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_model
            integer cycle = 0;
            integer busy_left = 0;

            always @(posedge sys_clk or negedge sys_ch_rst_n[g]) begin
                if (!sys_ch_rst_n[g]) begin
                    cycle <= 0;
                    busy_left <= 0;
                    frame_start[g] <= 1'b0;
                    pass_start[g] <= 1'b0;
                    pass_t[10*g +: 10] <= 10'd0;
                    frame_live[g] <= 1'b0;
                    frame_number[16*g +: 16] <= 16'd0;
                    tbl_busy[g] <= 1'b0;
                end else begin
                    frame_live[g] <= 1'b1;
                    pass_start[g] <= 1'b0;
                    frame_start[g] <= 1'b0;
                    if (cycle == pass_cycles - 1) begin
                        cycle <= 0;
                        pass_start[g] <= 1'b1;
                        if (pass_t[10*g +: 10] == frame_passes - 1) begin
                            pass_t[10*g +: 10] <= 10'd0;
                            frame_start[g] <= 1'b1;
                            frame_number[16*g +: 16] <= frame_number[16*g +: 16] + 16'd1;
                        end else begin
                            pass_t[10*g +: 10] <= pass_t[10*g +: 10] + 10'd1;
                        end
                    end else begin
                        cycle <= cycle + 1;
                    end

                    if (commit_apply[g]) begin
                        busy_left <= 400;
                        tbl_busy[g] <= 1'b1;
                    end else if (busy_left > 1) begin
                        busy_left <= busy_left - 1;
                    end else begin
                        busy_left <= 0;
                        tbl_busy[g] <= 1'b0;
                    end
                end
            end

            initial tbl_writes[g] = 0;

            always @(posedge sys_clk) begin
                if (tbl_wr_en[g]) begin
                    tbl_writes[g] = tbl_writes[g] + 1;
                    tbl_last[g] = {tbl_wr_noise[g], tbl_wr_addr[10*g +: 10], tbl_wr_data[18*g +: 18]};
                    if (tbl_busy[g])
                        check(0, "qspi_table", "table write while busy");
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // QSPI host
    // ------------------------------------------------------------------

    real    t_high = 1000.0 / 24.0;
    real    t_low  = 1000.0 / 24.0;
    real    t_csh  = 100.0;
    real    io_delay = 12.0;
    real    host_setup = 5.0;
    real    min_setup = 1.0e9;
    real    min_hold  = 1.0e9;
    real    last_change = 0.0;
    real    last_sample = -1.0e9;
    integer samples_checked = 0;

    reg  [3:0] host_io = 4'd0;
    reg        host_oe = 1'b0;
    reg  [3:0] pad_io  = 4'd0;
    reg        pad_oe  = 1'b0;

    always @(qspi_io_o) pad_io <= #(io_delay) qspi_io_o;
    always @(qspi_io_oe) pad_oe <= #(io_delay) qspi_io_oe;

    always @(pad_io or pad_oe) begin
        last_change = $realtime;
        if ($realtime - last_sample < min_hold)
            min_hold = $realtime - last_sample;
    end

    assign io_pins = host_oe ? host_io : pad_oe ? pad_io : 4'hF;

    integer contention = 0;

    always @(host_oe or pad_oe)
        if (host_oe && pad_oe) begin
            contention = contention + 1;
            $display("FAIL qspi_bus at %0t: host and device drive the IO lines together", $time);
        end

    reg [15:0] wbuf [0:63];
    reg [15:0] rbuf [0:63];

    task sclk_cycle;
        input        drive;
        input  [3:0] nibble;
        input        sample;
        output [3:0] taken;
        begin
            host_oe = drive;
            if (drive)
                host_io = nibble;
            #(t_low);
            qspi_sclk = 1'b1;
            taken = io_pins;
            if (sample) begin
                last_sample = $realtime;
                samples_checked = samples_checked + 1;
                if ($realtime - last_change < min_setup)
                    min_setup = $realtime - last_change;
            end
            #(t_high);
            qspi_sclk = 1'b0;
        end
    endtask

    task qspi_header;
        input [7:0]  command;
        input [15:0] address;
        reg   [3:0]  unused;
        integer c;
        begin
            qspi_cs_n = 1'b0;
            for (c = 1; c >= 0; c = c - 1)
                sclk_cycle(1'b1, command[4*c +: 4], 1'b0, unused);
            for (c = 3; c >= 0; c = c - 1)
                sclk_cycle(1'b1, address[4*c +: 4], 1'b0, unused);
        end
    endtask

    task qspi_end;
        begin
            host_oe = 1'b0;
            #(t_low);
            qspi_cs_n = 1'b1;
            #(t_csh);
        end
    endtask

    // Write count words from wbuf; extra nibbles are sent after them
    task qspi_write_n;
        input [15:0] address;
        input integer count;
        input integer extra;
        reg   [3:0] unused;
        integer w;
        integer c;
        begin
            qspi_header(8'h38, address);
            for (w = 0; w < count; w = w + 1)
                for (c = 3; c >= 0; c = c - 1)
                    sclk_cycle(1'b1, wbuf[w][4*c +: 4], 1'b0, unused);
            for (c = 0; c < extra; c = c + 1)
                sclk_cycle(1'b1, 4'hA, 1'b0, unused);
            qspi_end;
        end
    endtask

    task qspi_read_n;
        input [15:0] address;
        input integer count;
        reg   [3:0] nibble;
        integer w;
        integer c;
        begin
            qspi_header(8'hEB, address);
            for (c = 0; c < 4; c = c + 1)
                sclk_cycle(1'b0, 4'd0, 1'b0, nibble);
            for (w = 0; w < count; w = w + 1)
                for (c = 3; c >= 0; c = c - 1) begin
                    sclk_cycle(1'b0, 4'd0, 1'b1, nibble);
                    rbuf[w][4*c +: 4] = nibble;
                end
            qspi_end;
        end
    endtask

    task qspi_write;
        input [15:0] address;
        input [15:0] data;
        begin
            wbuf[0] = data;
            qspi_write_n(address, 1, 0);
        end
    endtask

    task qspi_read;
        input  [15:0] address;
        output [15:0] data;
        begin
            qspi_read_n(address, 1);
            data = rbuf[0];
        end
    endtask

    // Time from the last SCLK rise of a COMMIT word to the commit request
    real    last_sclk_rise = 0.0;
    real    commit_latency_min = 1.0e9;
    real    commit_latency_max = 0.0;

    always @(posedge qspi_sclk)
        last_sclk_rise = $realtime;

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_commit_watch
            always @(dut.g_channel[g].u_regs.commit_req) begin
                if ($realtime - last_sclk_rise < commit_latency_min)
                    commit_latency_min = $realtime - last_sclk_rise;
                if ($realtime - last_sclk_rise > commit_latency_max)
                    commit_latency_max = $realtime - last_sclk_rise;
            end
        end
    endgenerate

    // Fetch latency in reg cycles
    integer fetch_cycles = 0;
    integer fetch_cycles_max = 0;

    always @(posedge reg_clk) begin
        if (dut.u_reg_port.fetch_go)
            fetch_cycles = 1;
        else if (dut.u_reg_port.read_waiting)
            fetch_cycles = fetch_cycles + 1;
        if (fetch_cycles > fetch_cycles_max)
            fetch_cycles_max = fetch_cycles;
    end

    // Channel 2 link changes against the RESET_CTRL word
    real    link_down_max = 0.0;
    real    link_up_max = 0.0;
    reg     measure_link = 1'b0;

    always @(dut.g_channel[2].u_regs.linked) if (measure_link) begin
        if (dut.g_channel[2].u_regs.linked && $realtime - last_sclk_rise > link_up_max && $realtime - last_sclk_rise < 2000.0)
            link_up_max = $realtime - last_sclk_rise;
        if (!dut.g_channel[2].u_regs.linked && $realtime - last_sclk_rise > link_down_max && $realtime - last_sclk_rise < 2000.0)
            link_down_max = $realtime - last_sclk_rise;
    end

    // Channel 0 accepts accesses again after a reg reset
    real reg_release_at = 0.0;
    real link_after_reg_reset = 0.0;

    always @(posedge reg_rst_n)
        reg_release_at = $realtime;

    always @(posedge dut.g_channel[0].u_regs.linked)
        if ($realtime - reg_release_at > link_after_reg_reset && $realtime - reg_release_at < 5000.0)
            link_after_reg_reset = $realtime - reg_release_at;

    // Reads must always be fetched before their first nibble goes out
    always @(posedge reg_clk) begin
        if (dut.u_reg_port.fetch_go && dut.u_reg_port.state == 3'd5 && dut.u_reg_port.read_waiting)
            check(0, "qspi_timing", "read word launched before its data arrived");
    end

    // ------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------

    reg  [15:0] data;
    reg  [15:0] value;
    reg  [15:0] scratch_value;
    reg  [15:0] expect_shadow [0:127];
    real        last_pix_edge = 0.0;
    real        pix_release_gap = 1.0e9;
    real        cs_fall_time;
    integer     seed;
    integer     ch;
    integer     i;
    integer     j;
    integer     n;
    integer     accepted;
    reg  [3:0]  refused_mask;
    integer     refused_count;
    integer     ignored;
    real        offset;
    real        release_time;
    real        earliest_accepted;
    real        latest_ignored;

    function [15:0] channel_base;
        input integer channel;
        begin
            channel_base = 16'h1000 * (channel + 1);
        end
    endfunction

    task power_up;
        begin
            rst_pin_n = 1'b0;
            pll_lock  = 1'b0;
            #500;
            pll_lock = 1'b1;
            #500;
            rst_pin_n = 1'b1;
            wait (&sys_up_reg);
            #2000;
        end
    endtask

    task expect_global;
        input [15:0] address;
        input [15:0] expected;
        input [8*24-1:0] name;
        begin
            qspi_read(address, data);
            check(data === expected, name, "global register value");
        end
    endtask

    initial begin
        seed = SEED;
        check_init;
        power_up;

        // Register map through the pins: reset values
        expect_global(16'h0000, 16'h5348, "qspi_map");
        expect_global(16'h0001, VERSION, "qspi_map");
        qspi_read(16'h0002, data);
        check(data[0] === 1'b1 && data[11:8] === 4'hF && data[7:4] === 4'hF,
              "qspi_map", "STATUS: PLL locked, all channels live, sensors not yet qualified");
        expect_global(16'h0003, 16'h0000, "qspi_map");
        expect_global(16'h0004, 16'h0000, "qspi_map");
        expect_global(16'h0005, 16'h0000, "qspi_map");
        expect_global(16'h0006, 16'h0000, "qspi_map");
        expect_global(16'h0007, 16'h0000, "qspi_map");
        expect_global(16'h0008, 16'h0000, "qspi_map");
        expect_global(16'h0FFF, 16'h0000, "qspi_map");
        expect_global(16'h5000, 16'h0000, "qspi_map");
        for (ch = 0; ch < 4; ch = ch + 1) begin
            for (j = 0; j < 32; j = j + 1) begin
                qspi_read(channel_base(ch) + shadow_offset(j), data);
                check(data === reset_value(j), "qspi_map", "channel shadow reset value");
            end
            qspi_read(channel_base(ch), data);
            check(data === 16'd0, "qspi_map", "COMMIT reset value");
            qspi_read_n(channel_base(ch) + 16'h040, 8);
            check(rbuf[1] === 16'd1000 + 100 * ch && rbuf[2] === 16'd2000 + 100 * ch &&
                  rbuf[3] === 16'd3000 + 100 * ch, "qspi_map", "anchors through the status snapshot");
            check(rbuf[4] === 16'd0 && rbuf[5] === 16'd0 && rbuf[6] === 16'd0 && rbuf[7] === 16'd0,
                  "qspi_map", "error counters start at 0");
            qspi_read(channel_base(ch) + 16'h048, data);
            check(data === 16'h003F, "qspi_lanes", "LANE_STATUS all down before the sensor clock qualifies");
        end

        // Every read/write register
        for (i = 0; i < 4; i = i + 1) begin
            value = i == 0 ? 16'hFFFF : i == 1 ? 16'h0000 : $random(seed);
            qspi_write(16'h0004, value);
            expect_global(16'h0004, value, "qspi_map");
            qspi_write(16'h0006, value);
            expect_global(16'h0006, value, "qspi_map");
        end
        qspi_write(16'h0004, 16'h0000);
        qspi_write(16'h0001, 16'h1234);
        expect_global(16'h0001, VERSION, "qspi_map");
        scratch_value = value;
        refused_mask = 4'd0;
        for (ch = 0; ch < 4; ch = ch + 1) begin
            expect_shadow[32 * ch + 13] = reset_value(13);
            expect_shadow[32 * ch + 14] = reset_value(14);
            for (j = 0; j < 32; j = j + 1) begin
                value = $random(seed);
                if ((j == 13 || j == 14) && ch % 2 == 1)
                    value = value % 1100;
                if (size_ok(j, value, expect_shadow[32 * ch + 13], expect_shadow[32 * ch + 14]))
                    expect_shadow[32 * ch + j] = stored(j, value);
                else
                    refused_mask[ch] = 1'b1;
                qspi_write(channel_base(ch) + shadow_offset(j), value);
            end
        end
        for (ch = 0; ch < 4; ch = ch + 1)
            for (j = 0; j < 32; j = j + 1) begin
                qspi_read(channel_base(ch) + shadow_offset(j), data);
                check(data === expect_shadow[32 * ch + j], "qspi_map", "channel shadow write and read");
            end
        qspi_read(16'h0007, data);
        check(data === {4'd0, refused_mask, 8'd0}, "qspi_refuse", "ACCESS_ERROR bits 11:8 name the channels with refused sizes");
        qspi_read(16'h0003, data);
        check(data[15:12] === refused_mask, "qspi_refuse", "IRQ_STATUS bits 15:12 follow them");
        qspi_write(16'h0007, 16'hFFFF);
        qspi_write(16'h0003, 16'hFFFF);
        expect_global(16'h0007, 16'h0000, "qspi_refuse");

        // Bursts
        qspi_write(channel_base(1) + 16'h00F, 16'd1023);
        for (j = 0; j < 32; j = j + 1)
            wbuf[j] = set_value(7, j);
        qspi_write_n(channel_base(1) + 16'h001, 32, 0);
        for (j = 0; j < 32; j = j + 1)
            expect_shadow[32 + j] = set_value(7, j);
        qspi_read_n(channel_base(1), 33);
        check(rbuf[0] === 16'd0, "qspi_burst", "COMMIT word at the start of a burst");
        for (j = 0; j < 32; j = j + 1)
            check(rbuf[j + 1] === set_value(7, j), "qspi_burst", "burst write then burst read");
        qspi_read_n(16'h0000, 10);
        check(rbuf[0] === 16'h5348 && rbuf[1] === VERSION && rbuf[8] === 16'd0 && rbuf[9] === 16'd0,
              "qspi_burst", "burst over the global registers");
        qspi_read_n(channel_base(0) + 16'hFFE, 4);
        check(rbuf[0] === 16'd0 && rbuf[1] === 16'd0 && rbuf[2] === 16'd0 && rbuf[3] === set_value(7, 0),
              "qspi_burst", "burst from channel 0 into channel 1");
        wbuf[0] = 16'h0BCD;
        wbuf[1] = 16'h0123;
        qspi_write_n(channel_base(3) + 16'h001, 1, 3);
        qspi_read_n(channel_base(3) + 16'h001, 2);
        check(rbuf[0] === 16'h0BCD && rbuf[1] === expect_shadow[97], "qspi_burst", "incomplete word dropped");
        expect_shadow[96] = 16'h0BCD;
        qspi_header(8'h9F, 16'h0006);
        for (j = 0; j < 8; j = j + 1)
            sclk_cycle(1'b1, 4'h5, 1'b0, data[3:0]);
        qspi_end;
        expect_global(16'h0006, scratch_value, "qspi_burst");
        check(!pad_oe, "qspi_burst", "unknown command leaves the bus alone");

        // Read timing at 12 MHz with a 12 ns output path, and SCLK high or
        // low for only 25 ns
        min_setup = 1.0e9;
        min_hold  = 1.0e9;
        for (i = 0; i < 60; i = i + 1) begin
            t_high = i < 20 ? 1000.0 / 24.0 : i < 40 ? 37.5 : i < 50 ? 25.0 : 58.33;
            t_low  = i < 20 ? 1000.0 / 24.0 : i < 40 ? 45.83 : i < 50 ? 58.33 : 25.0;
            t_csh  = 80.0 + (i * 7.3);
            qspi_read_n(channel_base(i & 3) + 16'h001, 12);
            for (j = 0; j < 12; j = j + 1)
                check(rbuf[j] === expect_shadow[32 * (i & 3) + j], "qspi_timing", "burst data at 12 MHz");
            qspi_read_n(16'h0000, 2);
            check(rbuf[0] === 16'h5348 && rbuf[1] === VERSION, "qspi_timing", "ID at 12 MHz");
            qspi_read_n(channel_base(i & 3) + 16'h040, 8);
            check(rbuf[1] === 12'd1000 + 100 * (i & 3), "qspi_timing", "status snapshot at 12 MHz");
            wbuf[0] = 16'h1000 + i;
            qspi_write_n(16'h0006, 1, 0);
            qspi_read(16'h0006, data);
            check(data === 16'h1000 + i, "qspi_timing", "write at 12 MHz");
        end
        qspi_write(16'h0006, scratch_value);
        $display("12 MHz reads: %0d nibbles sampled, setup slack %0.1f ns after a %0.1f ns output path, hold %0.1f ns",
                 samples_checked, min_setup, io_delay, min_hold);
        check(min_setup >= host_setup, "qspi_timing", "host setup met at 12 MHz");
        check(min_hold >= 20.0, "qspi_timing", "data held after the sampling edge");
        t_high = 500.0;
        t_low  = 500.0;
        qspi_read_n(16'h0000, 2);
        check(rbuf[0] === 16'h5348 && rbuf[1] === VERSION, "qspi_timing", "ID at 1 MHz");
        t_high = 1000.0 / 24.0;
        t_low  = 1000.0 / 24.0;
        t_csh  = 100.0;

        // Commit and table through the pins
        qspi_write(channel_base(2) + 16'h001, 16'd2222);
        qspi_write(channel_base(2), 16'h0001);
        qspi_read(channel_base(2), data);
        check(data[0] === 1'b1, "qspi_commit", "COMMIT pending after the write");
        check(cfg_set[386*2 +: 12] === 12'd3072, "qspi_commit", "old value until the frame start");
        #30000;
        qspi_read(channel_base(2), data);
        check(data[0] === 1'b0, "qspi_commit", "COMMIT pending clears");
        check(cfg_set[386*2 +: 12] === 12'd2222, "qspi_commit", "new value after the frame start");
        check(data[1] === 1'b0, "qspi_commit", "bank copy done");
        n = tbl_writes[2];
        qspi_write(channel_base(2) + 16'h800 + 2 * 100, 16'h4321);
        qspi_write(channel_base(2) + 16'h801 + 2 * 100, 16'h0003);
        #500;
        check(tbl_writes[2] == n + 1 && tbl_last[2] === {10'd100, 2'd3, 16'h4321}, "qspi_table", "entry written");
        qspi_write(channel_base(2), 16'h0001);
        qspi_write(channel_base(2) + 16'h801, 16'h0001);
        expect_global(16'h0007, 16'h0040, "qspi_table");
        qspi_read(16'h0003, data);
        check(data[14] === 1'b1, "qspi_table", "refusal raises IRQ bit 14");
        qspi_write(16'h0007, 16'hFFFF);
        qspi_write(16'h0003, 16'hFFFF);
        expect_global(16'h0007, 16'h0000, "qspi_table");

        // MOTION through the pins, channel 1 alone
        wait (tbl_busy == 4'd0);
        qspi_read(channel_base(1) + 16'h021, data);
        check(data === 16'd0, "qspi_motion", "MOTION resets to 0");
        qspi_write(channel_base(1) + 16'h021, 16'hFFFF);
        qspi_read(channel_base(1) + 16'h021, data);
        check(data === 16'd1, "qspi_motion", "MOTION reads back bit 0");
        qspi_read(channel_base(1) + 16'h001, data);
        check(data === expect_shadow[32], "qspi_motion", "KNEE_T0 unchanged");
        check(cfg_motion === 4'b0000, "qspi_motion", "no effect before a commit");
        qspi_write(channel_base(1), 16'h0001);
        #30000;
        check(cfg_motion === 4'b0010, "qspi_motion", "on in channel 1 after its commit");
        expect_global(16'h0007, 16'h0000, "qspi_motion");

        // NOISE through the pins: written, then refused while the commit is
        // pending and while the bank copy runs
        n = tbl_writes[1];
        qspi_write(channel_base(1) + 16'h400 + 16'd700, 16'hBEE9);
        #500;
        check(tbl_writes[1] == n + 1 && tbl_last[1] === {1'b1, 10'd700, 18'h9}, "qspi_noise", "entry written");
        qspi_read(channel_base(1) + 16'h400 + 16'd700, data);
        check(data === 16'd0, "qspi_noise", "NOISE reads 0");
        expect_global(16'h0007, 16'h0000, "qspi_noise");
        qspi_write(channel_base(1), 16'h0001);
        qspi_write(channel_base(1) + 16'h400, 16'h0003);
        expect_global(16'h0007, 16'h0020, "qspi_noise");
        qspi_read(16'h0003, data);
        check(data[13] === 1'b1 && data[12] === 1'b0, "qspi_noise", "refusal while pending raises IRQ bit 13");
        qspi_write(16'h0007, 16'hFFFF);
        qspi_write(16'h0003, 16'hFFFF);
        wait (tbl_busy[1]);
        qspi_read(channel_base(1), data);
        check(data[1] === 1'b1, "qspi_noise", "COMMIT bit 1 during the copy");
        qspi_write(channel_base(1) + 16'h400, 16'h0003);
        check(tbl_busy[1] === 1'b1, "qspi_noise", "write met the copy");
        expect_global(16'h0007, 16'h0020, "qspi_noise");
        qspi_write(16'h0007, 16'hFFFF);
        qspi_write(16'h0003, 16'hFFFF);
        wait (!tbl_busy[1]);
        #200;
        check(tbl_writes[1] == n + 1, "qspi_noise", "refused entries never reached the table");

        // NOISE and MOTION while the channel is held in reset
        qspi_write(16'h0005, 16'h0002);
        #300;
        qspi_write(channel_base(1) + 16'h400 + 16'd5, 16'h0001);
        expect_global(16'h0007, 16'h0002, "qspi_noise");
        qspi_write(16'h0007, 16'hFFFF);
        qspi_write(channel_base(1) + 16'h021, 16'h0000);
        expect_global(16'h0007, 16'h0002, "qspi_motion");
        check(cfg_motion === 4'b0000, "qspi_motion", "channel reset turns the check off");
        qspi_write(16'h0007, 16'hFFFF);
        qspi_write(16'h0005, 16'h0000);
        #400;
        qspi_read(channel_base(1) + 16'h021, data);
        check(data === 16'd1, "qspi_motion", "shadow kept, refused write dropped");
        check(tbl_writes[1] == n + 1, "qspi_noise", "nothing reached the table in reset");
        qspi_write(channel_base(1) + 16'h021, 16'h0000);
        qspi_write(channel_base(1), 16'h0001);
        #30000;
        check(cfg_motion === 4'b0000, "qspi_motion", "off again after its commit");
        qspi_write(16'h0003, 16'hFFFF);
        expect_global(16'h0007, 16'h0000, "qspi_noise");

        // Frame size rule through the pins
        qspi_write(channel_base(2) + 16'h00F, 16'd1023);
        qspi_write(channel_base(2) + 16'h00E, 16'd9);
        expect_global(16'h0007, 16'h0400, "qspi_refuse");
        qspi_read(16'h0003, data);
        check(data[15:12] === 4'b0100, "qspi_refuse", "refused value raises IRQ bit 14");
        qspi_read(channel_base(2) + 16'h00E, data);
        check(data === expect_shadow[64 + 13], "qspi_refuse", "refused H leaves the shadow");
        qspi_write(channel_base(2) + 16'h00E, 16'd100);
        expect_shadow[64 + 13] = 16'd100;
        expect_shadow[64 + 14] = 16'd1023;
        qspi_write(16'h0007, 16'h00FF);
        expect_global(16'h0007, 16'h0400, "qspi_refuse");
        qspi_write(16'h0007, 16'h0400);
        expect_global(16'h0007, 16'h0000, "qspi_refuse");

        // A refused word of a burst is dropped and the burst goes on, so the
        // order of H and F matters when both change. H stays at 30 or more,
        // where the 30-pass frames of the channel models never end a frame.
        qspi_write(channel_base(3) + 16'h00F, 16'd1023);
        qspi_write(channel_base(3) + 16'h00E, 16'd40);
        wbuf[0] = 16'd5;
        wbuf[1] = 16'd60;
        qspi_write_n(channel_base(3) + 16'h00E, 2, 0);
        qspi_read_n(channel_base(3) + 16'h00E, 2);
        check(rbuf[0] === 16'd40 && rbuf[1] === 16'd60, "qspi_refuse", "H refused, F taken in one burst");
        expect_global(16'h0007, 16'h0800, "qspi_refuse");
        qspi_write(16'h0007, 16'hFFFF);
        wbuf[0] = 16'd30;
        wbuf[1] = 16'd39;
        qspi_write_n(channel_base(3) + 16'h00E, 2, 0);
        qspi_read_n(channel_base(3) + 16'h00E, 2);
        check(rbuf[0] === 16'd30 && rbuf[1] === 16'd39, "qspi_refuse", "shrinking frame, H first");
        expect_global(16'h0007, 16'h0000, "qspi_refuse");
        wbuf[0] = 16'd1000;
        wbuf[1] = 16'd1023;
        qspi_write_n(channel_base(3) + 16'h00E, 2, 0);
        qspi_read_n(channel_base(3) + 16'h00E, 2);
        check(rbuf[0] === 16'd30 && rbuf[1] === 16'd1023, "qspi_refuse", "growing frame, H first is refused");
        expect_global(16'h0007, 16'h0800, "qspi_refuse");
        qspi_read(16'h0003, data);
        check(data[15:12] === 4'b1100, "qspi_refuse", "IRQ bits 14 and 15");
        expect_shadow[96 + 13] = 16'd30;
        expect_shadow[96 + 14] = 16'd1023;
        qspi_write(16'h0007, 16'hFFFF);
        qspi_write(16'h0003, 16'hFFFF);

        for (i = 0; i < 16; i = i + 1) begin
            t_high = 1000.0 / 24.0 + i * 0.77;
            qspi_write(channel_base(i & 3), 16'h0001);
            #3000;
        end
        t_high = 1000.0 / 24.0;
        #20000;

        // Frame done, loss and return interrupts
        qspi_write(channel_base(0) + 16'h00E, 16'd10);
        qspi_write(channel_base(0), 16'h0001);
        #40000;
        qspi_write(16'h0003, 16'hFFFF);
        check(irq_n === 1'b1, "qspi_irq", "pin inactive while disabled");
        qspi_write(16'h0004, 16'h0001);
        #30000;
        check(irq_n === 1'b0, "qspi_irq", "frame done drives the pin low");
        qspi_read(16'h0003, data);
        check(data[0] === 1'b1 && data[3:1] === 3'd0, "qspi_irq", "frame done on channel 0 only");
        qspi_write(16'h0004, 16'h0000);
        #100;
        check(irq_n === 1'b1, "qspi_irq", "pin released when disabled");
        qspi_read(16'h1044, data);
        check(data > 0, "qspi_irq", "ERR_CODE counts on channel 0");

        wait (&sclk_up_reg);
        #1000;
        qspi_read(16'h0002, data);
        check(data[11:8] === 4'h0, "qspi_irq", "sensors qualified");
        lanes_down_next   = {6'h08, 6'h04, 6'h02, 6'h01};
        lanes_failed_next = {6'h15, 6'h00, 6'h20, 6'h3F};
        #200;
        for (ch = 0; ch < 4; ch = ch + 1) begin
            qspi_read(channel_base(ch) + 16'h048, data);
            check(data === {2'd0, lanes_failed_next[6*ch +: 6], 2'd0, lanes_down_next[6*ch +: 6]},
                  "qspi_lanes", "each channel shows its own flags");
        end
        qspi_write(16'h0003, 16'hFFFF);
        qspi_write(16'h0004, 16'h0F00);
        sclk_run[3] = 1'b0;
        #4000;
        qspi_read(16'h0002, data);
        check(data[11] === 1'b1, "qspi_irq", "STATUS shows channel 3 lost");
        qspi_read(16'h0003, data);
        check(data[7] === 1'b1 && data[6:4] === 3'd0, "qspi_irq", "loss interrupt for channel 3");
        check(!sclk_rst_n[3] && clk_lost[3], "qspi_irq", "sensor clock domain held");
        qspi_read(channel_base(3) + 16'h048, data);
        check(data === 16'h003F && lanes_down[23:18] === 6'h08, "qspi_lanes",
              "stopped sensor clock reads all lanes down while its flags are frozen");
        qspi_read(channel_base(2) + 16'h048, data);
        check(data === 16'h0004, "qspi_lanes", "other channels unchanged");
        sclk_run[3] = 1'b1;
        #130000;
        qspi_read(16'h0003, data);
        check(data[11] === 1'b1 && irq_n === 1'b0, "qspi_irq", "return interrupt for channel 3");
        check(sclk_rst_n[3] && !clk_lost[3], "qspi_irq", "sensor clock domain released");
        qspi_read(channel_base(3) + 16'h048, data);
        check(data === 16'h1508, "qspi_lanes", "flags again after the return");
        qspi_write(16'h0004, 16'h0000);
        qspi_write(16'h0003, 16'hFFFF);

        // Channel reset: refused, other channels untouched
        qspi_write(16'h0005, 16'h0002);
        #300;
        check(!sys_ch_rst_n[1] && sys_ch_rst_n[0] && sys_ch_rst_n[2] && sys_ch_rst_n[3],
              "chan_reset", "only channel 1 in reset");
        qspi_read(16'h2001, data);
        check(data === 16'd0, "chan_reset", "read of channel 1 returns 0");
        expect_global(16'h0007, 16'h0002, "chan_reset");
        qspi_read(16'h0003, data);
        check(data[13] === 1'b1 && data[12] === 1'b0, "chan_reset", "IRQ bit 13");
        qspi_write(16'h0007, 16'hFFFF);
        qspi_write(16'h2001, 16'h0777);
        expect_global(16'h0007, 16'h0002, "chan_reset");
        qspi_write(16'h0007, 16'hFFFF);
        qspi_read(16'h1FFF, data);
        expect_global(16'h0007, 16'h0000, "chan_reset");
        qspi_read_n(16'h1FFF, 3);
        check(rbuf[0] === 16'd0 && rbuf[1] === 16'd0 && rbuf[2] === 16'd0, "chan_reset", "burst into the reset channel reads 0");
        expect_global(16'h0007, 16'h0002, "chan_reset");
        qspi_write(16'h0007, 16'hFFFF);
        qspi_read(16'h1001, data);
        check(data === expect_shadow[0], "chan_reset", "channel 0 readable");
        expect_global(16'h0007, 16'h0000, "chan_reset");
        qspi_write(16'h0005, 16'h0000);
        #400;
        qspi_read(16'h2001, data);
        check(data === expect_shadow[32], "chan_reset", "write during the reset was dropped");
        expect_global(16'h0007, 16'h0000, "chan_reset");
        qspi_write(16'h0003, 16'hFFFF);

        // The transaction after a RESET_CTRL write always sees the new state,
        // even with the shortest gap between transactions
        measure_link = 1'b1;
        for (i = 0; i < 12; i = i + 1) begin
            t_csh = 80.0 + i * 3.7;
            qspi_write(16'h0005, 16'h0004);
            qspi_write(16'h3002, 16'd8 + (i & 3));
            expect_global(16'h0007, 16'h0004, "chan_reset_edge");
            t_csh = 100.0;
            qspi_write(16'h0007, 16'hFFFF);
            t_csh = 80.0 + i * 3.7;
            qspi_write(16'h0005, 16'h0000);
            qspi_write(16'h3002, 16'd8 + (i & 3));
            t_csh = 100.0;
            expect_global(16'h0007, 16'h0000, "chan_reset_edge");
            qspi_read(16'h3002, data);
            check(data === 16'd8 + (i & 3), "chan_reset_edge", "first transaction after release taken");
        end
        measure_link = 1'b0;
        expect_shadow[65] = 16'd8 + (11 & 3);
        qspi_write(16'h0003, 16'hFFFF);

        // pix reset alone
        qspi_write(16'h0005, 16'h0010);
        #200;
        check(!pix_rst_n && &sys_ch_rst_n && reg_rst_n, "pix_reset", "only pix in reset");
        expect_global(16'h0006, scratch_value, "pix_reset");
        qspi_read(16'h2001, data);
        check(data === expect_shadow[32], "pix_reset", "channels reachable while pix is in reset");
        qspi_write(16'h0005, 16'h0000);
        wait (pix_rst_n);
        check(pix_release_gap < 0.5, "pix_reset", "pix reset released on a pix clock edge");
        #200;
        expect_global(16'h0007, 16'h0000, "pix_reset");

        $display("section reg_reset at %0t", $time);
        // reg reset in the middle of a burst: nothing partial, and the rest
        // of the burst is ignored. The data would decode as a write command
        // to channel 2 on either nibble phase if the port joined mid-burst.
        for (j = 0; j < 16; j = j + 1)
            wbuf[j] = 16'h3838;
        for (i = 0; i < 2; i = i + 1) begin
            n = tbl_writes[0] + tbl_writes[1] + tbl_writes[2] + tbl_writes[3];
            fork
                qspi_write_n(16'h1003, 16, 0);
                begin
                    #(1500.0 + i * (t_low + t_high));
                    rst_pin_n = 1'b0;
                    #400;
                    rst_pin_n = 1'b1;
                end
            join
            wait (&sys_up_reg);
            #2000;
            check(tbl_writes[0] + tbl_writes[1] + tbl_writes[2] + tbl_writes[3] == n,
                  "reg_reset", "nothing decoded from the rest of the burst");
            for (j = 2; j < 18; j = j + 1) begin
                qspi_read(16'h1001 + j, data);
                check(data === reset_value(j), "reg_reset", "registers at reset values, burst tail ignored");
            end
        end
        expect_global(16'h0006, 16'h0000, "reg_reset");

        $display("section reg_reset_edge at %0t", $time);
        // Transaction starting around the end of a reg reset
        accepted = 0;
        ignored = 0;
        earliest_accepted = 1.0e9;
        latest_ignored = -1.0e9;
        for (i = 0; i < 60; i = i + 1) begin
            rst_pin_n = 1'b0;
            #300;
            offset = -150.0 + i * 4.9;
            fork
                begin
                    #200.0;
                    rst_pin_n = 1'b1;
                end
                begin
                    @(posedge reg_rst_n);
                    release_time = $realtime;
                end
                begin
                    #(260.0 + offset);
                    wbuf[0] = 16'h0A00 + i;
                    qspi_write_n(16'h0006, 1, 0);
                    offset = cs_fall_time;
                end
            join
            offset = offset - release_time;
            qspi_read(16'h0006, data);
            if (data === 16'h0A00 + i) begin
                accepted = accepted + 1;
                if (offset < earliest_accepted)
                    earliest_accepted = offset;
            end else begin
                ignored = ignored + 1;
                check(data === 16'd0, "reg_reset_edge", "ignored transaction left no trace");
                if (offset > latest_ignored)
                    latest_ignored = offset;
            end
        end
        $display("transactions around the end of a reg reset: %0d accepted (CS fell %0.1f ns after the release or later), %0d ignored (CS fell %0.1f ns after or earlier)",
                 accepted, earliest_accepted, ignored, latest_ignored);
        check(accepted > 10 && ignored > 10, "reg_reset_edge", "both outcomes seen");
        check(latest_ignored < earliest_accepted, "reg_reset_edge", "outcome decided by when CS falls");
        check(earliest_accepted < 1.0 * REG_PERIOD, "reg_reset_edge", "CS falling in the first cycle after the reset is accepted");

        $display("COMMIT request toggles %0.1f to %0.1f ns after the last SCLK rise of the COMMIT word",
                 commit_latency_min, commit_latency_max);
        $display("channels accept accesses %0.1f ns after a reg reset ends at most", link_after_reg_reset);
        $display("fetch answered within %0d reg cycles; channel 2 refuses %0.1f ns and accepts %0.1f ns after the RESET_CTRL word at most",
                 fetch_cycles_max, link_down_max, link_up_max);
        check(samples_checked > 1000, "qspi_timing", "enough samples");
        check(contention == 0, "qspi_bus", "no contention on the IO lines");
        check(reset_drive == 0, "reg_reset", "IO never driven during reset");
        check_done;
        $finish;
    end

    always @(posedge pix_clk)
        last_pix_edge = $realtime;

    always @(posedge pix_rst_n)
        pix_release_gap = $realtime - last_pix_edge;

    always @(negedge qspi_cs_n)
        cs_fall_time = $realtime;

    // No drive during reg reset
    always @(posedge reg_clk)
        if (!reg_rst_n && qspi_io_oe)
            reset_drive = reset_drive + 1;

    initial begin
        #5000000;
        check(0, "timeout", "simulation ran out of time");
        check_done;
        $finish;
    end

endmodule

`default_nettype wire
