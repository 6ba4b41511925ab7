// Exposure merge: response lookup, ratio scaling, knee blend, motion check,
// radiance code
//
// Every pass reads ring word j of the L and M slot t mod 5 and of the S ring
// every third cycle from the cycle after pass_start, and unpacks the three
// pixels of each word into one pixel a cycle. Each pixel goes through three
// response lookups, two ratio multiplies and the blend multiply, and leaves as
// a radiance code on the rad stream LATENCY cycles after pass_start. With the
// motion check on, a pixel whose blend pair differs by more than the noise
// table allows takes the radiance of its shortest unsaturated exposure instead.
//
// We substitute from the first word that the S writer has not reached, from
// the end of a short L or M line, or from pixel 0 when the flywheel marks the
// row, with the code of row t - 2,
// which lum_log reads ahead for us: we pulse sub_start, and lum_log drives
// sub_code with column c of row t - 2 exactly SUB_LATENCY + c cycles later,
// which is one cycle before rad_code of column c leaves. SUB_LATENCY must
// match lum_log's and be at most 9.
`default_nettype none

module merge #(
    parameter RESPONSE_INIT = "model/tables/response.hex",
    parameter NOISE_INIT = "model/tables/noise.hex",
    parameter SUB_LATENCY = 5
) (
    input  wire        sys_clk,
    input  wire        sys_rst_n,

    // pass control
    input  wire        pass_start,
    input  wire [9:0]  pass_t,
    input  wire        pass_subst,
    input  wire [8:0]  pass_limit,
    input  wire        frame_start,
    input  wire        frame_live,
    input  wire [11:0] ratio_m,
    input  wire [11:0] ratio_s,

    // active configuration
    input  wire [11:0] cfg_knee_t0,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]  cfg_knee_shift,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [9:0]  cfg_active_rows,
    input  wire        cfg_motion,
    input  wire        commit_apply,
    input  wire        tbl_wr_en,
    input  wire        tbl_wr_noise,
    input  wire [9:0]  tbl_wr_addr,
    input  wire [17:0] tbl_wr_data,
    output wire        tbl_busy,
    output wire        tbl_wr_dropped,

    // exposure rings
    output reg         ring_rd_en = 1'b0,
    output reg  [8:0]  ring_rd_word = 9'd0,
    output reg  [2:0]  ring_l_slot = 3'd0,
    output wire [2:0]  ring_m_slot,
    input  wire [35:0] ring_l_data,
    input  wire [35:0] ring_m_data,
    input  wire [35:0] ring_s_data,
    input  wire [8:0]  s_wr_count,

    // row t - 2 from lum_log
    output reg         sub_start = 1'b0,
    output reg  [9:0]  sub_t = 10'd0,
    input  wire [11:0] sub_code,

    // rad stream
    output reg         rad_start = 1'b0,
    output reg         rad_en = 1'b0,
    output reg  [9:0]  rad_t = 10'd0,
    output reg         rad_valid = 1'b0,
    output reg  [11:0] rad_code = 12'd0,
    output reg         rad_subst = 1'b0,

    // status
    output reg  [11:0] frm_subst_count = 12'd0,
    output reg  [11:0] frm_subst_first = 12'hFFF
);

    // Pixel 0 sits in the unpack registers 3 cycles after pass_start and
    // the datapath below adds 12.
    localparam UNPACK = 4;
    localparam STAGES = 12;
    /* verilator lint_off UNUSEDPARAM */
    localparam LATENCY = UNPACK + STAGES;
    /* verilator lint_on UNUSEDPARAM */
    localparam LAST_WORD = 426;
    localparam LAST_COLUMN = 1279;

    // Residues by table, since % builds a divider from carry chains
    function [2:0] residue5;
        input [4:0] value;
        begin
            case (value)
                5'd0, 5'd5, 5'd10, 5'd15, 5'd20, 5'd25, 5'd30: residue5 = 3'd0;
                5'd1, 5'd6, 5'd11, 5'd16, 5'd21, 5'd26, 5'd31: residue5 = 3'd1;
                5'd2, 5'd7, 5'd12, 5'd17, 5'd22, 5'd27:        residue5 = 3'd2;
                5'd3, 5'd8, 5'd13, 5'd18, 5'd23, 5'd28:        residue5 = 3'd3;
                default:                                       residue5 = 3'd4;
            endcase
        end
    endfunction

    // 32 is 2 mod 5
    function [2:0] mod5;
        input [9:0] value;
        reg [2:0] high;
        reg [2:0] low;
        begin
            high = residue5(value[9:5]);
            low  = residue5(value[4:0]);
            mod5 = residue5({high, 1'b0} + {2'b00, low});
        end
    endfunction

    // pass registers
    reg [9:0] row = 10'd0;
    reg       row_valid = 1'b0;
    reg       row_marked = 1'b0;
    reg [8:0] row_limit = 9'd0;
    reg       row_top = 1'b0;
    reg       live = 1'b0;

    always @(posedge sys_clk) begin
        if (pass_start) begin
            row        <= pass_t;
            row_valid  <= pass_t < cfg_active_rows;
            row_marked <= pass_subst;
            row_limit  <= pass_limit;
            row_top    <= pass_t < 10'd2;
        end
        live <= frame_live;
    end

    // frame constants
    reg [11:0] knee_t0 = 12'd0;
    reg [1:0]  knee_shift = 2'd0;
    reg [12:0] knee_end = 13'd0;
    reg        motion = 1'b0;

    // Only knee shifts 8 to 11 are defined, so the low two bits carry the
    // whole shift.
    always @(posedge sys_clk) begin
        knee_t0    <= cfg_knee_t0;
        knee_shift <= cfg_knee_shift[1:0];
        knee_end   <= {1'b0, knee_t0} + (13'd256 << knee_shift);
        motion     <= cfg_motion;
    end

    // ring read sequencer
    reg       reading = 1'b0;
    reg [1:0] read_phase = 2'd0;
    reg       issue = 1'b0;
    reg       issue_late = 1'b0;
    reg       load = 1'b0;

    always @(posedge sys_clk) begin
        if (!sys_rst_n) begin
            reading    <= 1'b0;
            issue      <= 1'b0;
            ring_rd_en <= 1'b0;
        end else begin
            issue      <= 1'b0;
            ring_rd_en <= 1'b0;
            if (pass_start) begin
                reading      <= 1'b1;
                read_phase   <= 2'd0;
                issue        <= 1'b1;
                ring_rd_en   <= pass_t < cfg_active_rows;
                ring_rd_word <= 9'd0;
                ring_l_slot  <= mod5(pass_t);
            end else if (reading) begin
                read_phase <= (read_phase == 2'd2) ? 2'd0 : read_phase + 2'd1;
                if (read_phase == 2'd2) begin
                    if (ring_rd_word == LAST_WORD[8:0]) begin
                        reading <= 1'b0;
                    end else begin
                        issue        <= 1'b1;
                        ring_rd_en   <= row_valid;
                        ring_rd_word <= ring_rd_word + 9'd1;
                    end
                end
            end
        end
        // ring data leaves the rings' output registers two cycles after the read
        issue_late <= issue;
        load       <= issue_late;
    end

    assign ring_m_slot = ring_l_slot;

    // Overtake check, and the end of a short L or M line. row_missing holds
    // from the first word of the row that is not to be used.
    reg [8:0] s_written = 9'd0;
    reg       s_overtaken = 1'b0;
    reg       lm_short = 1'b0;
    wire      row_missing = s_overtaken || lm_short;

    always @(posedge sys_clk) begin
        s_written <= s_wr_count;
        if (pass_start) begin
            s_overtaken <= 1'b0;
            lm_short    <= 1'b0;
        end else if (ring_rd_en) begin
            if (ring_rd_word >= s_written)
                s_overtaken <= 1'b1;
            if (ring_rd_word >= row_limit)
                lm_short <= 1'b1;
        end
    end

    // Unpack. The rings hold each word for the three cycles of its pixels, so
    // the field select reads their outputs and only the pixel is registered.
    reg [2:0]  field = 3'd0;
    reg [11:0] x_l = 12'd0;
    reg [11:0] x_m = 12'd0;
    reg [11:0] x_s = 12'd0;
    reg        word_missing = 1'b0;

    function [11:0] unpack;
        input [2:0] select;
        input [35:0] word;
        begin
            unpack = ({12{select[0]}} & word[11:0]) | ({12{select[1]}} & word[23:12]) |
                     ({12{select[2]}} & word[35:24]);
        end
    endfunction

    always @(posedge sys_clk) begin
        field <= issue_late ? 3'b001 : {field[1:0], field[2]};
        x_l   <= unpack(field, ring_l_data);
        x_m   <= unpack(field, ring_m_data);
        x_s   <= unpack(field, ring_s_data);
        if (load)
            word_missing <= row_missing;
    end

    // column burst at the unpack stage
    reg [UNPACK-1:0] start_delay = {UNPACK{1'b0}};
    reg              x_en = 1'b0;
    reg [10:0]       x_column = 11'd0;
    wire             x_last = x_en && x_column == LAST_COLUMN[10:0];

    always @(posedge sys_clk) begin
        if (!sys_rst_n) begin
            start_delay <= {UNPACK{1'b0}};
            x_en        <= 1'b0;
        end else begin
            start_delay <= {start_delay[UNPACK-2:0], pass_start};
            if (start_delay[UNPACK-2]) begin
                x_en     <= 1'b1;
                x_column <= 11'd0;
            end else if (x_en) begin
                x_column <= x_column + 11'd1;
                if (x_last)
                    x_en <= 1'b0;
            end
        end
    end

    wire x_first = start_delay[UNPACK-1];

    // response and noise lookup
    wire [17:0] entry_l;
    wire [17:0] entry_m;
    wire [17:0] entry_s;
    wire [3:0]  entry_n;
    wire        low0 = {1'b0, x_l} < knee_end;
    reg  [9:0]  noise_index = 10'd0;

    always @(posedge sys_clk)
        noise_index <= low0 ? x_m[11:2] : x_s[11:2];

    merge_table #(.INIT(RESPONSE_INIT), .NOISE_INIT(NOISE_INIT)) u_table (
        .clk          (sys_clk),
        .rst_n        (sys_rst_n),
        .l_index      (x_l[11:2]),
        .m_index      (x_m[11:2]),
        .s_index      (x_s[11:2]),
        .n_index      (noise_index),
        .l_entry      (entry_l),
        .m_entry      (entry_m),
        .s_entry      (entry_s),
        .n_entry      (entry_n),
        .commit_apply (commit_apply),
        .wr_en        (tbl_wr_en),
        .wr_noise     (tbl_wr_noise),
        .wr_addr      (tbl_wr_addr),
        .wr_data      (tbl_wr_data),
        .busy         (tbl_busy),
        .wr_dropped   (tbl_wr_dropped)
    );

    // S * f in logic, or synthesis spends a multiplier on it
    function [15:0] slope_step;
        input [2:0] slope;
        input [1:0] frac;
        begin
            slope_step = (frac[0] ? {13'd0, slope} : 16'd0) + (frac[1] ? {12'd0, slope, 1'b0} : 16'd0);
        end
    endfunction

    reg [1:0] frac_l1 = 2'd0, frac_m1 = 2'd0, frac_s1 = 2'd0;
    reg [1:0] frac_l2 = 2'd0, frac_m2 = 2'd0, frac_s2 = 2'd0;
    reg [15:0] exp_l3 = 16'd0;

    wire [15:0] exp_m2 = {1'b0, entry_m[17:3]} + slope_step(entry_m[2:0], frac_m2);
    wire [15:0] exp_s2 = {1'b0, entry_s[17:3]} + slope_step(entry_s[2:0], frac_s2);

    always @(posedge sys_clk) begin
        frac_l1 <= x_l[1:0];
        frac_m1 <= x_m[1:0];
        frac_s1 <= x_s[1:0];
        frac_l2 <= frac_l1;
        frac_m2 <= frac_m1;
        frac_s2 <= frac_s1;
        // E_q,L + 2, so R_L needs no rounding adder of its own
        exp_l3  <= {1'b0, entry_l[17:3]} + (slope_step(entry_l[2:0], frac_l2) + 16'd2);
    end

    // Knee weight. A weight of 256 or more shows as a one above bit 7 of the
    // shifted difference, so the top clamp needs no comparator.
    reg signed [12:0] diff_l1 = 13'sd0, diff_m1 = 13'sd0;
    reg               low1 = 1'b0;
    reg [8:0]         alpha2 = 9'd0, alpha3 = 9'd0, alpha4 = 9'd0, alpha5 = 9'd0;
    reg               low2 = 1'b0, low3 = 1'b0;

    wire [12:0] weight1 = low1 ? diff_l1 : diff_m1;
    wire [11:0] scaled1 = weight1[11:0] >> knee_shift;

    always @(posedge sys_clk) begin
        diff_l1 <= $signed({1'b0, x_l}) - $signed({1'b0, knee_t0});
        diff_m1 <= $signed({1'b0, x_m}) - $signed({1'b0, knee_t0});
        low1    <= low0;
        if (weight1[12])
            alpha2 <= 9'd0;
        else if (scaled1[11:8] != 4'd0)
            alpha2 <= 9'd256;
        else
            alpha2 <= {1'b0, scaled1[7:0]};
        low2   <= low1;
        alpha3 <= alpha2;
        low3   <= low2;
    end

    // Fallback exposure: the first of S, M and L below full scale, else S.
    // The select is {take M, take L}.
    wire       full_l0 = x_l[11:1] == 11'h7FF;
    wire       full_m0 = x_m[11:1] == 11'h7FF;
    wire       full_s0 = x_s[11:1] == 11'h7FF;
    reg  [1:0] fall1 = 2'd0, fall2 = 2'd0, fall3 = 2'd0, fall4 = 2'd0, fall5 = 2'd0;

    always @(posedge sys_clk) begin
        fall1 <= {full_s0 && !full_m0, full_s0 && full_m0 && !full_l0};
        fall2 <= fall1;
        fall3 <= fall2;
        fall4 <= fall3;
        fall5 <= fall4;
    end

    // noise entry {floor, shift} from stage 2
    reg [3:0] noise3 = 4'd0, noise4 = 4'd0, noise5 = 4'd0, noise6 = 4'd0;

    always @(posedge sys_clk) begin
        noise3 <= entry_n;
        noise4 <= noise3;
        noise5 <= noise4;
        noise6 <= noise5;
    end

    // ratio scaling
    // The multipliers hold E_q and the ratio in their operand registers
    // (stage 3) and the product in their output register (stage 4).
    wire [35:0] full_m4;
    wire [35:0] full_s4;

    dsp_mult u_scale_m (
        .clk     (sys_clk),
        .a       ({2'd0, exp_m2}),
        .b       ({6'd0, ratio_m}),
        .product (full_m4)
    );

    dsp_mult u_scale_s (
        .clk     (sys_clk),
        .a       ({2'd0, exp_s2}),
        .b       ({6'd0, ratio_s}),
        .product (full_s4)
    );

    wire [27:0] prod_m4 = full_m4[27:0];
    wire [27:0] prod_s4 = full_s4[27:0];

    reg [13:0] rad_l4 = 14'd0;
    reg [21:0] rad_l5 = 22'd0, rad_m5 = 22'd0, rad_s5 = 22'd0;
    reg        low4 = 1'b0, low5 = 1'b0;

    // rounding bits
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_full4 = ^{full_m4[35:28], full_s4[35:28], exp_l3[1:0]};
    wire [27:0] round_m4 = prod_m4 + 28'd32;
    wire [27:0] round_s4 = prod_s4 + 28'd32;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge sys_clk) begin
        rad_l4  <= exp_l3[15:2];
        rad_l5  <= {8'd0, rad_l4};
        rad_m5  <= round_m4[27:6];
        rad_s5  <= round_s4[27:6];
        low4    <= low3;
        low5    <= low4;
        alpha4  <= alpha3;
        alpha5  <= alpha4;
    end

    // Pair and common shift. The blend multiplier takes alpha << s, so the
    // product comes out already scaled by 2^s.
    reg  [21:0] rad_a6 = 22'd0, rad_b6 = 22'd0, fall_rad6 = 22'd0;
    reg  [2:0]  shift6 = 3'd0;
    reg  [13:0] weight6 = 14'd0;
    reg         full6 = 1'b0;
    reg  [7:0]  floor6 = 8'd0;
    reg  [2:0]  shift5;
    wire [4:0]  top5 = low5 ? (rad_l5[21:17] | rad_m5[21:17]) : (rad_m5[21:17] | rad_s5[21:17]);

    always @(*) begin
        casez (top5)
            5'b1????: shift5 = 3'd5;
            5'b01???: shift5 = 3'd4;
            5'b001??: shift5 = 3'd3;
            5'b0001?: shift5 = 3'd2;
            5'b00001: shift5 = 3'd1;
            default:  shift5 = 3'd0;
        endcase
    end

    always @(posedge sys_clk) begin
        rad_a6    <= low5 ? rad_l5 : rad_m5;
        rad_b6    <= low5 ? rad_m5 : rad_s5;
        fall_rad6 <= fall5[1] ? rad_m5 : fall5[0] ? rad_l5 : rad_s5;
        shift6    <= shift5;
        weight6   <= {5'd0, alpha5} << shift5;
        full6     <= alpha5[8];
        floor6    <= low5 ? ratio_m[11:4] : ratio_s[11:4];
    end

    // Blend. The multiplier holds d and alpha << s in its operand registers
    // (stage 7) and their product in its output register (stage 8). With
    // alpha = 256 the sum is R_b above bit s and R_a below it, so only the low
    // five bits of R_b travel on.
    reg  [21:0] rad_a7 = 22'd0, rad_a8 = 22'd0;
    reg  [4:0]  low_b7 = 5'd0, low_b8 = 5'd0;
    reg  [4:0]  mask7 = 5'd0, mask8 = 5'd0;
    reg         full7 = 1'b0, full8 = 1'b0;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [21:0] scaled_a6 = rad_a6 >> shift6;
    wire [21:0] scaled_b6 = rad_b6 >> shift6;
    wire signed [35:0] prod8;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [17:0] diff6 = $signed({1'b0, scaled_b6[16:0]}) - $signed({1'b0, scaled_a6[16:0]});

    dsp_mult u_blend (
        .clk     (sys_clk),
        .a       (diff6),
        .b       ({4'd0, weight6}),
        .product (prod8)
    );

    wire [21:0] mixed8 = rad_a8 + (prod8[29:8] & ~{17'd0, mask8});
    wire [4:0]  keep8 = full8 ? mask8 : 5'd0;

    always @(posedge sys_clk) begin
        rad_a7 <= rad_a6;
        low_b7 <= rad_b6[4:0];
        mask7  <= ~(5'b11111 << shift6);
        full7  <= full6;

        rad_a8 <= rad_a7;
        low_b8 <= low_b7;
        mask8  <= mask7;
        full8  <= full7;
    end

    // Motion check. The threshold is T = (8 B) >> m, and |d| > T is one sum:
    // for d >= 0 it is d - T - 1 >= 0, for d < 0 it is d + T < 0. A threshold
    // of 2^17 or more can never be passed. The floor select follows the base
    // register because in front of it synthesis built the R_b shifter twice.
    reg signed [17:0] diff7 = 18'sd0;
    reg        [16:0] base7 = 17'd0;
    reg               floor7 = 1'b0;
    reg        [7:0]  floor_base7 = 8'd0;
    reg        [2:0]  noise_shift7 = 3'd0;
    reg        [21:0] fall_rad7 = 22'd0, fall_rad8 = 22'd0;
    reg               disagree8 = 1'b0;

    wire       [16:0] threshold_base7 = floor7 ? {9'd0, floor_base7} : base7;
    wire       [19:0] threshold7 = {threshold_base7, 3'd0} >> noise_shift7;
    wire       [18:0] bound7 = diff7[17] ? {2'b00, threshold7[16:0]} : {2'b11, ~threshold7[16:0]};
    /* verilator lint_off UNUSEDSIGNAL */
    wire       [18:0] sum7 = {diff7[17], diff7} + bound7;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge sys_clk) begin
        diff7        <= diff6;
        base7        <= scaled_b6[16:0];
        floor7       <= noise6[3];
        floor_base7  <= floor6;
        noise_shift7 <= noise6[2:0];
        fall_rad7    <= fall_rad6;

        disagree8 <= motion && threshold7[19:17] == 3'd0 && (diff7[17] ^ !sum7[18]);
        fall_rad8 <= fall_rad7;
    end

    // blend or fallback
    reg [21:0] rad9 = 22'd0;

    always @(posedge sys_clk)
        rad9 <= disagree8 ? fall_rad8 : {mixed8[21:5], (keep8 & low_b8) | (~keep8 & mixed8[4:0])};

    // radiance code
    reg [21:0] rad10 = 22'd0;
    reg [3:0]  exponent10 = 4'd0;
    reg [8:0]  mant11 = 9'd0;
    reg [3:0]  exponent11 = 4'd0;
    reg [7:0]  exact11 = 8'd0;

    wire [22:0] doubled10 = {rad10, 1'b0};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [22:0] aligned10 = doubled10 >> (exponent10 - 4'd1);
    /* verilator lint_on UNUSEDSIGNAL */
    wire [8:0]  rounded11 = {1'b0, mant11[8:1]} + {8'd0, mant11[0]};
    wire [11:0] code11 = (exponent11 == 4'd0) ? {4'd0, exact11}
                       : {exponent11 + {3'd0, rounded11[8]}, rounded11[7:0]};

    always @(posedge sys_clk) begin
        rad10 <= rad9;
        casez (rad9[21:8])
            14'b1?????????????: exponent10 <= 4'd14;
            14'b01????????????: exponent10 <= 4'd13;
            14'b001???????????: exponent10 <= 4'd12;
            14'b0001??????????: exponent10 <= 4'd11;
            14'b00001?????????: exponent10 <= 4'd10;
            14'b000001????????: exponent10 <= 4'd9;
            14'b0000001???????: exponent10 <= 4'd8;
            14'b00000001??????: exponent10 <= 4'd7;
            14'b000000001?????: exponent10 <= 4'd6;
            14'b0000000001????: exponent10 <= 4'd5;
            14'b00000000001???: exponent10 <= 4'd4;
            14'b000000000001??: exponent10 <= 4'd3;
            14'b0000000000001?: exponent10 <= 4'd2;
            14'b00000000000001: exponent10 <= 4'd1;
            default:            exponent10 <= 4'd0;
        endcase

        mant11     <= aligned10[8:0];
        exponent11 <= exponent10;
        exact11    <= rad10[7:0];
    end

    // pixel flags down the datapath
    reg [STAGES:1] en_pipe = {STAGES{1'b0}};
    reg [STAGES:1] first_pipe = {STAGES{1'b0}};
    reg [STAGES:1] subst_pipe = {STAGES{1'b0}};

    always @(posedge sys_clk) begin
        if (!sys_rst_n) begin
            en_pipe    <= {STAGES{1'b0}};
            first_pipe <= {STAGES{1'b0}};
        end else begin
            en_pipe    <= {en_pipe[STAGES-1:1], x_en};
            first_pipe <= {first_pipe[STAGES-1:1], x_first};
        end
        subst_pipe <= {subst_pipe[STAGES-1:1], row_marked | word_missing};
    end

    // substitution and output
    wire substitute = subst_pipe[STAGES-1] && row_valid && live;
    wire blank = !row_valid || !live || (substitute && row_top);

    always @(posedge sys_clk) begin
        if (!sys_rst_n) begin
            sub_start <= 1'b0;
            rad_start <= 1'b0;
            rad_en    <= 1'b0;
        end else begin
            sub_start <= first_pipe[STAGES-2-SUB_LATENCY];
            rad_start <= first_pipe[STAGES-1];
            rad_en    <= en_pipe[STAGES-1];
        end
        if (first_pipe[STAGES-2-SUB_LATENCY])
            sub_t <= row;
        if (first_pipe[STAGES-1]) begin
            rad_t     <= row;
            rad_valid <= row_valid;
        end
        rad_code  <= blank ? 12'd0 : substitute ? sub_code : code11;
        rad_subst <= substitute;
    end

    // substituted rows of the frame
    reg [11:0] count_run = 12'd0;
    reg [11:0] first_run = 12'hFFF;

    always @(posedge sys_clk) begin
        if (!sys_rst_n) begin
            count_run       <= 12'd0;
            first_run       <= 12'hFFF;
            frm_subst_count <= 12'd0;
            frm_subst_first <= 12'hFFF;
        end else begin
            if (frame_start) begin
                count_run <= 12'd0;
                first_run <= 12'hFFF;
            end else if (x_last && row_valid && live && (row_marked || row_missing)) begin
                count_run <= count_run + 12'd1;
                if (first_run == 12'hFFF)
                    first_run <= {2'd0, row};
            end
            if (pass_start && pass_t == cfg_active_rows) begin
                frm_subst_count <= count_run;
                frm_subst_first <= first_run;
            end
        end
    end

endmodule

`default_nettype wire
