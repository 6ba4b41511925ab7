// Clock monitor and the sensor clock reset: power-up, stops, pauses, return, drift
`timescale 1ns / 1ps
`default_nettype none

module tb_clock_monitor #(
    parameter integer INSIDE_TRIALS = 42,
    parameter integer END_TRIALS    = 44
);

    localparam real REG_PERIOD  = 1000.0 / 49.5;
    localparam real SYS_PERIOD  = 1000.0 / 99.0;
    localparam real SCLK_NOMINAL = 1000.0 / 111.375;

    reg  reg_clk = 1'b0;
    reg  sys_clk = 1'b0;
    reg  sclk    = 1'b0;
    reg  sclk_run = 1'b0;
    real sclk_period = SCLK_NOMINAL;
    integer seed = 5;

    initial forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;

    // The sweeps judge clk_ok alone. They stop the sys clock once the sensor
    // is qualified, which takes a third off their run time.
    reg sys_run = 1'b1;

    initial begin
        #3.1;
        forever #(SYS_PERIOD / 2.0) sys_clk = sys_run & ~sys_clk;
    end

    // Sensor clock with a little cycle jitter. A pause holds the level for
    // sclk_hold ns on top of the half period, so no edge comes for that long.
    real sclk_hold = 0.0;
    real last_sclk_change = 0.0;
    real pause_begin = 0.0;

    initial forever begin
        #(sclk_period / 2.0 + (($random(seed) % 21) * 0.001));
        if (sclk_hold > 0.0) begin
            pause_begin = last_sclk_change;
            #(sclk_hold);
            sclk_hold = 0.0;
        end
        if (sclk_run) begin
            sclk = ~sclk;
            last_sclk_change = $realtime;
        end
    end

    reg  rst_pin_n = 1'b0;
    wire reg_rst_n;
    wire sys_rst_n;
    wire [3:0] sys_ch_rst_n;
    wire pix_rst_n;
    wire [3:0] sclk_rst_n;
    wire [3:0] sys_up_reg;
    wire pix_up_reg;
    wire [3:0] sclk_up_reg;
    wire [3:0] sclk_up_sys;
    wire pix_up_sys;
    wire [3:0] sys_up_pix;
    wire clk_ok;
    wire clk_lost;

    clock_monitor dut (
        .sclk      (sclk),
        .reg_clk   (reg_clk),
        .reg_rst_n (reg_rst_n),
        .sys_clk   (sys_clk),
        .clk_ok    (clk_ok),
        .clk_lost  (clk_lost)
    );

    clock_reset u_clock_reset (
        .reg_clk      (reg_clk),
        .sys_clk      (sys_clk),
        .pix_clk      (sys_clk),
        .sclk         ({3'd0, sclk}),
        .rst_pin_n    (rst_pin_n),
        .pll_lock     (1'b1),
        .reset_ctrl   (5'd0),
        .clk_ok       ({3'b111, clk_ok}),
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

    `include "tb_checks.vh"

    // Event times
    real ok_rise = -1.0;
    real ok_fall = -1.0;
    real last_divider_edge = 0.0;
    real last_sclk_edge = 0.0;
    real sclk_release = -1.0;
    real sclk_release_gap = 1.0e9;
    real sclk_assert = -1.0;
    real lost_sys_fall = -1.0;
    integer divider_edges = 0;
    integer divider_rises = 0;
    integer ok_falls = 0;

    always @(posedge clk_ok) ok_rise = $realtime;
    always @(negedge clk_ok) begin
        ok_fall = $realtime;
        ok_falls = ok_falls + 1;
    end
    always @(posedge dut.divider[3]) divider_rises = divider_rises + 1;
    always @(dut.divider[3]) begin
        last_divider_edge = $realtime;
        divider_edges = divider_edges + 1;
    end
    always @(posedge sclk) last_sclk_edge = $realtime;
    always @(posedge sclk_rst_n[0]) begin
        sclk_release = $realtime;
        sclk_release_gap = $realtime - last_sclk_edge;
    end
    always @(negedge sclk_rst_n[0]) sclk_assert = $realtime;
    always @(negedge clk_lost) lost_sys_fall = $realtime;

    // The sensor clock domain is never released while the clock is not qualified
    integer early_release = 0;

    always @(posedge reg_clk)
        if (sclk_rst_n[0] && !clk_ok && $realtime - ok_fall > 2.0 * REG_PERIOD + 1.0)
            early_release = early_release + 1;

    real t_start;
    real t_stop;
    integer edges_before;

    task start_clock;
        input real relative;
        begin
            sclk_period = SCLK_NOMINAL / (1.0 + relative);
            sclk_run = 1'b1;
            t_start = $realtime;
        end
    endtask

    task stop_clock;
        begin
            sclk_run = 1'b0;
            t_stop = $realtime;
        end
    endtask

    // Qualification must follow at least 100 us of good clock and come
    // within 150 us
    task expect_qualified;
        input [8*24-1:0] name;
        begin
            ok_rise = -1.0;
            #(160000.0);
            check(clk_ok === 1'b1, name, "clock qualified");
            check(ok_rise - t_start >= 100000.0 && ok_rise - t_start <= 150000.0, name,
                  "qualification between 100 and 150 us");
            $display("%0s: qualified %0.1f us after the clock started", name, (ok_rise - t_start) / 1000.0);
        end
    endtask

    task expect_lost_within;
        input real limit;
        input [8*24-1:0] name;
        real t0;
        begin
            t0 = $realtime;
            ok_fall = -1.0;
            #(limit);
            check(clk_ok === 1'b0 && ok_fall > 0.0, name, "clock declared lost");
            $display("%0s: lost %0.2f us after the change", name, (ok_fall - t0) / 1000.0);
        end
    endtask

    task expect_never_qualified;
        input real span;
        input [8*24-1:0] name;
        begin
            ok_rise = -1.0;
            #(span);
            check(clk_ok === 1'b0 && ok_rise < 0.0, name, "never qualified");
        end
    endtask

    // Suite from +suite=NAME, base when not given
    reg [8*16-1:0] suite;
    real deadline = 5.0e6;

    // Pause and stop sweeps
    localparam integer WINDOW_RISES = 144;

    integer window_origin = 0;
    real    window_end = 0.0;
    real    divided_period = 16.0 * SCLK_NOMINAL;
    reg [8*96-1:0] message;

    // Stop for 5 us with the divided clock high, so that the first divided
    // edge after the return is a fall. A rise there could land in the cycle
    // that ends the stall and leave the window ends a divided period in doubt.
    task stop_high;
        begin
            sclk_run = 1'b1;
            @(posedge dut.divider[3]);
            #20;
            stop_clock;
            #5000;
        end
    endtask

    // Restart the clock and find the divider rise that opens the first window
    task clock_return;
        input integer ppm;
        integer rises_before;
        begin
            sclk_period = SCLK_NOMINAL / (1.0 + ppm * 1.0e-6);
            divided_period = 16.0 * sclk_period;
            rises_before = divider_rises;
            start_clock(ppm * 1.0e-6);
            wait (divider_rises == rises_before + 1);
            window_origin = divider_rises;
        end
    endtask

    // Wait until offset ns (either sign) from divider rise number target and
    // note when that rise is due. We count rises to within two divided periods
    // of the moment, so the drift and jitter hardly matter.
    task wait_for_rise;
        input integer target;
        input real offset;
        integer lead;
        begin
            lead = $rtoi($floor(offset / divided_period)) - 1;
            wait (divider_rises == target + lead);
            window_end = $realtime - lead * divided_period;
            #(offset - lead * divided_period);
        end
    endtask

    task pause_clock;
        input real length;
        begin
            sclk_hold = length;
            wait (sclk_hold == 0.0);
        end
    endtask

    // One pause at offset ns from the end of the tenth window after a return
    // from a 5 us stop, and nothing else for 45 us
    task single_pause;
        input [8*24-1:0] name;
        input integer ppm;
        input real length;
        input real offset;
        reg     qualified;
        integer falls;
        begin
            deadline = $realtime + 1.0e6;
            stop_high;
            clock_return(ppm);
            wait_for_rise(window_origin + 10 * WINDOW_RISES, offset);
            qualified = clk_ok;
            falls = ok_falls;
            pause_clock(length);
            #45000;
            $sformat(message, "%0d ppm, %0.0f ns pause at %0.0f ns from the window end: %0s", ppm, length,
                     pause_begin - window_end,
                     qualified !== 1'b1 ? "unqualified" : ok_falls != falls ? "LOST" : "kept");
            check(qualified === 1'b1 && ok_falls == falls && clk_ok === 1'b1, name, message);
            if (ok_falls != falls)
                $display("%0s: %0s %0.3f us after the pause began", name, message, (ok_fall - pause_begin) / 1000.0);
            else
                $display("%0s: %0s", name, message);
        end
    endtask

    // A 1275 ns pause in the tenth window, then one of 929 ns at offset ns
    // from a window end four windows on. The window ends are counted from the
    // return, or with restarted set from the first divider rise after the
    // first pause.
    task pause_pair;
        input integer ppm;
        input real first_place;
        input integer restarted;
        input real offset;
        reg     qualified;
        integer falls;
        integer rises_before;
        real    first_begin;
        begin
            deadline = $realtime + 1.0e6;
            stop_high;
            clock_return(ppm);
            wait_for_rise(window_origin + 9 * WINDOW_RISES, first_place * WINDOW_RISES * divided_period);
            qualified = clk_ok;
            falls = ok_falls;
            pause_clock(1275.0);
            first_begin = pause_begin;
            rises_before = divider_rises;
            wait (divider_rises == rises_before + 1);
            if (restarted)
                wait_for_rise(rises_before + 1 + 4 * WINDOW_RISES, offset);
            else
                wait_for_rise(window_origin + 14 * WINDOW_RISES, offset);
            pause_clock(929.0);
            #45000;
            $sformat(message, "%0d ppm, 929 ns %0.1f us after 1275 ns, at %0.0f ns from a %0s window end: %0s",
                     ppm, (pause_begin - first_begin) / 1000.0, pause_begin - window_end,
                     restarted ? "restarted" : "first",
                     qualified !== 1'b1 ? "unqualified" : ok_falls != falls ? "LOST" : "kept");
            check(qualified === 1'b1 && ok_falls == falls && clk_ok === 1'b1, "pause_pair", message);
            if (ok_falls != falls)
                $display("pause_pair: %0s %0.3f us after the first pause began", message, (ok_fall - first_begin) / 1000.0);
            else
                $display("pause_pair: %0s", message);
        end
    endtask

    // Pauses in two windows in a row: the first at 0.6 of the tenth window,
    // the second 0.8 windows later
    task pause_next_window;
        input integer ppm;
        input real first;
        input real second;
        reg     qualified;
        integer falls;
        integer falls_between;
        real    first_begin;
        begin
            deadline = $realtime + 1.0e6;
            stop_high;
            clock_return(ppm);
            wait_for_rise(window_origin + 9 * WINDOW_RISES, 0.6 * WINDOW_RISES * divided_period);
            qualified = clk_ok;
            falls = ok_falls;
            pause_clock(first);
            first_begin = pause_begin;
            #(0.8 * WINDOW_RISES * divided_period - first);
            falls_between = ok_falls;
            pause_clock(second);
            #45000;
            $sformat(message, "%0d ppm, pauses of %0.0f and %0.0f ns %0.1f us apart: %0s", ppm, first, second,
                     (pause_begin - first_begin) / 1000.0,
                     qualified !== 1'b1 ? "unqualified" :
                     falls_between != falls ? "lost at the first" :
                     ok_falls == falls ? "NOT LOST" : "lost");
            check(qualified === 1'b1 && falls_between == falls && ok_falls > falls && ok_fall >= pause_begin,
                  "pause_next_window", message);
            if (ok_falls > falls)
                $display("pause_next_window: %0s %0.3f us after the second began", message, (ok_fall - pause_begin) / 1000.0);
            else
                $display("pause_next_window: %0s", message);
        end
    endtask

    // A stop at offset ns from the end of the eighth window after a return.
    // The two synchronizer flops, the edge register and clk_ok itself add up
    // to four reg cycles on top of the 99.
    task stop_at;
        input integer ppm;
        input real offset;
        reg     qualified;
        integer falls;
        real    after_stop;
        real    after_edge;
        begin
            deadline = $realtime + 1.0e6;
            stop_high;
            clock_return(ppm);
            wait_for_rise(window_origin + 8 * WINDOW_RISES, offset);
            qualified = clk_ok;
            falls = ok_falls;
            stop_clock;
            #3000;
            after_stop = ok_fall - t_stop;
            after_edge = ok_fall - last_divider_edge;
            $sformat(message, "%0d ppm, stop at %0.0f ns from a window end: %0s, %0.3f us on, divided edge %0.3f us",
                     ppm, t_stop - window_end,
                     qualified !== 1'b1 ? "unqualified" : ok_falls == falls ? "NOT LOST" : "lost",
                     after_stop / 1000.0, after_edge / 1000.0);
            check(qualified === 1'b1 && ok_falls == falls + 1 && clk_ok === 1'b0 && after_stop >= 1900.0 &&
                  after_edge >= 99.0 * REG_PERIOD && after_edge <= 103.0 * REG_PERIOD + 1.0, "stop_window", message);
            $display("stop_window: %0s", message);
        end
    endtask

    // Sweep values
    integer drift_ppm [0:2];
    real    pause_ns [0:13];
    integer trial;

    initial begin
        drift_ppm[0] = -3011;
        drift_ppm[1] = -1200;
        drift_ppm[2] = 3000;
        pause_ns[0] = 30.0;
        pause_ns[1] = 50.0;
        pause_ns[2] = 100.0;
        pause_ns[3] = 200.0;
        pause_ns[4] = 230.0;
        pause_ns[5] = 270.0;
        pause_ns[6] = 475.0;
        pause_ns[7] = 563.0;
        pause_ns[8] = 713.0;
        pause_ns[9] = 929.0;
        pause_ns[10] = 1275.0;
        pause_ns[11] = 1500.0;
        pause_ns[12] = 1774.0;
        pause_ns[13] = 1900.0;
    end

    always #10000
        if ($realtime > deadline) begin
            check(0, "timeout", "simulation ran out of time");
            check_done;
            $finish;
        end

    initial begin
        check_init;
        if (!$value$plusargs("suite=%s", suite))
            suite = "base";
        if (suite != "base") begin
            #1000;
            rst_pin_n = 1'b1;
            wait (reg_rst_n);
            start_clock(0.0);
            #130000;
            sys_run = 1'b0;
            run_sweep;
            check_done;
            $finish;
        end

        // Power-up: the divider runs while every reset is held
        #1000;
        sclk_run = 1'b1;
        edges_before = divider_edges;
        #2000;
        check(divider_edges > edges_before + 10 && !reg_rst_n, "power_up", "divider runs during reset");
        sclk_run = 1'b0;
        rst_pin_n = 1'b1;
        #20000;
        check(!clk_ok && !sclk_rst_n[0] && clk_lost, "power_up", "no clock: lost, domain held");
        start_clock(0.0);
        expect_qualified("power_up");
        check(sclk_release > ok_rise && sclk_release - ok_rise < 100.0, "power_up", "sclk reset released after qualification");
        check(sclk_release_gap < 0.5, "power_up", "released on an sclk edge");
        check(!clk_lost && lost_sys_fall > ok_rise && lost_sys_fall - ok_rise < 40.0, "power_up", "clk_lost cleared in sys");

        // Stop: lost 2 us after the last divider edge
        #(1234.5);
        stop_clock;
        #3000;
        check(!clk_ok, "stop", "stopped clock declared lost");
        check(ok_fall - last_divider_edge >= 2000.0 && ok_fall - t_stop <= 2200.0, "stop",
              "lost 2 us after the divider stopped");
        $display("stop: lost %0.3f us after the last divider edge, %0.3f us after the clock stopped",
                 (ok_fall - last_divider_edge) / 1000.0, (ok_fall - t_stop) / 1000.0);
        check(sclk_assert >= ok_fall && sclk_assert - ok_fall < 30.0, "stop", "sclk reset asserted without an sclk edge");
        check(clk_lost, "stop", "clk_lost in sys");
        edges_before = divider_edges;

        // Return within 1%
        #20000;
        start_clock(0.0075);
        expect_qualified("return_fast");
        stop_clock;
        #5000;
        start_clock(-0.0075);
        expect_qualified("return_slow");
        #50000;
        check(clk_ok, "return_slow", "stays qualified at -0.75%");

        // Beyond the window
        sclk_period = SCLK_NOMINAL / 1.02;
        expect_lost_within(45000.0, "off_2_fast");
        expect_never_qualified(300000.0, "off_2_fast");
        sclk_period = SCLK_NOMINAL;
        t_start = $realtime;
        expect_qualified("off_2_fast");
        sclk_period = SCLK_NOMINAL / 0.98;
        expect_lost_within(45000.0, "off_2_slow");
        expect_never_qualified(300000.0, "off_2_slow");
        stop_clock;
        #5000;
        start_clock(0.0125);
        expect_never_qualified(200000.0, "off_1_25");
        sclk_period = SCLK_NOMINAL;
        t_start = $realtime;
        expect_qualified("off_1_25");
        sclk_period = SCLK_NOMINAL / 0.9875;
        expect_lost_within(45000.0, "off_1_25");

        // Pauses shorter than 2 us
        sclk_period = SCLK_NOMINAL;
        t_start = $realtime;
        expect_qualified("pause");
        stop_clock;
        #1500;
        sclk_run = 1'b1;
        #200000;
        check(clk_ok && ok_fall < t_stop, "pause", "a single 1.5 us pause is tolerated");
        stop_clock;
        #1500;
        sclk_run = 1'b1;
        #8000;
        stop_clock;
        #1500;
        sclk_run = 1'b1;
        #1000;
        check(!clk_ok, "pause", "pauses in two windows in a row are a loss");
        t_start = $realtime;
        #60000;
        stop_clock;
        #1000;
        sclk_run = 1'b1;
        t_start = $realtime;
        expect_qualified("pause");

        // reg reset while qualified: qualification starts again
        #10000;
        rst_pin_n = 1'b0;
        edges_before = divider_edges;
        #2000;
        check(!clk_ok && !sclk_rst_n[0] && divider_edges > edges_before + 10, "reg_reset",
              "monitor reset, divider still running");
        rst_pin_n = 1'b1;
        wait (reg_rst_n);
        t_start = $realtime;
        expect_qualified("reg_reset");

        // Frequency limits: 0.77% is accepted, 1.2% rejected
        #10000;
        stop_clock;
        #5000;
        start_clock(0.0077);
        expect_qualified("freq_accept");
        #60000;
        check(clk_ok && ok_fall < ok_rise, "freq_accept", "stays qualified at +0.77%");
        stop_clock;
        #5000;
        start_clock(-0.0077);
        expect_qualified("freq_accept");
        #60000;
        check(clk_ok && ok_fall < ok_rise, "freq_accept", "stays qualified at -0.77%");
        stop_clock;
        #5000;
        start_clock(0.012);
        expect_never_qualified(200000.0, "freq_reject");
        stop_clock;
        #5000;
        start_clock(-0.012);
        expect_never_qualified(200000.0, "freq_reject");
        sclk_period = SCLK_NOMINAL;
        t_start = $realtime;
        expect_qualified("freq_reject");
        sclk_period = SCLK_NOMINAL / 1.012;
        expect_lost_within(45000.0, "freq_reject");
        sclk_period = SCLK_NOMINAL;
        t_start = $realtime;
        expect_qualified("freq_reject");
        sclk_period = SCLK_NOMINAL / 0.988;
        expect_lost_within(45000.0, "freq_reject");

        check(early_release == 0, "sclk_reset", "sensor domain held whenever the clock is lost");
        check_done;
        $finish;
    end

    // Drift, length and place turn over with every trial
    task run_sweep;
        begin
            if (suite == "pause_inside") begin
                for (trial = 0; trial < INSIDE_TRIALS; trial = trial + 1)
                    single_pause("pause_inside", drift_ppm[trial % 3], pause_ns[trial % 14],
                                 -(0.03 + 0.94 * ((trial * 0.618) - $floor(trial * 0.618)))
                                 * WINDOW_RISES * 16.0 * SCLK_NOMINAL);
            end else if (suite == "pause_end") begin
                for (trial = 0; trial < END_TRIALS; trial = trial + 1)
                    single_pause("pause_end", drift_ppm[trial % 3], pause_ns[trial % 14], -100.0 + 20.0 * (trial % 11));
            end else if (suite == "pause_pair") begin
                for (trial = 0; trial < 9; trial = trial + 1)
                    pause_pair(drift_ppm[trial % 3], trial % 2 ? 0.3 : 0.7, 1, -100.0 + 25.0 * trial);
                for (trial = 0; trial < 3; trial = trial + 1)
                    pause_pair(drift_ppm[trial % 3], 0.5, 0, -50.0 + 50.0 * trial);
                pause_next_window(drift_ppm[0], 1275.0, 929.0);
                pause_next_window(drift_ppm[1], 563.0, 1500.0);
                pause_next_window(drift_ppm[2], 1900.0, 713.0);
            end else if (suite == "stop_window") begin
                for (trial = 0; trial < 9; trial = trial + 1)
                    stop_at(drift_ppm[trial % 3], -100.0 + 25.0 * trial);
                for (trial = 0; trial < 5; trial = trial + 1)
                    stop_at(drift_ppm[trial % 3], -(0.05 + 0.225 * trial) * WINDOW_RISES * 16.0 * SCLK_NOMINAL);
            end else begin
                check(0, "suite", "unknown suite");
            end
        end
    endtask

endmodule

`default_nettype wire
