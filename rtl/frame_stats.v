`default_nettype none

// Frame statistics and compression curve update
//
// During the active passes we count L >> 6 of the even rows and even columns
// into a 64-bin histogram in one EBR, with a read-modify-write pipeline that
// forwards the previous sample's count. At pass H + 4 a small sequencer scans
// the bins for the three percentiles, clearing them as it goes, integrates the
// percentile state of a live frame, and derives the anchors, the two slopes
// (restoring division) and the 17 G nodes (shift-add products). The new curve
// and its anchors switch in at the next frame start.
module frame_stats (
    input  wire         sys_clk,
    input  wire         sys_rst_n,

    input  wire         pass_start,
    input  wire [9:0]   pass_t,
    input  wire         frame_start,
    input  wire         frame_live,

    input  wire         ill_start,
    input  wire         ill_en,
    input  wire [9:0]   ill_t,
    input  wire         ill_valid,
    input  wire [11:0]  ill_L,

    input  wire [9:0]   cfg_active_rows,
    input  wire [11:0]  cfg_out_lo,
    input  wire [11:0]  cfg_out_mid,
    input  wire [11:0]  cfg_out_hi,
    input  wire [2:0]   cfg_leak,

    output reg  [203:0] g_nodes = 204'd0,
    output reg  [11:0]  anchor_lo = 12'd640,
    output reg  [11:0]  anchor_mid = 12'd1280,
    output reg  [11:0]  anchor_hi = 12'd2048
);

    localparam [3:0] S_CLEAR  = 4'd0,
                     S_IDLE   = 4'd1,
                     S_READ   = 4'd2,
                     S_LOAD   = 4'd3,
                     S_ADD    = 4'd4,
                     S_FIND   = 4'd5,
                     S_DIFF   = 4'd6,
                     S_LEAK   = 4'd7,
                     S_STORE  = 4'd8,
                     S_ANCHOR = 4'd9,
                     S_SLOPE  = 4'd10,
                     S_DIVIDE = 4'd11,
                     S_NODE   = 4'd12,
                     S_MUL    = 4'd13,
                     S_CLAMP  = 4'd14,
                     S_CMP    = 4'd15;

    reg [3:0] state = S_CLEAR;
    reg [5:0] count = 6'd0;
    reg       joined = 1'b0;
    reg       initial_curve = 1'b1;
    reg       ready = 1'b0;

    // histogram samples, even columns of the bursts that carry even rows
    reg column_odd = 1'b0;

    always @(posedge sys_clk) begin
        if (ill_start)
            column_odd <= 1'b1;
        else if (ill_en)
            column_odd <= ~column_odd;
    end

    // only the row parity and the bin are needed
    wire unused_ill = &{1'b0, ill_t[9:1], ill_L[5:0]};

    wire sample = joined && ill_en && ill_valid && !ill_t[0] && (ill_start || !column_odd);

    // read-modify-write pipeline
    reg        sample_1 = 1'b0;
    reg [5:0]  bin_1 = 6'd0;
    reg        sample_2 = 1'b0;
    reg [5:0]  bin_2 = 6'd0;
    reg        sample_3 = 1'b0;
    reg [5:0]  bin_3 = 6'd0;
    reg [18:0] stored_3 = 19'd0;
    reg        last_valid = 1'b0;
    reg [5:0]  last_bin = 6'd0;
    reg [18:0] last_count = 19'd0;

    reg        write = 1'b0;
    reg [5:0]  write_bin = 6'd0;
    reg [18:0] write_count = 19'd0;

    wire [18:0] bin_count;
    wire [5:0]  read_bin = (state == S_IDLE) ? bin_1 : count;

    frame_stats_ram #(
        .WIDTH (19),
        .DEPTH (64),
        .ABITS (6)
    ) u_bins (
        .clk     (sys_clk),
        .wr_en   (write),
        .wr_addr (write_bin),
        .wr_data (write_count),
        .rd_addr (read_bin),
        .rd_data (bin_count)
    );

    // Samples are at least two cycles apart, so only the one just before can
    // still be in flight when a bin is read again.
    wire        forward = last_valid && last_bin == bin_3;
    wire [18:0] counted = (forward ? last_count : stored_3) + 19'd1;

    // percentile search, N = 640 ceil(H / 2)
    reg  [9:0]  trigger_row = 10'd4;
    reg         trigger = 1'b0;
    reg  [8:0]  half_rows = 9'd0;
    reg  [18:0] target_lo = 19'd0;
    reg  [18:0] target_mid = 19'd0;
    reg  [18:0] target_hi = 19'd0;
    reg  [18:0] total = 19'd0;
    reg  [1:0]  found = 2'd0;
    reg  [5:0]  bin_lo = 6'd63;
    reg  [5:0]  bin_mid = 6'd63;
    reg  [5:0]  bin_hi = 6'd63;

    wire [18:0] samples = {half_rows, 9'd0} + {2'b00, half_rows, 7'd0};
    wire [18:0] target = (found == 2'd0) ? target_lo : (found == 2'd1) ? target_mid : target_hi;
    wire        reached = found != 2'd3 && total >= target;

    // The comparison gets a state of its own, because its carry chain in
    // front of the scan control was the longest sys_clk path of the device.
    reg         reached_q = 1'b0;

    // Percentile state, Q5.7 times 16. The three levels and their bins rotate
    // through the update, so it always works on level_lo and bin_lo.
    reg  [15:0] level_lo = 16'd10240;
    reg  [15:0] level_mid = 16'd20480;
    reg  [15:0] level_hi = 16'd32768;
    reg         live = 1'b0;
    reg  [2:0]  leak_left = 3'd0;
    reg  signed [16:0] step = 17'sd0;

    // anchors
    reg  [12:0] point_lo = 13'd0;
    reg  [12:0] point_mid = 13'd0;
    reg  [12:0] point_hi = 13'd0;

    wire [12:0] mid_floor = point_lo + 13'd64;
    wire [12:0] hi_floor = point_mid + 13'd64;

    // Slopes: s = min(256, ((rise << 8) + (run >> 1)) // run), by restoring
    // division of the numerator's size. A falling rise makes a negative
    // numerator, dividend |rise| * 256 - run / 2, and rounds the quotient
    // toward minus infinity; below zero that dividend means a quotient of 0.
    reg         slope_sel = 1'b0;
    reg         negative = 1'b0;
    reg         vanish = 1'b0;
    reg  [12:0] divisor = 13'd0;
    reg  [13:0] remainder = 14'd0;
    reg  [20:0] quotient = 21'd0;
    reg  signed [14:0] slope_lo = 15'sd0;
    reg  signed [14:0] slope_hi = 15'sd0;

    reg  signed [12:0] rise = 13'sd0;
    reg  [12:0] run = 13'd0;

    wire [11:0] rise_top = slope_sel ? cfg_out_hi : cfg_out_mid;
    wire [11:0] rise_base = slope_sel ? cfg_out_mid : cfg_out_lo;
    wire [11:0] rise_size = rise[12] ? -rise[11:0] : rise[11:0];
    wire [11:0] half_run = run[12:1];
    wire [21:0] dividend = {2'b00, rise_size, 8'd0} + (rise[12] ? ~{10'd0, half_run} : {10'd0, half_run})
                           + {21'd0, rise[12]};
    wire [13:0] trial = {remainder[12:0], quotient[20]} - {1'b0, divisor};
    wire        clipped = quotient[20:9] != 12'd0 || (quotient[8] && quotient[7:0] != 8'd0);

    // Nodes: G_j = O_mid -/+ ((|A_mid - x_j| * s + 128) >> 8), clamped to
    // [O_lo, O_hi]. The product starts from 128 in the top half, which reaches
    // the bottom after the 13 shifts and so rounds it.
    reg  [4:0]  node = 5'd0;
    reg         below = 1'b0;
    reg  signed [16:0] upper = 17'sd0;
    reg  [12:0] lower = 13'd0;
    reg  signed [14:0] factor = 15'sd0;
    reg  signed [21:0] curve = 22'sd0;
    reg  [203:0] pending = 204'd0;

    wire signed [13:0] offset = $signed({1'b0, point_mid}) - $signed({1'b0, node, 8'd0});
    wire [12:0] offset_size = offset[13] ? -offset[12:0] : offset[12:0];
    wire signed [16:0] partial = upper + (lower[0] ? {{2{factor[14]}}, factor} : 17'sd0);
    wire signed [21:0] scaled = {upper, lower[12:8]};
    wire signed [21:0] middle = $signed({10'd0, cfg_out_mid});
    wire        under_lo = curve[21] || (curve[20:12] == 9'd0 && curve[11:0] < cfg_out_lo);
    wire        over_hi = !curve[21] && (curve[20:12] != 9'd0 || curve[11:0] > cfg_out_hi);
    wire [11:0] floor_lo = (cfg_out_lo > cfg_out_hi) ? cfg_out_hi : cfg_out_lo;
    wire [11:0] node_value = under_lo ? floor_lo : over_hi ? cfg_out_hi : curve[11:0];

    // The reset curve goes out as soon as it is computed. Later curves wait
    // for the frame start after the statistics that made them. Anchors are
    // at most 3,104 for illumination from the log path (l <= 2,944), so their
    // low 12 bits are the whole value.
    //
    // The anchors of the reset state are loaded in reset, not by the
    // sequencer's run of about 390 cycles, so that the first register read
    // after a reset sees them. The floors never act on the reset levels, so
    // these are the levels over 16.
    wire publish = sys_rst_n && ready && state == S_IDLE && (initial_curve || frame_start);

    always @(posedge sys_clk) begin
        trigger_row <= cfg_active_rows + 10'd4;
        trigger     <= pass_start && joined && pass_t == trigger_row;
    end

    always @(posedge sys_clk) begin
        if (!sys_rst_n) begin
            state         <= S_CLEAR;
            count         <= 6'd0;
            joined        <= 1'b0;
            initial_curve <= 1'b1;
            ready         <= 1'b0;
            sample_1      <= 1'b0;
            sample_2      <= 1'b0;
            sample_3      <= 1'b0;
            last_valid    <= 1'b0;
            write         <= 1'b0;
            level_lo      <= 16'd10240;
            level_mid     <= 16'd20480;
            level_hi      <= 16'd32768;
        end else begin
            if (frame_start)
                joined <= 1'b1;
            if (publish)
                initial_curve <= 1'b0;

            // accumulate
            sample_1 <= sample;
            bin_1    <= ill_L[11:6];
            sample_2 <= sample_1;
            bin_2    <= bin_1;
            sample_3 <= sample_2;
            bin_3    <= bin_2;
            stored_3 <= bin_count;

            write       <= sample_3;
            write_bin   <= bin_3;
            write_count <= counted;
            if (sample_3) begin
                last_valid <= 1'b1;
                last_bin   <= bin_3;
                last_count <= counted;
            end

            case (state)
                S_CLEAR: begin
                    write       <= 1'b1;
                    write_bin   <= count;
                    write_count <= 19'd0;
                    count       <= count + 6'd1;
                    if (count == 6'd63)
                        state <= S_ANCHOR;
                end

                S_IDLE: begin
                    count      <= 6'd0;
                    total      <= 19'd0;
                    found      <= 2'd0;
                    bin_lo     <= 6'd63;
                    bin_mid    <= 6'd63;
                    bin_hi     <= 6'd63;
                    half_rows  <= cfg_active_rows[9:1] + {8'd0, cfg_active_rows[0]};
                    target_lo  <= {6'd0, samples[18:6]};
                    target_mid <= {1'b0, samples[18:1]};
                    target_hi  <= samples - {6'd0, samples[18:6]};
                    live       <= frame_live;
                    if (trigger)
                        state <= S_READ;
                end

                // scan, one bin every four cycles, cleared behind the read
                S_READ: begin
                    last_valid <= 1'b0;
                    state      <= S_LOAD;
                end

                S_LOAD: state <= S_ADD;

                S_ADD: begin
                    total       <= total + stored_3;
                    write       <= 1'b1;
                    write_bin   <= count;
                    write_count <= 19'd0;
                    state       <= S_CMP;
                end

                S_CMP: begin
                    reached_q <= reached;
                    state     <= S_FIND;
                end

                S_FIND: begin
                    if (reached_q) begin
                        found <= found + 2'd1;
                        state <= S_CMP;
                        case (found)
                            2'd0:    bin_lo <= count;
                            2'd1:    bin_mid <= count;
                            default: bin_hi <= count;
                        endcase
                    end else if (count == 6'd63) begin
                        count <= 6'd0;
                        state <= live ? S_DIFF : S_ANCHOR;
                    end else begin
                        count <= count + 6'd1;
                        state <= S_READ;
                    end
                end

                // leaky integration of a live frame, P16 += ((p << 4) - P16) >> k
                S_DIFF: begin
                    step      <= $signed({1'b0, bin_lo, 10'd512}) - $signed({1'b0, level_lo});
                    leak_left <= cfg_leak;
                    state     <= S_LEAK;
                end

                S_LEAK: begin
                    if (leak_left == 3'd0) begin
                        state <= S_STORE;
                    end else begin
                        step      <= step >>> 1;
                        leak_left <= leak_left - 3'd1;
                    end
                end

                S_STORE: begin
                    level_lo  <= level_mid;
                    level_mid <= level_hi;
                    level_hi  <= level_lo + step[15:0];
                    bin_lo    <= bin_mid;
                    bin_mid   <= bin_hi;
                    count     <= count + 6'd1;
                    state     <= S_DIFF;
                    if (count[1:0] == 2'd2) begin
                        count <= 6'd0;
                        state <= S_ANCHOR;
                    end
                end

                // anchors over two cycles, then the two slopes
                S_ANCHOR: begin
                    count    <= 6'd1;
                    point_lo <= {1'b0, level_lo[15:4]};
                    if (count[0]) begin
                        point_mid <= ({1'b0, level_mid[15:4]} > mid_floor) ? {1'b0, level_mid[15:4]} : mid_floor;
                        count     <= 6'd0;
                        slope_sel <= 1'b0;
                        state     <= S_SLOPE;
                    end
                end

                S_SLOPE: begin
                    if (count == 6'd0) begin
                        point_hi <= ({1'b0, level_hi[15:4]} > hi_floor) ? {1'b0, level_hi[15:4]} : hi_floor;
                        count    <= 6'd1;
                    end else if (count == 6'd1) begin
                        rise  <= $signed({1'b0, rise_top}) - $signed({1'b0, rise_base});
                        run   <= slope_sel ? point_hi - point_mid : point_mid - point_lo;
                        count <= 6'd2;
                    end else begin
                        negative  <= rise[12];
                        vanish    <= dividend[21];
                        divisor   <= run;
                        remainder <= 14'd0;
                        quotient  <= dividend[20:0];
                        count     <= 6'd0;
                        state     <= S_DIVIDE;
                    end
                end

                S_DIVIDE: begin
                    if (count == 6'd21) begin
                        if (vanish)
                            factor <= 15'sd0;
                        else if (!negative)
                            factor <= clipped ? 15'sd256 : {6'd0, quotient[8:0]};
                        else
                            factor <= ~quotient[14:0] + {14'd0, remainder == 14'd0};
                        count <= 6'd0;
                        state <= S_NODE;
                    end else begin
                        count <= count + 6'd1;
                        if (!trial[13]) begin
                            remainder <= trial;
                            quotient  <= {quotient[19:0], 1'b1};
                        end else begin
                            remainder <= {remainder[12:0], quotient[20]};
                            quotient  <= {quotient[19:0], 1'b0};
                        end
                    end
                end

                // S_NODE stores the low slope and starts the high one, then
                // stores that and sets up each node product in turn
                S_NODE: begin
                    if (!slope_sel && count == 6'd0) begin
                        slope_lo  <= factor;
                        slope_sel <= 1'b1;
                        count     <= 6'd1;
                        state     <= S_SLOPE;
                    end else if (count == 6'd0) begin
                        slope_hi <= factor;
                        node     <= 5'd0;
                        count    <= 6'd1;
                    end else begin
                        below  <= !offset[13];
                        lower  <= offset_size;
                        upper  <= 17'sd128;
                        factor <= offset[13] ? slope_hi : slope_lo;
                        count  <= 6'd0;
                        state  <= S_MUL;
                    end
                end

                S_MUL: begin
                    if (count == 6'd13) begin
                        curve <= middle + (below ? ~scaled : scaled) + {21'd0, below};
                        state <= S_CLAMP;
                    end else begin
                        count <= count + 6'd1;
                        {upper, lower} <= {partial[16], partial, lower[12:1]};
                    end
                end

                S_CLAMP: begin
                    pending <= {node_value, pending[203:12]};
                    node    <= node + 5'd1;
                    count   <= 6'd1;
                    state   <= S_NODE;
                    if (node == 5'd16) begin
                        ready <= 1'b1;
                        state <= S_IDLE;
                    end
                end

                default: state <= S_IDLE;
            endcase
        end
    end

    always @(posedge sys_clk) begin
        if (publish)
            g_nodes <= pending;

        if (!sys_rst_n) begin
            anchor_lo  <= 12'd640;
            anchor_mid <= 12'd1280;
            anchor_hi  <= 12'd2048;
        end else if (publish) begin
            anchor_lo  <= point_lo[11:0];
            anchor_mid <= point_mid[11:0];
            anchor_hi  <= point_hi[11:0];
        end
    end

endmodule
