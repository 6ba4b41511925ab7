// S ring assertions, substitution and motion decision report, bound into every channel
//
// We keep one bit per S ring word, set by the receiver's write and cleared when the next S
// line starts, and check every word that the merge reads. A word read before it was written
// must come out of the merge substituted, or black in a frame that is not live. Every time
// the merge overtakes an S line, the receiver must hold that line's count and the overtake
// must come at the held word, unless the sensor clock paused during the line. Every merged
// row is reported with its first substituted column and the columns where the motion check
// fell back, and the harness fails the run on either assertion.
module channel_probe (
    input wire        sclk,
    input wire        ring_wr_en,
    input wire [1:0]  ring_wr_exposure,
    input wire [8:0]  ring_wr_word,
    input wire [8:0]  s_wr_gray,
    input wire        line_event,
    input wire [3:0]  line_kind,
    input wire        s_count_held,

    input wire        sys_clk,
    input wire        ring_rd_en,
    input wire [8:0]  ring_rd_word,
    input wire        pass_start,
    input wire [9:0]  pass_t,
    input wire        frame_live,
    input wire        row_marked,
    input wire        lm_short,
    input wire        s_overtaken,
    input wire        motion_fired,
    input wire        rad_start,
    input wire        rad_en,
    input wire [9:0]  rad_t,
    input wire        rad_valid,
    input wire        rad_subst
);

    import "DPI-C" function void probe_hello(input string scope);
    import "DPI-C" function void probe_pass(input string scope, input int row, input int live, input int first,
                                            input int count, input int reads, input int unwritten);
    import "DPI-C" function void probe_fired(input string scope, input int row, input int column);
    import "DPI-C" function void probe_decisions(input string scope, input int row, input int live, input int first,
                                                 input int fired, input string runs);
    import "DPI-C" function void probe_overtake(input string scope, input int row, input int word, input int count,
                                                input int held, input int paused);

    localparam LAST_WORD = 426;

    string scope;

    initial begin
        scope = $sformatf("%m");
        probe_hello(scope);
    end

    // words written since the S line started
    logic [LAST_WORD:0] written = '0;
    logic [8:0]         gray_seen = 9'd0;

    // The written count returns to zero at every S line start. An S line that is not
    // written leaves it at zero, so its first ring word clears the bits as well.
    always @(posedge sclk) begin
        logic [LAST_WORD:0] next;
        next = written;
        if (s_wr_gray == 9'd0 && gray_seen != 9'd0)
            next = '0;
        if (ring_wr_en && ring_wr_exposure == 2'd2 && ring_wr_word <= LAST_WORD) begin
            if (ring_wr_word == 9'd0)
                next = '0;
            next[ring_wr_word] = 1'b1;
        end
        written   <= next;
        gray_seen <= s_wr_gray;
    end

    // reads of the pass
    logic [LAST_WORD:0] unwritten = '0;
    int                 reads = 0;

    always @(posedge sys_clk) begin
        if (pass_start) begin
            unwritten <= '0;
            reads     <= 0;
        end else if (ring_rd_en && ring_rd_word <= LAST_WORD) begin
            reads <= reads + 1;
            if (!written[ring_rd_word])
                unwritten[ring_rd_word] <= 1'b1;
        end
    end

    // S line starts and sensor clock pauses
    // A start event with a good code and exposure S is the one that restarts the receiver's
    // count, so the serial number names the line whose count the merge compares.
    int s_line = 0;
    int sclk_edges = 0;

    always @(posedge sclk) begin
        sclk_edges <= sclk_edges + 1;
        if (line_event && line_kind == 4'b1100)
            s_line <= s_line + 1;
    end

    int edges_seen = 0;
    int quiet = 0;
    int paused_line = -1;

    always @(posedge sys_clk) begin
        quiet      <= (sclk_edges != edges_seen) ? 0 : quiet + 1;
        edges_seen <= sclk_edges;
        if (quiet > 8)
            paused_line <= s_line;
    end

    // overtake of an S line
    // s_overtaken rises one cycle after the read that found the count behind, and the read
    // word is held for two more cycles, so ring_rd_word still names it here.
    function automatic logic [8:0] from_gray(input logic [8:0] gray);
        logic [8:0] binary;
        binary[8] = gray[8];
        for (int i = 7; i >= 0; i--)
            binary[i] = binary[i + 1] ^ gray[i];
        return binary;
    endfunction

    logic overtaken_last = 1'b0;
    logic short_last = 1'b0;
    logic [9:0] pass_row = 10'd0;

    always @(posedge sys_clk) begin
        if (pass_start)
            pass_row <= pass_t;
        overtaken_last <= s_overtaken;
        short_last     <= lm_short;
        if (s_overtaken && !overtaken_last && !short_last && !row_marked && frame_live)
            probe_overtake(scope, int'(pass_row), int'(ring_rd_word), int'(from_gray(s_wr_gray)),
                           int'(s_count_held), int'(paused_line == s_line));
    end

    // motion decision
    // disagree8 leads the rad stream by four cycles.
    logic [3:0] fired_pipe = 4'd0;

    always @(posedge sys_clk)
        fired_pipe <= {fired_pipe[2:0], motion_fired};

    // rad burst
    // The merge blanks a pixel when the frame is not live in the cycle before, so a pixel
    // is judged only when the frame was live over the last four cycles.
    logic [3:0]  live_seen = 4'd0;
    logic [10:0] column = 11'd0;
    logic        live_row = 1'b0;
    int          first = -1;
    int          count = 0;
    int          fired = 0;
    int          run_start = -1;
    string       runs = "";

    always @(posedge sys_clk) begin
        int c;
        int f;
        int n;
        int k;
        int r;
        string text;
        live_seen <= {live_seen[2:0], frame_live};
        if (rad_en) begin
            c = rad_start ? 0 : int'(column);
            f = rad_start ? -1 : first;
            n = rad_start ? 0 : count;
            k = rad_start ? 0 : fired;
            r = rad_start ? -1 : run_start;
            text = rad_start ? "" : runs;
            if (rad_start)
                live_row <= frame_live;
            if (rad_subst) begin
                if (f < 0)
                    f = c;
                n = n + 1;
            end
            if (fired_pipe[3]) begin
                k = k + 1;
                if (r < 0)
                    r = c;
            end else if (r >= 0) begin
                text = {text, $sformatf(" %0d+%0d", r, c - r)};
                r = -1;
            end
            if (rad_valid && unwritten[c / 3] && !rad_subst && &live_seen)
                probe_fired(scope, int'(rad_t), c);
            if (c == 1279 && rad_valid) begin
                if (r >= 0)
                    text = {text, $sformatf(" %0d+%0d", r, 1280 - r)};
                probe_pass(scope, int'(rad_t), int'(rad_start ? frame_live : live_row), f, n, reads,
                           $countones(unwritten));
                probe_decisions(scope, int'(rad_t), int'(rad_start ? frame_live : live_row), f, k, text);
            end
            column    <= 11'(c + 1);
            first     <= f;
            count     <= n;
            fired     <= k;
            run_start <= r;
            runs      <= text;
        end
    end

endmodule

// Status snapshot assertion, bound into every channel
//
// A status read takes FRAME_COUNT and the anchors from one sys cycle, so the two must move in
// the same cycle. We compare every cycle with the one before: an anchor change without a
// FRAME_COUNT change fails, and so does a change of either, or of the active parameter set,
// that is not within two cycles of a frame start. The reset is asserted asynchronously, so a
// cycle is judged only when the reset is off at both of its edges.
module snapshot_probe (
    input wire         sys_clk,
    input wire         sys_rst_n,
    input wire         frame_start,
    input wire [15:0]  frame_count,
    input wire [35:0]  anchors,
    input wire [386:0] active_set
);

    import "DPI-C" function void snapshot_hello(input string scope);
    import "DPI-C" function void snapshot_change(input string scope, input int count_moved, input int anchors_moved,
                                                 input int active_moved, input int near_start, input int since_count,
                                                 input int count_before, input int count_after,
                                                 input longint anchors_before, input longint anchors_after);

    string scope;

    initial begin
        scope = $sformatf("%m");
        snapshot_hello(scope);
    end

    logic         armed = 1'b0;
    logic [1:0]   start_seen = 2'd0;
    logic [15:0]  count_last = 16'd0;
    logic [35:0]  anchors_last = 36'd0;
    logic [386:0] active_last = '0;
    int           since_count = 0;

    always @(posedge sys_clk) begin
        logic count_moved;
        logic anchors_moved;
        logic active_moved;
        count_moved   = frame_count != count_last;
        anchors_moved = anchors != anchors_last;
        active_moved  = active_set != active_last;
        if (armed && sys_rst_n && (count_moved || anchors_moved || active_moved))
            snapshot_change(scope, int'(count_moved), int'(anchors_moved), int'(active_moved),
                            int'(frame_start || start_seen != 2'd0), since_count, int'(count_last),
                            int'(frame_count), longint'(anchors_last), longint'(anchors));
        armed        <= sys_rst_n;
        start_seen   <= {start_seen[0], frame_start};
        count_last   <= frame_count;
        anchors_last <= anchors;
        active_last  <= active_set;
        since_count  <= count_moved ? 1 : since_count + 1;
    end

endmodule

// The netlist smoke test binds the channel probe to the synthesized nets itself, and leaves the
// snapshot probe out.
`ifndef SPUME_NETLIST
bind hdr_channel channel_probe u_probe (
    .sclk             (sclk),
    .ring_wr_en       (ring_wr_en),
    .ring_wr_exposure (ring_wr_exposure),
    .ring_wr_word     (ring_wr_word),
    .s_wr_gray        (s_wr_gray),
    .line_event       (line_event),
    .line_kind        (line_info[3:0]),
    .s_count_held     (s_count_held),
    .sys_clk          (sys_clk),
    .ring_rd_en       (ring_rd_en),
    .ring_rd_word     (ring_rd_word),
    .pass_start       (pass_start),
    .pass_t           (pass_t),
    .frame_live       (frame_live),
    .row_marked       (u_merge.row_marked),
    .lm_short         (u_merge.lm_short),
    .s_overtaken      (u_merge.s_overtaken),
    .motion_fired     (u_merge.disagree8),
    .rad_start        (rad_start),
    .rad_en           (rad_en),
    .rad_t            (rad_t),
    .rad_valid        (rad_valid),
    .rad_subst        (rad_subst)
);

bind hdr_channel snapshot_probe u_snapshot (
    .sys_clk     (sys_clk),
    .sys_rst_n   (sys_rst_n),
    .frame_start (frame_start),
    .frame_count (frame_count),
    .anchors     ({anchor_hi, anchor_mid, anchor_lo}),
    .active_set  ({cfg_motion, cfg_curve_c, cfg_frame_rows, cfg_active_rows, cfg_tick_window, cfg_row_period,
                   cfg_line_offset, cfg_leak, cfg_out_hi, cfg_out_mid, cfg_out_lo, cfg_dark_t, cfg_det_t3,
                   cfg_det_t2, cfg_det_t1, cfg_knee_shift, cfg_knee_t0})
);
`endif
