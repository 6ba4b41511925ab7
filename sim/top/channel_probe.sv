// S ring assertion and substitution report, bound into every channel by the testbench
//
// We keep one bit per S ring word, set by the receiver's write and cleared when the next S
// line starts, and check every word that the merge reads. A word read before it was written
// must come out of the merge substituted, or black in a frame that is not live, and the
// harness fails the run on any other. Every merged row is also reported with its first
// substituted column.
module channel_probe (
    input wire       sclk,
    input wire       ring_wr_en,
    input wire [1:0] ring_wr_exposure,
    input wire [8:0] ring_wr_word,
    input wire [8:0] s_wr_gray,

    input wire       sys_clk,
    input wire       ring_rd_en,
    input wire [8:0] ring_rd_word,
    input wire       pass_start,
    input wire       frame_live,
    input wire       rad_start,
    input wire       rad_en,
    input wire [9:0] rad_t,
    input wire       rad_valid,
    input wire       rad_subst
);

    import "DPI-C" function void probe_hello(input string scope);
    import "DPI-C" function void probe_pass(input string scope, input int row, input int live, input int first,
                                            input int count, input int reads, input int unwritten);
    import "DPI-C" function void probe_fired(input string scope, input int row, input int column);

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

    // rad burst
    // The merge blanks a pixel when the frame is not live in the cycle before, so a pixel
    // is judged only when the frame was live over the last four cycles.
    logic [3:0]  live_seen = 4'd0;
    logic [10:0] column = 11'd0;
    logic        live_row = 1'b0;
    int          first = -1;
    int          count = 0;

    always @(posedge sys_clk) begin
        int c;
        int f;
        int n;
        live_seen <= {live_seen[2:0], frame_live};
        if (rad_en) begin
            c = rad_start ? 0 : int'(column);
            f = rad_start ? -1 : first;
            n = rad_start ? 0 : count;
            if (rad_start)
                live_row <= frame_live;
            if (rad_subst) begin
                if (f < 0)
                    f = c;
                n = n + 1;
            end
            if (rad_valid && unwritten[c / 3] && !rad_subst && &live_seen)
                probe_fired(scope, int'(rad_t), c);
            if (c == 1279 && rad_valid)
                probe_pass(scope, int'(rad_t), int'(rad_start ? frame_live : live_row), f, n, reads,
                           $countones(unwritten));
            column <= 11'(c + 1);
            first  <= f;
            count  <= n;
        end
    end

endmodule

bind hdr_channel channel_probe u_probe (
    .sclk             (sclk),
    .ring_wr_en       (ring_wr_en),
    .ring_wr_exposure (ring_wr_exposure),
    .ring_wr_word     (ring_wr_word),
    .s_wr_gray        (s_wr_gray),
    .sys_clk          (sys_clk),
    .ring_rd_en       (ring_rd_en),
    .ring_rd_word     (ring_rd_word),
    .pass_start       (pass_start),
    .frame_live       (frame_live),
    .rad_start        (rad_start),
    .rad_en           (rad_en),
    .rad_t            (rad_t),
    .rad_valid        (rad_valid),
    .rad_subst        (rad_subst)
);
