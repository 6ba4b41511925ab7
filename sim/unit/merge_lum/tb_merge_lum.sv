// merge and lum_log with behavioral exposure rings, driven by a pass schedule
`timescale 1ns / 1ps
`default_nettype none

module tb_merge_lum;

    localparam integer WORDS = 427;
    localparam integer COLUMNS = 1280;
    localparam integer MAX_WORDS = 1 << 20;
    localparam integer MAX_PASSES = 4096;
    localparam integer MAX_WRITES = 4096;
    localparam integer FIRST_PASS = 200;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    // schedule
    string  dir;
    integer period;
    integer passes;
    integer writes;

    integer p_frame_start [0:MAX_PASSES-1];
    integer p_t [0:MAX_PASSES-1];
    integer p_live [0:MAX_PASSES-1];
    integer p_rho_m [0:MAX_PASSES-1];
    integer p_rho_s [0:MAX_PASSES-1];
    integer p_t0 [0:MAX_PASSES-1];
    integer p_shift [0:MAX_PASSES-1];
    integer p_rows [0:MAX_PASSES-1];
    integer p_subst [0:MAX_PASSES-1];
    integer p_stall_word [0:MAX_PASSES-1];
    integer p_stall_len [0:MAX_PASSES-1];
    integer p_commit [0:MAX_PASSES-1];
    integer p_reset_at [0:MAX_PASSES-1];
    integer p_reset_len [0:MAX_PASSES-1];
    integer p_line [0:MAX_PASSES-1];
    integer p_limit [0:MAX_PASSES-1];
    integer p_motion [0:MAX_PASSES-1];

    integer w_pass [0:MAX_WRITES-1];
    integer w_offset [0:MAX_WRITES-1];
    integer w_addr [0:MAX_WRITES-1];
    integer w_data [0:MAX_WRITES-1];
    integer w_noise [0:MAX_WRITES-1];

    reg [35:0] l_words [0:MAX_WORDS-1];
    reg [35:0] m_words [0:MAX_WORDS-1];
    reg [35:0] s_words [0:MAX_WORDS-1];

    integer out_file;
    integer errors = 0;

    initial begin
        integer fd, code, k, lines;
        if (!$value$plusargs("dir=%s", dir))
            dir = ".";
        if (!$value$plusargs("period=%d", period))
            period = 2200;

        fd = $fopen({dir, "/passes.txt"}, "r");
        if (fd == 0) begin
            $display("ERROR: cannot open %s/passes.txt", dir);
            $finish;
        end
        passes = 0;
        lines = 0;
        while (!$feof(fd)) begin
            code = $fscanf(fd, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d\n",
                           p_frame_start[passes], p_t[passes], p_live[passes], p_rho_m[passes],
                           p_rho_s[passes], p_t0[passes], p_shift[passes], p_rows[passes],
                           p_subst[passes], p_stall_word[passes], p_stall_len[passes],
                           p_commit[passes], p_reset_at[passes], p_reset_len[passes], p_limit[passes],
                           p_motion[passes]);
            if (code == 16) begin
                p_line[passes] = (p_t[passes] < p_rows[passes]) ? lines : -1;
                if (p_t[passes] < p_rows[passes])
                    lines = lines + 1;
                passes = passes + 1;
            end else if (code > 0) begin
                $display("ERROR: passes.txt line %0d has %0d fields", passes + 1, code);
                $finish;
            end
        end
        $fclose(fd);

        writes = 0;
        fd = $fopen({dir, "/writes.txt"}, "r");
        if (fd != 0) begin
            while (!$feof(fd)) begin
                code = $fscanf(fd, "%d %d %d %d %d\n", w_pass[writes], w_offset[writes],
                               w_addr[writes], w_data[writes], w_noise[writes]);
                if (code == 5)
                    writes = writes + 1;
                else if (code > 0) begin
                    $display("ERROR: writes.txt line %0d has %0d fields", writes + 1, code);
                    $finish;
                end
            end
            $fclose(fd);
        end

        $readmemh({dir, "/l_words.hex"}, l_words);
        $readmemh({dir, "/m_words.hex"}, m_words);
        $readmemh({dir, "/s_words.hex"}, s_words);

        out_file = $fopen({dir, "/out.txt"}, "w");
        $fdisplay(out_file, "K %0d %0d", u_merge.LATENCY, u_lum.LATENCY);
        $display("%0d passes, %0d table writes, %0d lines", passes, writes, lines);
    end

    // device under test
    reg         rst_n = 1'b0;
    reg         pass_start = 1'b0;
    reg  [9:0]  pass_t = 10'd0;
    reg         pass_subst = 1'b0;
    reg  [8:0]  pass_limit = 9'd428;
    reg         frame_start = 1'b0;
    reg         frame_live = 1'b0;
    reg  [11:0] ratio_m = 12'd16;
    reg  [11:0] ratio_s = 12'd16;
    reg  [11:0] cfg_knee_t0 = 12'd3072;
    reg  [3:0]  cfg_knee_shift = 4'd9;
    reg  [9:0]  cfg_active_rows = 10'd16;
    reg         cfg_motion = 1'b0;
    reg         commit_apply = 1'b0;
    reg         tbl_wr_en = 1'b0;
    reg         tbl_wr_noise = 1'b0;
    reg  [9:0]  tbl_wr_addr = 10'd0;
    reg  [17:0] tbl_wr_data = 18'd0;
    wire        tbl_busy;
    wire        tbl_wr_dropped;

    wire        ring_rd_en;
    wire [8:0]  ring_rd_word;
    wire [2:0]  ring_l_slot;
    wire [2:0]  ring_m_slot;
    reg  [35:0] ring_l_data = 36'd0;
    reg  [35:0] ring_m_data = 36'd0;
    reg  [35:0] ring_s_data = 36'd0;
    reg  [8:0]  s_wr_count = 9'd0;

    wire        sub_start;
    wire [9:0]  sub_t;
    wire [11:0] sub_code;

    wire        rad_start, rad_en, rad_valid, rad_subst;
    wire [9:0]  rad_t;
    wire [11:0] rad_code;
    wire [11:0] frm_subst_count, frm_subst_first;

    wire        log_start, log_en, log_valid, ctr_valid;
    wire [9:0]  log_t;
    wire [11:0] log_val, ctr_code;

    merge #(
        .RESPONSE_INIT (`RESPONSE_HEX),
        .NOISE_INIT    (`NOISE_HEX)
    ) u_merge (
        .sys_clk         (clk),
        .sys_rst_n       (rst_n),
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
        .tbl_wr_dropped  (tbl_wr_dropped),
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

    lum_log #(
        .LOG_INIT (`LOG_HEX)
    ) u_lum (
        .sys_clk         (clk),
        .sys_rst_n       (rst_n),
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

    // cycle count and pass schedule
    integer cycle = 0;
    integer next_pass = 0;
    integer next_write = 0;
    integer current = -1;
    integer reset_left = 0;

    function automatic integer pass_cycle(input integer k);
        pass_cycle = FIRST_PASS + k * period;
    endfunction

    always @(posedge clk) begin
        cycle <= cycle + 1;
        pass_start   <= 1'b0;
        frame_start  <= 1'b0;
        commit_apply <= 1'b0;
        tbl_wr_en    <= 1'b0;

        if (cycle == 20)
            rst_n <= 1'b1;

        if (next_pass < passes && cycle == pass_cycle(next_pass)) begin
            current     <= next_pass;
            pass_start  <= 1'b1;
            pass_t      <= p_t[next_pass][9:0];
            pass_subst  <= p_subst[next_pass] != 0;
            pass_limit  <= p_limit[next_pass][8:0];
            if (p_frame_start[next_pass] != 0) begin
                frame_start     <= 1'b1;
                frame_live      <= p_live[next_pass] != 0;
                ratio_m         <= p_rho_m[next_pass][11:0];
                ratio_s         <= p_rho_s[next_pass][11:0];
                cfg_knee_t0     <= p_t0[next_pass][11:0];
                cfg_knee_shift  <= p_shift[next_pass][3:0];
                cfg_active_rows <= p_rows[next_pass][9:0];
                cfg_motion      <= p_motion[next_pass] != 0;
                commit_apply    <= p_commit[next_pass] != 0;
            end
            next_pass <= next_pass + 1;
        end

        // mid-pass reset
        if (current >= 0 && p_reset_at[current] >= 0 && cycle == pass_cycle(current) + p_reset_at[current]) begin
            rst_n      <= 1'b0;
            reset_left <= p_reset_len[current];
        end else if (reset_left > 1) begin
            reset_left <= reset_left - 1;
        end else if (reset_left == 1) begin
            reset_left <= 0;
            rst_n      <= 1'b1;
        end

        // table writes, offset -1 means the first cycle after a reset ends
        if (next_write < writes) begin
            if ((w_offset[next_write] >= 0 && cycle == pass_cycle(w_pass[next_write]) + w_offset[next_write]) ||
                (w_offset[next_write] < 0 && reset_left == 1 && current == w_pass[next_write])) begin
                tbl_wr_en    <= 1'b1;
                tbl_wr_noise <= w_noise[next_write] != 0;
                tbl_wr_addr  <= w_addr[next_write][9:0];
                tbl_wr_data  <= w_data[next_write][17:0];
                next_write  <= next_write + 1;
            end
        end

        if (next_pass >= passes && cycle > pass_cycle(passes) + 100) begin
            $fdisplay(out_file, "X %0d", errors);
            $fclose(out_file);
            $display("done at cycle %0d, %0d structural errors", cycle, errors);
            $finish;
        end
    end

    // table write outcome, a write is either taken or reported one cycle later
    integer write_index = 0;
    reg     write_pending = 1'b0;
    reg     busy_at_write = 1'b0;
    integer busy_rise = 0;

    always @(posedge clk) begin
        write_pending <= tbl_wr_en;
        busy_at_write <= tbl_busy || commit_apply;
        if (write_pending) begin
            $fdisplay(out_file, "W %0d %0d %0d", write_index, tbl_wr_dropped, busy_at_write);
            write_index <= write_index + 1;
        end else if (tbl_wr_dropped) begin
            $display("ERROR: tbl_wr_dropped without a write at cycle %0d", cycle);
            errors = errors + 1;
        end
        if (rst_n && tbl_busy && busy_rise == 0)
            busy_rise <= cycle;
        if (rst_n && !tbl_busy && busy_rise != 0) begin
            $fdisplay(out_file, "B %0d %0d", busy_rise, cycle - busy_rise);
            busy_rise <= 0;
        end
    end

    // L and M rings: slot t mod 5 is filled before its pass
    reg [35:0] l_slots [0:5*WORDS-1];
    reg [35:0] m_slots [0:5*WORDS-1];
    reg [35:0] s_line [0:WORDS-1];

    always @(posedge clk) begin
        integer j, slot;
        if (next_pass < passes && cycle == pass_cycle(next_pass) - 50 && p_line[next_pass] >= 0) begin
            slot = p_t[next_pass] % 5;
            for (j = 0; j < WORDS; j = j + 1) begin
                l_slots[slot * WORDS + j] = l_words[p_line[next_pass] * WORDS + j];
                m_slots[slot * WORDS + j] = m_words[p_line[next_pass] * WORDS + j];
            end
        end
    end

    // the rings answer two cycles after the read and hold the word until the
    // next read, like exposure_rings
    reg  [35:0] read_l = 36'd0;
    reg  [35:0] read_m = 36'd0;
    reg  [35:0] read_s = 36'd0;
    reg         read_valid = 1'b0;

    always @(posedge clk) begin
        read_valid <= 1'b0;
        if (ring_rd_en) begin
            if (ring_l_slot > 3'd4 || ring_m_slot > 3'd4 || ring_rd_word >= WORDS) begin
                $display("ERROR: ring read out of range slot %0d word %0d", ring_l_slot, ring_rd_word);
                errors = errors + 1;
            end else begin
                read_l     <= l_slots[ring_l_slot * WORDS + ring_rd_word];
                read_m     <= m_slots[ring_m_slot * WORDS + ring_rd_word];
                read_s     <= s_line[ring_rd_word];
                read_valid <= 1'b1;
            end
        end
        if (read_valid) begin
            ring_l_data <= read_l;
            ring_m_data <= read_m;
            ring_s_data <= read_s;
        end
    end

    // S ring writer: 0.75 words a cycle from 10 cycles before the pass, with
    // an optional stall at one word; the count crosses with 4 cycles of lag
    integer s_count = WORDS;
    integer s_credit = 0;
    integer s_stall_word = -1;
    integer s_stall_left = 0;
    integer s_row_line = -1;
    reg [8:0] s_lag [0:3];

    always @(posedge clk) begin
        if (next_pass < passes && cycle == pass_cycle(next_pass) - 10 && p_line[next_pass] >= 0) begin
            s_count      = 0;
            s_credit     = 0;
            s_stall_word = p_stall_word[next_pass];
            s_stall_left = p_stall_len[next_pass];
            s_row_line   = p_line[next_pass];
        end
        if (s_count < WORDS) begin
            if (s_count == s_stall_word && s_stall_left > 0) begin
                s_stall_left = s_stall_left - 1;
            end else begin
                s_credit = s_credit + 3;
                if (s_credit >= 4) begin
                    s_line[s_count] = s_words[s_row_line * WORDS + s_count];
                    s_count  = s_count + 1;
                    s_credit = s_credit - 4;
                end
            end
        end
        s_lag[0]   <= s_count[8:0];
        s_lag[1]   <= s_lag[0];
        s_lag[2]   <= s_lag[1];
        s_lag[3]   <= s_lag[2];
        s_wr_count <= s_lag[3];
    end

    // stream checks and dumps
    reg [11:0] rad_row [0:COLUMNS-1];
    reg        subst_row [0:COLUMNS-1];
    reg [11:0] log_row [0:COLUMNS-1];
    reg [11:0] ctr_row [0:COLUMNS-1];
    integer rad_column = -1;
    integer log_column = -1;
    integer rad_start_cycle = 0;
    integer rad_pass = -1;
    integer log_pass = -1;

    task automatic stream_error(input string what);
        $display("ERROR: %s at cycle %0d", what, cycle);
        errors = errors + 1;
    endtask

    always @(posedge clk) begin
        integer c;
        if (rst_n) begin
            if (rad_start) begin
                if (!rad_en)
                    stream_error("rad_start without rad_en");
                if (rad_column >= 0)
                    stream_error("rad_start inside a burst");
                if (cycle - pass_cycle(current) != u_merge.LATENCY + 1)
                    stream_error("rad_start off its latency");
                if (rad_t != p_t[current][9:0] || rad_valid != (p_t[current] < p_rows[current]))
                    stream_error("rad_t or rad_valid wrong");
                rad_pass = current;
                rad_start_cycle = cycle;
                rad_column = 0;
            end
            if (rad_en) begin
                if (rad_column < 0)
                    stream_error("rad_en without rad_start");
                else begin
                    rad_row[rad_column]   = rad_code;
                    subst_row[rad_column] = rad_subst;
                    rad_column = rad_column + 1;
                end
            end else if (rad_column > 0) begin
                if (rad_column != COLUMNS)
                    stream_error("rad burst length");
                if (rad_valid) begin
                    $fwrite(out_file, "R %0d %0d ", rad_pass, rad_t);
                    for (c = 0; c < COLUMNS; c = c + 1)
                        $fwrite(out_file, "%03x", rad_row[c]);
                    $fwrite(out_file, " ");
                    for (c = 0; c < COLUMNS; c = c + 1)
                        $fwrite(out_file, "%0d", subst_row[c]);
                    $fwrite(out_file, "\n");
                end
                rad_column = -1;
            end

            if (log_start) begin
                if (!log_en)
                    stream_error("log_start without log_en");
                if (cycle - rad_start_cycle != u_lum.LATENCY)
                    stream_error("log_start off its latency");
                if (log_t != rad_t)
                    stream_error("log_t wrong");
                if (log_valid != (log_t >= 1 && log_t <= cfg_active_rows))
                    stream_error("log_valid wrong");
                if (ctr_valid != (log_t >= 4 && log_t <= cfg_active_rows + 3))
                    stream_error("ctr_valid wrong");
                log_pass = rad_pass;
                log_column = 0;
            end
            if (log_en) begin
                if (log_column < 0)
                    stream_error("log_en without log_start");
                else begin
                    log_row[log_column] = log_val;
                    ctr_row[log_column] = ctr_code;
                    log_column = log_column + 1;
                end
            end else if (log_column > 0) begin
                if (log_column != COLUMNS)
                    stream_error("log burst length");
                if (log_valid || ctr_valid) begin
                    $fwrite(out_file, "L %0d %0d %0d %0d ", log_pass, log_t, log_valid, ctr_valid);
                    for (c = 0; c < COLUMNS; c = c + 1)
                        $fwrite(out_file, "%03x", log_row[c]);
                    $fwrite(out_file, " ");
                    for (c = 0; c < COLUMNS; c = c + 1)
                        $fwrite(out_file, "%03x", ctr_row[c]);
                    $fwrite(out_file, "\n");
                end
                log_column = -1;
            end
        end else begin
            rad_column = -1;
            log_column = -1;
        end
    end

    // status counters, sampled 8 cycles into every pass
    always @(posedge clk) begin
        if (current >= 0 && cycle == pass_cycle(current) + 8)
            $fdisplay(out_file, "S %0d %0d %0d", current, frm_subst_count, frm_subst_first);
    end

endmodule

`default_nettype wire
