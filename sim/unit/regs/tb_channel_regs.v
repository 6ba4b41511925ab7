// channel_regs with clock_reset, driven cycle by cycle on the channel bus
`timescale 1ns / 1ps
`default_nettype none

module tb_channel_regs;

    parameter real SYS_PHASE = 0.0;
    parameter integer SEED = 1;

    localparam real REG_PERIOD = 1000.0 / 49.5;
    localparam real SYS_PERIOD = 1000.0 / 99.0;

    // Clocks
    reg reg_clk = 1'b0;
    reg sys_clk = 1'b0;

    initial forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
    initial begin
        #(SYS_PHASE);
        forever #(SYS_PERIOD / 2.0) sys_clk = ~sys_clk;
    end

    // Reset control
    reg        rst_pin_n  = 1'b0;
    reg  [4:0] reset_ctrl = 5'd0;
    reg  [3:0] sensor_ok  = 4'hF;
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

    clock_reset u_clock_reset (
        .reg_clk      (reg_clk),
        .sys_clk      (sys_clk),
        .pix_clk      (sys_clk),
        .sclk         ({4{sys_clk}}),
        .rst_pin_n    (rst_pin_n),
        .pll_lock     (1'b1),
        .reset_ctrl   (reset_ctrl),
        .clk_ok       (sensor_ok),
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

    // Channel bus
    reg         bus_open  = 1'b0;
    reg         bus_wr    = 1'b0;
    reg         bus_rd    = 1'b0;
    reg  [11:0] bus_addr  = 12'd0;
    reg  [15:0] bus_wdata = 16'd0;
    wire        bus_rd_ack;
    wire        bus_rd_refused;
    wire [15:0] bus_rdata;
    wire        bus_wr_refused;
    wire        tbl_refused;
    wire        value_refused;
    wire        frame_done;
    wire        live;
    wire        lost;

    // Receiver lane flags, held like flop outputs of the sensor clock domain
    reg  [5:0]  lanes_down   = 6'h3F;
    reg  [5:0]  lanes_failed = 6'h00;

    // Sys side stimulus
    reg         frame_start     = 1'b0;
    reg         pass_start      = 1'b0;
    reg  [9:0]  pass_t          = 10'd0;
    reg         frame_live      = 1'b0;
    reg         fly_lost        = 1'b0;
    reg  [15:0] frame_number    = 16'd0;
    reg  [15:0] frm_code_corr   = 16'd0;
    reg  [15:0] frm_code_fatal  = 16'd0;
    reg  [15:0] frm_check_fail  = 16'd0;
    reg  [11:0] frm_subst_count = 12'd0;
    reg  [11:0] anchor_lo       = 12'd0;
    reg  [11:0] anchor_mid      = 12'd0;
    reg  [11:0] anchor_hi       = 12'd0;
    reg         tbl_busy        = 1'b0;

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
    wire         tbl_wr_dropped;

    wire sys_up = sys_up_reg[0];

    channel_regs dut (
        .reg_clk         (reg_clk),
        .reg_rst_n       (reg_rst_n),
        .sys_up          (sys_up),
        .sclk_up         (sclk_up_reg[0]),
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
        .lanes_down_sclk   (lanes_down),
        .lanes_failed_sclk (lanes_failed),
        .sys_clk         (sys_clk),
        .sys_rst_n       (sys_ch_rst_n[0]),
        .frame_start     (frame_start),
        .pass_start      (pass_start),
        .pass_t          (pass_t),
        .frame_live      (frame_live),
        .fly_lost        (fly_lost),
        .frame_number    (frame_number),
        .frm_code_corr   (frm_code_corr),
        .frm_code_fatal  (frm_code_fatal),
        .frm_check_fail  (frm_check_fail),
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
        .tbl_wr_dropped  (tbl_wr_dropped)
    );

    wire [386:0] cfg_set = {
        cfg_motion, cfg_curve_c, cfg_frame_rows, cfg_active_rows, cfg_tick_window, cfg_row_period,
        cfg_line_offset, cfg_leak, cfg_out_hi, cfg_out_mid, cfg_out_lo, cfg_dark_t,
        cfg_det_t3, cfg_det_t2, cfg_det_t1, cfg_knee_shift, cfg_knee_t0
    };

    `include "tb_checks.vh"
    `include "tb_shadow_model.vh"

    // ------------------------------------------------------------------
    // Bus driver
    // ------------------------------------------------------------------

    integer gap_cycles = 16;
    integer max_read_latency = 0;
    reg     last_refused;
    reg     last_value_refused;
    integer tbl_refusals = 0;
    integer wr_refusals = 0;
    integer value_refusals = 0;

    always @(posedge reg_clk) begin
        if (tbl_refused)
            tbl_refusals = tbl_refusals + 1;
        if (bus_wr_refused)
            wr_refusals = wr_refusals + 1;
        if (value_refused)
            value_refusals = value_refusals + 1;
    end

    task bus_write;
        input [11:0] address;
        input [15:0] data;
        begin
            @(posedge reg_clk);
            #1;
            bus_wr    = 1'b1;
            bus_addr  = address;
            bus_wdata = data;
            @(posedge reg_clk);
            #1;
            bus_wr             = 1'b0;
            last_refused       = bus_wr_refused;
            last_value_refused = value_refused;
            repeat (gap_cycles - 1) @(posedge reg_clk);
        end
    endtask

    task bus_read;
        input  [11:0] address;
        output [15:0] data;
        integer latency;
        begin
            @(posedge reg_clk);
            #1;
            bus_rd   = 1'b1;
            bus_addr = address;
            @(posedge reg_clk);
            #1;
            bus_rd  = 1'b0;
            latency = 1;
            while (!bus_rd_ack && latency < 64) begin
                @(posedge reg_clk);
                #1;
                latency = latency + 1;
            end
            data         = bus_rdata;
            last_refused = bus_rd_refused;
            if (!bus_rd_ack)
                check(0, "read_latency", "read never acknowledged");
            if (latency > max_read_latency)
                max_read_latency = latency;
            repeat (gap_cycles - latency) @(posedge reg_clk);
        end
    endtask

    // Sys stimulus
    task sys_pulse_frame;
        begin
            @(posedge sys_clk);
            #1;
            frame_start = 1'b1;
            pass_start  = 1'b1;
            pass_t      = 10'd0;
            @(posedge sys_clk);
            #1;
            frame_start = 1'b0;
            pass_start  = 1'b0;
        end
    endtask

    // Busy model: the bank copy starts the cycle after commit_apply
    integer busy_length = 300;
    integer busy_left = 0;

    always @(posedge sys_clk) begin
        if (commit_apply) begin
            busy_left <= busy_length;
            tbl_busy  <= #1 busy_length > 0;
        end else if (busy_left > 1) begin
            busy_left <= busy_left - 1;
        end else if (busy_left == 1) begin
            busy_left <= 0;
            tbl_busy  <= #1 1'b0;
        end
    end

    // Table writes must never land while a commit or copy is due
    reg [2:0] apply_history = 3'd0;

    always @(posedge sys_clk) begin
        apply_history <= {apply_history[1:0], commit_apply};
        if (tbl_wr_en && (tbl_busy || dut.pend || apply_history[1:0] != 2'd0))
            check(0, "table_busy", "table write reached the idle bank while busy or pending");
    end

    integer tbl_writes = 0;
    integer noise_writes = 0;
    reg [28:0] tbl_log [0:4095];

    always @(posedge sys_clk) begin
        if (tbl_wr_en) begin
            tbl_log[tbl_writes] = {tbl_wr_noise, tbl_wr_addr, tbl_wr_data};
            tbl_writes = tbl_writes + 1;
            if (tbl_wr_noise)
                noise_writes = noise_writes + 1;
        end
    end

    // ------------------------------------------------------------------
    // Commit monitor
    // ------------------------------------------------------------------

    integer commit_check_on = 1;
    integer sets_committed = 0;
    integer set_in_use = 0;
    integer frames_seen = 0;
    integer set_changes = 0;
    real    commit_time [0:255];
    integer commit_set [0:255];
    integer commits_made = 0;
    reg [386:0] set_expected [0:255];
    reg [386:0] cfg_last;
    reg         frame_start_d = 1'b0;
    reg         apply_d = 1'b0;
    real    frame_time;
    real    closest_applied = 1.0e9;
    real    latest_missed = -1.0;
    integer k;
    integer found;

    initial cfg_last = 387'd0;

    always @(posedge sys_clk) begin
        #2;
        if (commit_check_on && sys_ch_rst_n[0] && frames_seen > 0 && cfg_set !== cfg_last) begin
            if (!frame_start_d || !apply_d)
                check(0, "commit_frame", "cfg changed outside a frame start with commit_apply");
            found = -1;
            for (k = 0; k < sets_committed; k = k + 1)
                if (cfg_set === set_expected[k])
                    found = k;
            if (found < 0)
                check(0, "commit_frame", "cfg is not one whole committed set");
            else if (found < set_in_use)
                check(0, "commit_frame", "an older set came back");
            set_in_use  = found;
            set_changes = set_changes + 1;
        end
        cfg_last      = cfg_set;
        frame_start_d = frame_start;
        apply_d       = commit_apply;
    end

    // At each frame start, a commit that was written long enough before
    // must be the set that the new frame uses
    always @(posedge sys_clk) begin
        if (frame_start && sys_ch_rst_n[0] && commit_check_on) begin
            frame_time = $realtime;
            frames_seen = frames_seen + 1;
            #3;
            if (commits_made > 0) begin
                if (set_in_use == commit_set[commits_made - 1]) begin
                    if (frame_time - commit_time[commits_made - 1] < closest_applied)
                        closest_applied = frame_time - commit_time[commits_made - 1];
                end else begin
                    if (frame_time - commit_time[commits_made - 1] > latest_missed)
                        latest_missed = frame_time - commit_time[commits_made - 1];
                    if (frame_time - commit_time[commits_made - 1] > 80.0)
                        check(0, "commit_frame", "a commit written before the frame start was not applied");
                end
            end
        end
    end

    // Host side of a commit: the COMMIT word reaches the channel bus
    task host_commit;
        input integer set_index;
        begin
            @(posedge reg_clk);
            #1;
            bus_wr    = 1'b1;
            bus_addr  = 12'h000;
            bus_wdata = 16'h0001;
            @(posedge reg_clk);
            if (!dut.commit_busy && dut.linked) begin
                commit_time[commits_made] = $realtime;
                commit_set[commits_made]  = set_index;
                commits_made = commits_made + 1;
            end
            #1;
            bus_wr       = 1'b0;
            last_refused = bus_wr_refused;
            repeat (gap_cycles - 1) @(posedge reg_clk);
        end
    endtask

    // F goes to its largest value first, so that any legal H is taken
    task write_set;
        input integer set_index;
        integer j;
        begin
            bus_write(12'h00F, 16'd1023);
            for (j = 0; j < SHADOWS; j = j + 1)
                bus_write(shadow_offset(j), set_value(set_index, j));
        end
    endtask

    // ------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------

    reg  [15:0] data;
    reg  [15:0] expect_value;
    real        commit_edge;
    real        target;
    real        offset;
    real        first_applied = 1.0e9;
    real        last_missed = -1.0e9;
    integer     i;
    integer     j;
    integer     n;
    integer     seed;
    integer     frame_gen_on = 0;
    integer     frame_gap;
    integer     refusals_before;
    integer     writes_before;
    integer     written;
    integer     refused;
    integer     shadow_h;
    integer     shadow_f;
    reg         taken;

    // Random frame starts for the commit test
    always begin
        @(posedge sys_clk);
        if (frame_gen_on) begin
            frame_gap = 60 + ($random(seed) & 255);
            repeat (frame_gap) @(posedge sys_clk);
            if (frame_gen_on)
                sys_pulse_frame;
        end
    end

    // Write H or F and expect it taken or refused by the frame size rule
    task size_write;
        input [11:0] address;
        input [15:0] value;
        input        expect_taken;
        reg   [15:0] old_value;
        reg   [15:0] new_value;
        begin
            bus_read(address, old_value);
            bus_write(address, value);
            check(!last_refused && last_value_refused === !expect_taken, "frame_size", "write taken or refused");
            bus_read(address, new_value);
            check(new_value === (expect_taken ? value : old_value), "frame_size", "shadow after the write");
        end
    endtask

    // Hold an access on the bus until the channel links, then one more cycle
    task first_cycle_access;
        input        write;
        input [11:0] address;
        input [15:0] data_in;
        integer refused_cycles;
        begin
            refused_cycles = 0;
            @(posedge reg_clk);
            #1;
            bus_addr  = address;
            bus_wdata = data_in;
            bus_wr    = write;
            bus_rd    = !write;
            repeat (5) @(posedge reg_clk);
            #1;
            reset_ctrl[0] = 1'b0;
            while (!dut.linked) begin
                @(posedge reg_clk);
                #1;
                if (write ? bus_wr_refused : bus_rd_refused)
                    refused_cycles = refused_cycles + 1;
            end
            @(posedge reg_clk);
            #1;
            bus_wr = 1'b0;
            bus_rd = 1'b0;
            check(refused_cycles > 3, "first_cycle", "accesses refused until the channel links");
        end
    endtask

    task wait_linked;
        integer guard;
        begin
            guard = 0;
            while (!dut.linked && guard < 1000) begin
                @(posedge reg_clk);
                guard = guard + 1;
            end
            check(dut.linked, "reset_refuse", "channel never came out of reset");
        end
    endtask

    task stats_tick;
        input [11:0] a;
        input [11:0] b;
        input [11:0] c;
        input [11:0] d;
        begin
            @(posedge sys_clk);
            #1;
            frm_code_corr   = a;
            frm_code_fatal  = b;
            frm_check_fail  = c;
            frm_subst_count = d;
            pass_start = 1'b1;
            pass_t     = cfg_active_rows;
            @(posedge sys_clk);
            #1;
            pass_start = 1'b0;
            repeat (3) @(posedge sys_clk);
            #1;
            pass_start = 1'b1;
            pass_t     = cfg_active_rows + 10'd1;
            @(posedge sys_clk);
            #1;
            pass_start = 1'b0;
        end
    endtask

    reg [15:0] status_words [0:7];
    integer    ticks_done = 0;
    integer    coherent_reads = 0;

    initial begin
        seed = SEED;
        check_init;

        repeat (5) @(posedge reg_clk);
        rst_pin_n = 1'b1;
        wait_linked;
        repeat (5) @(posedge reg_clk);

        // Reset values
        bus_open = 1'b1;
        for (j = 0; j < SHADOWS; j = j + 1) begin
            bus_read(shadow_offset(j), data);
            check(data === reset_value(j) && !last_refused, "reset_values", "shadow reset value");
        end
        bus_read(12'h000, data);
        check(data === 16'd0, "reset_values", "COMMIT reads 0 after reset");
        for (j = 0; j < 8; j = j + 1) begin
            bus_read(12'h040 + j, data);
            check(data === 16'd0, "reset_values", "status reads 0 after reset");
        end
        check(cfg_set === set_of_resets(0), "reset_values", "cfg holds the reset set");
        bus_open = 1'b0;
        repeat (3) @(posedge reg_clk);

        // Every shadow, masks and clamps, unmapped offsets. H and F keep
        // the frame size rule, and every other pass writes them near range.
        shadow_h = 720;
        shadow_f = 750;
        bus_open = 1'b1;
        for (n = 0; n < 6; n = n + 1) begin
            for (j = 0; j < SHADOWS; j = j + 1) begin
                data = n == 0 ? 16'hFFFF : n == 1 ? 16'h0000 : $random(seed);
                if (n % 2 == 1 && (j == 13 || j == 14))
                    data = data % 1100;
                taken = size_ok(j, data, shadow_h, shadow_f);
                bus_write(shadow_offset(j), data);
                check(!last_refused, "rw_all", "shadow write refused");
                check(last_value_refused === !taken, "frame_size", "value refused exactly when the rule is broken");
                if (taken && j == 13)
                    shadow_h = data;
                if (taken && j == 14)
                    shadow_f = data;
                bus_read(shadow_offset(j), expect_value);
                check(expect_value === (j == 13 ? shadow_h : j == 14 ? shadow_f : stored(j, data)),
                      "rw_all", "shadow read-back");
            end
        end
        $display("frame size: %0d of 12 random H and F writes refused", value_refusals);
        bus_write(12'h022, 16'h1234);
        bus_read(12'h022, data);
        check(data === 16'd0, "rw_all", "unmapped offset reads 0");
        bus_write(12'h041, 16'h1234);
        bus_read(12'h7FF, data);
        check(data === 16'd0, "rw_all", "NOISE reads 0");
        bus_read(12'h801, data);
        check(data === 16'd0, "rw_all", "RESPONSE reads 0");
        bus_open = 1'b0;
        repeat (3) @(posedge reg_clk);

        // Commit across frame starts: set 0 is the reset set
        set_expected[0] = set_of_resets(0);
        sets_committed = 1;
        set_in_use = 0;
        busy_length = 0;
        bus_open = 1'b1;
        bus_write(12'h00F, 16'd1023);
        for (j = 0; j < SHADOWS; j = j + 1)
            bus_write(shadow_offset(j), reset_value(j));
        frame_gen_on = 1;
        for (n = 1; n < 61; n = n + 1) begin
            set_expected[n] = set_of(n);
            sets_committed = n + 1;
            write_set(n);
            host_commit(n);
            check(!last_refused, "commit_frame", "commit refused");
            bus_read(12'h000, data);
            if (commit_set[commits_made - 1] != set_in_use)
                check(data[0] === 1'b1, "commit_frame", "COMMIT bit 0 set while pending");
            // a third of the time wait for the set to apply, otherwise run on
            if (($random(seed) & 3) == 0) begin
                repeat (400) @(posedge reg_clk);
                bus_read(12'h000, data);
                check(data[0] === 1'b0 && set_in_use == n, "commit_frame", "commit applied and pending cleared");
            end
        end
        // frames keep coming until the last set has surely applied
        repeat (600) @(posedge reg_clk);
        frame_gen_on = 0;
        repeat (600) @(posedge reg_clk);
        check(set_in_use == 60, "commit_frame", "last commit applied");
        check(set_changes > 30, "commit_frame", "enough set changes seen");
        commit_check_on = 0;
        $display("commit: %0d frames, %0d set changes, applied with %0.1f ns to spare at least, missed at most %0.1f ns before the frame start",
                 frames_seen, set_changes, closest_applied, latest_missed);
        bus_open = 1'b0;
        repeat (3) @(posedge reg_clk);

        // Commit against frame start: the COMMIT write meets the channel bus
        // a swept time before the sys edge that samples frame_start
        for (i = 0; i < 90; i = i + 1) begin
            bus_write(12'h003, i);
            @(posedge reg_clk);
            #1;
            bus_wr    = 1'b1;
            bus_addr  = 12'h000;
            bus_wdata = 16'h0001;
            @(posedge reg_clk);
            commit_edge = $realtime;
            #1;
            bus_wr = 1'b0;
            target = commit_edge - 15.0 + i * 1.37;
            while ($realtime + SYS_PERIOD < target)
                @(posedge sys_clk);
            #1;
            frame_start = 1'b1;
            @(posedge sys_clk);
            offset = $realtime - commit_edge;
            #1;
            frame_start = 1'b0;
            if (cfg_det_t1 == i) begin
                if (offset < first_applied)
                    first_applied = offset;
            end else begin
                if (offset > last_missed)
                    last_missed = offset;
            end
            repeat (20) @(posedge reg_clk);
            sys_pulse_frame;
            repeat (20) @(posedge reg_clk);
            check(cfg_det_t1 == i, "commit_boundary", "a missed commit applies at the next frame start");
        end
        $display("commit against frame start: applied when the frame start came %0.1f ns or more after the COMMIT bus cycle, missed at %0.1f ns or less",
                 first_applied, last_missed);
        check(last_missed < first_applied, "commit_boundary", "outcome decided by the time between them");
        check(first_applied <= 45.0 && last_missed >= 15.0, "commit_boundary", "boundary where the handshake puts it");

        // The sweep above meets the capture cycle only at some phases of the
        // two clocks, so the frame start is also placed on it directly
        for (i = 0; i < 4; i = i + 1) begin
            bus_write(12'h003, 16'h0100 + i);
            @(posedge reg_clk);
            #1;
            bus_wr    = 1'b1;
            bus_addr  = 12'h000;
            bus_wdata = 16'h0001;
            @(posedge reg_clk);
            #1;
            bus_wr = 1'b0;
            n = 0;
            while (!dut.commit_seen && n < 40) begin
                @(posedge sys_clk);
                #1;
                n = n + 1;
            end
            frame_start = 1'b1;
            @(posedge sys_clk);
            #1;
            frame_start = 1'b0;
            check(n < 40 && cfg_det_t1 != 16'h0100 + i, "commit_boundary", "capture in the frame start cycle waits");
            repeat (20) @(posedge reg_clk);
            sys_pulse_frame;
            repeat (20) @(posedge reg_clk);
            check(cfg_det_t1 == 16'h0100 + i, "commit_boundary", "and applies at the next frame start");
        end

        // Frame size rule at its limits; a refused write leaves the shadow
        bus_open = 1'b1;
        refusals_before = value_refusals;
        size_write(12'h00F, 16'd1023, 1'b1);
        size_write(12'h00E, 16'd10, 1'b1);
        size_write(12'h00E, 16'd9, 1'b0);
        size_write(12'h00E, 16'd0, 1'b0);
        size_write(12'h00E, 16'd1014, 1'b1);
        size_write(12'h00E, 16'd1015, 1'b0);
        size_write(12'h00F, 16'd1022, 1'b0);
        size_write(12'h00F, 16'd1024, 1'b0);
        size_write(12'h00E, 16'd16, 1'b1);
        size_write(12'h00F, 16'd25, 1'b1);
        size_write(12'h00F, 16'd24, 1'b0);
        size_write(12'h00E, 16'd17, 1'b0);
        size_write(12'h00F, 16'h8019, 1'b0);
        size_write(12'h00F, 16'h0419, 1'b0);
        size_write(12'h00E, 16'h8010, 1'b0);
        check(value_refusals == refusals_before + 10, "frame_size", "one refusal pulse per refused write");
        bus_write(12'h000, 16'h0001);
        repeat (10) @(posedge reg_clk);
        sys_pulse_frame;
        repeat (10) @(posedge reg_clk);
        check(cfg_active_rows == 10'd16 && cfg_frame_rows == 10'd25, "frame_size", "commit carries the values taken");
        bus_open = 1'b0;
        repeat (3) @(posedge reg_clk);

        // MOTION: bit 0 in its own flop, applied like every shadow
        bus_open = 1'b1;
        expect_value = 16'h0ABC;
        bus_write(12'h001, expect_value);
        bus_write(12'h021, 16'hFFFE);
        check(!last_refused, "motion", "write taken");
        bus_read(12'h021, data);
        check(data === 16'h0000 && !last_refused, "motion", "bits 15:1 ignored");
        bus_write(12'h000, 16'h0001);
        repeat (10) @(posedge reg_clk);
        sys_pulse_frame;
        repeat (10) @(posedge reg_clk);
        check(cfg_motion === 1'b0, "motion", "0 committed");

        bus_write(12'h021, 16'h0001);
        bus_read(12'h021, data);
        check(data === 16'h0001, "motion", "reads back 1");
        bus_read(12'h001, data);
        check(data === expect_value, "motion", "KNEE_T0 unchanged by MOTION writes");
        sys_pulse_frame;
        repeat (10) @(posedge reg_clk);
        check(cfg_motion === 1'b0, "motion", "no effect without a commit");
        bus_write(12'h000, 16'h0001);
        repeat (10) @(posedge reg_clk);
        check(cfg_motion === 1'b0 && dut.pend, "motion", "off while the commit is pending");
        @(posedge sys_clk);
        #1;
        frame_start = 1'b1;
        #1;
        check(cfg_motion === 1'b0 && commit_apply === 1'b1, "motion", "off up to the frame start");
        @(posedge sys_clk);
        #1;
        frame_start = 1'b0;
        check(cfg_motion === 1'b1, "motion", "on from the frame start that applies the commit");
        bus_write(12'h021, 16'h0000);
        sys_pulse_frame;
        repeat (10) @(posedge reg_clk);
        check(cfg_motion === 1'b1, "motion", "a later write waits for its own commit");

        // A MOTION write that meets the commit handshake is refused
        @(posedge reg_clk);
        #1;
        bus_wr    = 1'b1;
        bus_addr  = 12'h000;
        bus_wdata = 16'h0001;
        @(posedge reg_clk);
        #1;
        bus_addr  = 12'h021;
        bus_wdata = 16'h0001;
        @(posedge reg_clk);
        #1;
        bus_wr = 1'b0;
        check(bus_wr_refused === 1'b1, "motion", "refused during the commit handshake");
        repeat (10) @(posedge reg_clk);
        bus_read(12'h021, data);
        check(data === 16'h0000, "motion", "refused write left the shadow");
        sys_pulse_frame;
        repeat (10) @(posedge reg_clk);
        check(cfg_motion === 1'b0, "motion", "commit carried the shadow before the refused write");

        // Leave the check on, so that the later commits and the channel
        // reset carry MOTION = 1
        bus_write(12'h021, 16'h0001);
        bus_write(12'h000, 16'h0001);
        repeat (10) @(posedge reg_clk);
        sys_pulse_frame;
        repeat (10) @(posedge reg_clk);
        check(cfg_motion === 1'b1, "motion", "on again");
        bus_open = 1'b0;
        repeat (3) @(posedge reg_clk);

        // LANE_STATUS: each flag in its bit, three reg edges after it changes
        bus_open = 1'b1;
        repeat (4) @(posedge reg_clk);
        bus_read(12'h048, data);
        check(data === 16'h003F && !last_refused, "lane_status", "all lanes down, none failed");
        for (i = 0; i <= 12; i = i + 1) begin
            @(posedge sys_clk);
            #1;
            {lanes_failed, lanes_down} = i < 12 ? 12'd1 << i : 12'd0;
            @(posedge reg_clk);
            bus_read(12'h048, data);
            check(data === {2'd0, lanes_failed, 2'd0, lanes_down}, "lane_status", "one flag at a time");
        end
        lanes_down   = 6'h12;
        lanes_failed = 6'h21;
        bus_write(12'h048, 16'hFFFF);
        check(!last_refused && !last_value_refused, "lane_status", "write to LANE_STATUS ignored, not refused");
        bus_read(12'h048, data);
        check(data === 16'h2112, "lane_status", "mixed flags");
        bus_read(12'h049, data);
        check(data === 16'h0000, "lane_status", "offset 0x049 reads 0");

        // The flags stop with the sensor clock, so its reset shows as all down
        sensor_ok[0] = 1'b0;
        repeat (2) @(posedge reg_clk);
        bus_read(12'h048, data);
        check(data === 16'h003F, "lane_status", "sensor clock domain in reset reads 0x003F");
        sensor_ok[0] = 1'b1;
        n = 0;
        while (!sclk_up_reg[0] && n < 100) begin
            @(posedge reg_clk);
            n = n + 1;
        end
        bus_read(12'h048, data);
        check(data === 16'h2112, "lane_status", "flags again after the release");
        lanes_down   = 6'h3F;
        lanes_failed = 6'h00;
        bus_open = 1'b0;
        repeat (3) @(posedge reg_clk);

        // Table writes: idle, pending, busy, last lower half
        busy_length = 300;
        bus_open = 1'b1;
        writes_before = tbl_writes;
        refusals_before = tbl_refusals;
        bus_write(12'h800 + 2 * 5, 16'hABCD);
        bus_write(12'h801 + 2 * 5, 16'h0002);
        repeat (10) @(posedge reg_clk);
        check(tbl_writes == writes_before + 1 && tbl_log[writes_before] === {10'd5, 2'd2, 16'hABCD},
              "table_idle", "entry written with its lower half");
        check(tbl_refusals == refusals_before, "table_idle", "no refusal when idle");

        bus_write(12'h800 + 2 * 7, 16'h1111);
        bus_write(12'h800 + 2 * 9, 16'h2222);
        bus_write(12'h801 + 2 * 7, 16'h0001);
        repeat (10) @(posedge reg_clk);
        check(tbl_log[tbl_writes - 1] === {10'd7, 2'd1, 16'h2222}, "table_idle", "last lower half written is used");

        host_commit(60);
        writes_before = tbl_writes;
        refusals_before = tbl_refusals;
        bus_write(12'h801 + 2 * 8, 16'h0003);
        repeat (10) @(posedge reg_clk);
        check(tbl_writes == writes_before && tbl_refusals == refusals_before + 1,
              "table_pending", "write refused while a commit is pending");

        sys_pulse_frame;
        repeat (20) @(posedge reg_clk);
        check(tbl_busy, "table_busy", "bank copy in progress");
        writes_before = tbl_writes;
        refusals_before = tbl_refusals;
        bus_write(12'h801 + 2 * 8, 16'h0003);
        repeat (10) @(posedge reg_clk);
        check(tbl_writes == writes_before && tbl_refusals == refusals_before + 1,
              "table_busy", "write refused while the bank copy runs");
        repeat (200) @(posedge reg_clk);
        check(!tbl_busy, "table_busy", "copy finished");

        // Writes racing a commit and the copy that follows it
        writes_before = tbl_writes;
        refusals_before = tbl_refusals;
        n = 0;
        for (i = 0; i < 200; i = i + 1) begin
            if (($random(seed) & 3) == 0) begin
                host_commit(60);
                fork
                    begin
                        repeat ($random(seed) & 63) @(posedge reg_clk);
                        sys_pulse_frame;
                    end
                join_none
            end
            busy_length = 20 + ($random(seed) & 63);
            bus_write(12'h800 + 2 * (i & 511), i);
            bus_write(12'h801 + 2 * (i & 511), 16'h0001);
            n = n + 1;
        end
        repeat (400) @(posedge reg_clk);
        written = tbl_writes - writes_before;
        refused = tbl_refusals - refusals_before;
        check(written + refused == n, "table_race", "every entry written or refused, never both");
        check(written > 50 && refused > 10, "table_race", "both outcomes seen");
        $display("table race: %0d writes, %0d landed, %0d refused", n, written, refused);
        bus_open = 1'b0;
        repeat (3) @(posedge reg_clk);

        // NOISE entries: one word each, bits 3:0, on the table bus with
        // tbl_wr_noise set
        busy_length = 300;
        bus_open = 1'b1;
        writes_before = tbl_writes;
        refusals_before = tbl_refusals;
        n = wr_refusals;
        bus_write(12'h400, 16'hFFF5);
        bus_write(12'h400 + 12'd517, 16'h000A);
        bus_write(12'h7FF, 16'h1233);
        repeat (10) @(posedge reg_clk);
        check(tbl_writes == writes_before + 3, "noise_write", "three entries written");
        check(tbl_log[writes_before] === {1'b1, 10'd0, 18'h5} &&
              tbl_log[writes_before + 1] === {1'b1, 10'd517, 18'hA} &&
              tbl_log[writes_before + 2] === {1'b1, 10'd1023, 18'h3},
              "noise_write", "entry index, bits 3:0 and tbl_wr_noise");
        check(tbl_refusals == refusals_before && wr_refusals == n, "noise_write", "no refusal when idle");

        // A NOISE word between the halves of a RESPONSE entry
        bus_write(12'h800 + 2 * 11, 16'h2468);
        bus_write(12'h400 + 12'd11, 16'h0007);
        bus_write(12'h801 + 2 * 11, 16'h0001);
        repeat (10) @(posedge reg_clk);
        check(tbl_log[tbl_writes - 2] === {1'b1, 10'd11, 18'h7} &&
              tbl_log[tbl_writes - 1] === {1'b0, 10'd11, 2'd1, 16'h2468},
              "noise_write", "RESPONSE entry keeps its lower half and tbl_wr_noise 0");
        bus_read(12'h400, data);
        check(data === 16'd0 && !last_refused, "noise_write", "NOISE reads 0");
        bus_read(12'h5A5, data);
        check(data === 16'd0 && !last_refused, "noise_write", "NOISE reads 0");

        // Refused while a commit is pending and while the bank copy runs
        bus_write(12'h000, 16'h0001);
        writes_before = tbl_writes;
        refusals_before = tbl_refusals;
        n = wr_refusals;
        bus_write(12'h400 + 12'd3, 16'h0003);
        repeat (10) @(posedge reg_clk);
        check(tbl_writes == writes_before && tbl_refusals == refusals_before + 1 && wr_refusals == n,
              "noise_refuse", "refused as a table write while a commit is pending");
        sys_pulse_frame;
        repeat (20) @(posedge reg_clk);
        check(tbl_busy, "noise_refuse", "bank copy in progress");
        bus_read(12'h000, data);
        check(data[1] === 1'b1, "noise_refuse", "COMMIT bit 1 set during the copy");
        writes_before = tbl_writes;
        refusals_before = tbl_refusals;
        bus_write(12'h400 + 12'd3, 16'h0003);
        repeat (10) @(posedge reg_clk);
        check(tbl_writes == writes_before && tbl_refusals == refusals_before + 1 && wr_refusals == n,
              "noise_refuse", "refused as a table write while the bank copy runs");
        repeat (200) @(posedge reg_clk);
        check(!tbl_busy, "noise_refuse", "copy finished");
        writes_before = tbl_writes;
        bus_write(12'h400 + 12'd3, 16'h0003);
        repeat (10) @(posedge reg_clk);
        check(tbl_writes == writes_before + 1 && tbl_log[writes_before] === {1'b1, 10'd3, 18'h3},
              "noise_refuse", "taken again after the copy");

        // NOISE and RESPONSE entries racing commits and copies
        writes_before = tbl_writes;
        refusals_before = tbl_refusals;
        j = noise_writes;
        n = 0;
        for (i = 0; i < 200; i = i + 1) begin
            if (($random(seed) & 3) == 0) begin
                host_commit(60);
                fork
                    begin
                        repeat ($random(seed) & 63) @(posedge reg_clk);
                        sys_pulse_frame;
                    end
                join_none
            end
            busy_length = 20 + ($random(seed) & 63);
            bus_write(12'h400 + (i * 5 & 1023), i);
            n = n + 1;
            if (i % 4 == 3) begin
                bus_write(12'h800 + 2 * i, i);
                bus_write(12'h801 + 2 * i, 16'h0002);
                n = n + 1;
            end
        end
        repeat (400) @(posedge reg_clk);
        written = tbl_writes - writes_before;
        refused = tbl_refusals - refusals_before;
        check(written + refused == n, "noise_refuse", "every entry written or refused, never both");
        check(noise_writes - j > 50 && written - (noise_writes - j) > 10 && refused > 10,
              "noise_refuse", "both kinds written, and refusals seen");
        $display("noise race: %0d entries, %0d landed (%0d NOISE), %0d refused", n, written, noise_writes - j, refused);
        bus_open = 1'b0;
        repeat (3) @(posedge reg_clk);

        // Status snapshot: coherent within a transaction, fresh in the next
        busy_length = 0;
        bus_write(12'h00E, 16'd10);
        host_commit(61);
        sys_pulse_frame;
        repeat (20) @(posedge reg_clk);
        fork
            begin : ticker
                for (i = 1; i <= 120; i = i + 1) begin
                    stats_tick(12'd1, 12'd2, 12'd3, 12'd4);
                    @(posedge sys_clk);
                    #1;
                    frame_number = 7 * i;
                    anchor_lo    = i + 1;
                    anchor_mid   = i + 2;
                    anchor_hi    = i + 3;
                    ticks_done   = i;
                    repeat ($random(seed) & 31) @(posedge sys_clk);
                end
            end
            begin : reader
                while (ticks_done < 120) begin
                    bus_open = 1'b1;
                    for (j = 0; j < 8; j = j + 1) begin
                        bus_read(12'h040 + j, data);
                        status_words[j] = data;
                    end
                    bus_open = 1'b0;
                    repeat (3) @(posedge reg_clk);
                    @(posedge reg_clk);
                    n = status_words[4];
                    check(status_words[5] == 2 * n && status_words[6] == 3 * n && status_words[7] == 4 * n,
                          "snapshot", "counters from one snapshot");
                    check(n == 0 || (status_words[0] == 7 * n && status_words[1] == n + 1 &&
                                     status_words[2] == n + 2 && status_words[3] == n + 3),
                          "snapshot", "frame count and anchors from the same snapshot");
                    coherent_reads = coherent_reads + 1;
                end
            end
        join
        bus_open = 1'b1;
        bus_read(12'h044, data);
        check(data == 120, "snapshot", "fresh snapshot in a new transaction");
        bus_open = 1'b0;
        repeat (3) @(posedge reg_clk);
        for (i = 0; i < 20; i = i + 1)
            stats_tick(12'd4095, 12'd4095, 12'd1, 12'd0);
        bus_open = 1'b1;
        bus_read(12'h044, data);
        check(data == 16'hFFFF, "snapshot", "ERR_CODE saturates");
        bus_read(12'h046, data);
        check(data == 360 + 20, "snapshot", "ERR_CHECK keeps counting");
        bus_open = 1'b0;
        repeat (3) @(posedge reg_clk);
        $display("snapshot: %0d burst reads checked", coherent_reads);

        // Channel reset in mid-traffic
        bus_open = 1'b1;
        check(cfg_motion === 1'b1, "motion_noise_reset", "check on before the reset");
        bus_write(12'h003, 16'h5555);
        host_commit(61);
        bus_read(12'h000, data);
        check(data[0] === 1'b1, "reset_refuse", "commit pending before reset");
        fork
            begin
                bus_read(12'h041, data);
            end
            begin
                @(posedge reg_clk);
                #1;
                reset_ctrl[0] = 1'b1;
            end
        join
        check(last_refused && data === 16'd0, "reset_refuse", "status read cut by reset is refused");
        repeat (5) @(posedge reg_clk);
        check(!dut.linked && !sys_ch_rst_n[0], "reset_refuse", "channel in reset");
        check(cfg_set === set_of_resets(0), "reset_refuse", "cfg back to the reset set");
        bus_read(12'h003, data);
        check(last_refused && data === 16'd0, "reset_refuse", "shadow read refused");
        bus_read(12'h044, data);
        check(last_refused && data === 16'd0, "reset_refuse", "status read refused");
        bus_write(12'h003, 16'h6666);
        check(last_refused, "reset_refuse", "shadow write refused");
        bus_write(12'h00E, 16'd3);
        check(last_refused && !last_value_refused, "reset_refuse", "bad H refused as an access, not as a value");
        bus_read(12'h048, data);
        check(last_refused && data === 16'd0, "reset_refuse", "LANE_STATUS read refused");
        writes_before = tbl_writes;
        bus_write(12'h801, 16'h0001);
        check(last_refused, "reset_refuse", "table write refused");
        refusals_before = tbl_refusals;
        bus_write(12'h400 + 12'd9, 16'h0005);
        check(last_refused, "motion_noise_reset", "NOISE write refused");
        bus_write(12'h021, 16'h0000);
        check(last_refused, "motion_noise_reset", "MOTION write refused");
        bus_read(12'h021, data);
        check(last_refused && data === 16'd0, "motion_noise_reset", "MOTION read refused");
        bus_read(12'h400 + 12'd9, data);
        check(last_refused && data === 16'd0, "motion_noise_reset", "NOISE read refused");
        host_commit(61);
        check(last_refused, "reset_refuse", "commit refused");
        repeat (20) @(posedge reg_clk);
        check(tbl_writes == writes_before, "reset_refuse", "nothing reached the table");
        check(tbl_refusals == refusals_before, "motion_noise_reset", "refused for the reset, not as a table write");
        check(cfg_motion === 1'b0, "motion_noise_reset", "check off in the reset set");
        sys_pulse_frame;
        check(!commit_apply && cfg_set === set_of_resets(0), "reset_refuse", "no commit applied in reset");

        // First cycle after the reset: the access is taken. The access is
        // held on the bus through the reset, refused each cycle, until the
        // channel links again.
        first_cycle_access(1'b0, 12'h003, 16'h0000);
        check(bus_rd_ack && !bus_rd_refused && bus_rdata === 16'h5555,
              "first_cycle", "read in the first linked cycle returns the shadow");
        bus_read(12'h000, data);
        check(data[0] === 1'b0, "first_cycle", "pending cleared by the reset");

        reset_ctrl[0] = 1'b1;
        repeat (10) @(posedge reg_clk);
        first_cycle_access(1'b1, 12'h004, 16'h1357);
        check(!bus_wr_refused, "first_cycle", "shadow write in the first linked cycle is taken");
        bus_read(12'h004, data);
        check(data === 16'h1357, "first_cycle", "and lands in the shadow");

        reset_ctrl[0] = 1'b1;
        repeat (10) @(posedge reg_clk);
        first_cycle_access(1'b1, 12'h000, 16'h0001);
        check(!bus_wr_refused, "first_cycle", "commit in the first linked cycle is taken");
        repeat (10) @(posedge reg_clk);
        sys_pulse_frame;
        repeat (10) @(posedge reg_clk);
        check(cfg_det_t1 == 16'h5555, "first_cycle", "that commit applies at the next frame start");
        check(cfg_motion === 1'b1, "motion_noise_reset", "MOTION kept in its shadow through the reset");

        reset_ctrl[0] = 1'b1;
        repeat (10) @(posedge reg_clk);
        writes_before = tbl_writes;
        refusals_before = tbl_refusals;
        first_cycle_access(1'b1, 12'h801 + 2 * 3, 16'h0003);
        repeat (10) @(posedge reg_clk);
        check(tbl_writes == writes_before + 1 && tbl_log[writes_before][27:16] === {10'd3, 2'd3},
              "first_cycle", "table write in the first linked cycle is taken");
        check(tbl_refusals == refusals_before, "first_cycle", "and not reported refused");

        reset_ctrl[0] = 1'b1;
        repeat (10) @(posedge reg_clk);
        writes_before = tbl_writes;
        refusals_before = tbl_refusals;
        first_cycle_access(1'b1, 12'h400 + 12'd77, 16'h000C);
        repeat (10) @(posedge reg_clk);
        check(tbl_writes == writes_before + 1 && tbl_log[writes_before] === {1'b1, 10'd77, 18'hC},
              "motion_noise_first", "NOISE write in the first linked cycle is taken");
        check(tbl_refusals == refusals_before, "motion_noise_first", "and not reported refused");

        reset_ctrl[0] = 1'b1;
        repeat (10) @(posedge reg_clk);
        first_cycle_access(1'b1, 12'h021, 16'h0000);
        check(!bus_wr_refused, "motion_noise_first", "MOTION write in the first linked cycle is taken");
        bus_read(12'h021, data);
        check(data === 16'h0000 && !last_refused, "motion_noise_first", "and lands in the shadow");
        bus_write(12'h021, 16'h0001);

        reset_ctrl[0] = 1'b1;
        repeat (10) @(posedge reg_clk);
        first_cycle_access(1'b0, 12'h021, 16'h0000);
        check(bus_rd_ack && !bus_rd_refused && bus_rdata === 16'h0001,
              "motion_noise_first", "MOTION read in the first linked cycle");

        reset_ctrl[0] = 1'b1;
        repeat (10) @(posedge reg_clk);
        first_cycle_access(1'b0, 12'h047, 16'h0000);
        n = 0;
        while (!bus_rd_ack && n < 20) begin
            @(posedge reg_clk);
            #1;
            n = n + 1;
        end
        check(bus_rd_ack && !bus_rd_refused && bus_rdata === 16'd0,
              "first_cycle", "status read in the first linked cycle gets a snapshot");

        // Frame start in the first sys cycle after release
        reset_ctrl[0] = 1'b1;
        repeat (10) @(posedge reg_clk);
        reset_ctrl[0] = 1'b0;
        @(posedge sys_ch_rst_n[0]);
        #1;
        frame_start = 1'b1;
        pass_start  = 1'b1;
        @(posedge sys_clk);
        #1;
        check(!commit_apply, "first_cycle", "no commit applied at the first frame start");
        frame_start = 1'b0;
        pass_start  = 1'b0;
        check(cfg_set === set_of_resets(0), "first_cycle", "reset set in use");
        bus_open = 1'b0;
        repeat (3) @(posedge reg_clk);

        $display("max read latency %0d reg cycles", max_read_latency);
        check(max_read_latency <= 10, "read_latency", "reads answered within 10 reg cycles");

        check_done;
        $finish;
    end

    initial begin
        #20000000;
        check(0, "timeout", "simulation ran out of time");
        check_done;
        $finish;
    end

endmodule

`default_nettype wire
