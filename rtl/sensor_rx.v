`default_nettype none

// Sensor link receiver: six aligned lanes become line events and ring writes.
//
// Every lane aligns on its own and fills a small FIFO. Once all six FIFOs hold
// the same preamble the group pops one word from each every three cycles, and
// two shared units decode, check-sum and vote the lanes one pair per cycle. The
// voted start code and row tag raise the start event of a line, and its check
// word, or a preamble that ends it early, raises the end event with the line's
// error counts, pixel count and, for a blanking line, its ratio packet. Active
// lines go into the rings three pixels to a word. A lane that is down or that
// misses two lines in a row stops the group until all six lanes align again,
// and a line still open at the stop gets its end event there.
module sensor_rx (
    input  wire        sclk,
    input  wire        sclk_rst_n,
    input  wire [23:0] rx_nib,

    output reg         line_event,
    output reg  [51:0] line_info,

    output reg         ring_wr_en,
    output reg  [1:0]  ring_wr_exposure,
    output reg  [2:0]  ring_wr_slot,
    output reg  [8:0]  ring_wr_word,
    output reg  [35:0] ring_wr_data,
    output reg  [8:0]  s_wr_gray,
    output reg         s_count_held,

    output wire [5:0]  lanes_down,
    output reg  [5:0]  lanes_failed
);

    localparam [1:0] EXPOSURE_L = 2'd0;
    localparam [1:0] EXPOSURE_S = 2'd2;
    localparam [7:0] LAST_ACTIVE = 8'd213;
    localparam [7:0] ACTIVE_WORDS = 8'd214;
    localparam [8:0] S_RING_WORDS = 9'd427;

    // lanes
    wire [71:0] head_word;
    wire [5:0]  head_mark;
    wire [5:0]  head_valid;
    wire [5:0]  lane_pop;
    wire [5:0]  lane_taken;
    wire        flush;

    genvar lane;
    generate
        for (lane = 0; lane < 6; lane = lane + 1) begin : g_lane
            sensor_rx_lane u_lane (
                .clk        (sclk),
                .rst_n      (sclk_rst_n),
                .nib        (rx_nib[4 * lane + 3 -: 4]),
                .pop        (lane_pop[lane]),
                .flush      (flush),
                .taken      (lane_taken[lane]),
                .head_word  (head_word[12 * lane + 11 -: 12]),
                .head_mark  (head_mark[lane]),
                .head_valid (head_valid[lane]),
                .down       (lanes_down[lane])
            );
        end
    endgenerate

    // Group phase. It runs freely, so the check-sum rotation below always
    // brings each lane's sum back to the unit at the same phase.
    reg [1:0] phase = 2'd0;
    reg       at_pop = 1'b0;
    reg       at_result = 1'b0;
    reg       running = 1'b0;

    always @(posedge sclk) begin
        phase     <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
        at_pop    <= (phase == 2'd1);
        at_result <= (phase == 2'd0);
    end

    wire all_ready = &(head_valid & head_mark);
    wire pop_all   = running && at_pop;

    assign lane_pop = running ? {6{pop_all}} :
                      all_ready ? 6'd0 :
                      head_valid & ~head_mark;

    // Skew check at every pop. The heads hold still from phase 0 to the pop,
    // so the marks are counted a cycle early to keep the FIFO read short.
    wire [5:0] marks = head_mark & head_valid;
    reg  [2:0] mark_count = 3'd0;
    reg        heads_full = 1'b0;

    always @(posedge sclk) begin
        mark_count <= {2'd0, marks[0]} + {2'd0, marks[1]} + {2'd0, marks[2]} +
                      {2'd0, marks[3]} + {2'd0, marks[4]} + {2'd0, marks[5]};
        heads_full <= &head_valid;
    end

    wire boundary = pop_all && (mark_count >= 3'd4);

    assign lane_taken = boundary ? marks : 6'd0;

    // Word position after the last preamble: the code word is at 510, the
    // tag at 511 and active word k at k. No preamble for about 500 words
    // means the group has lost the lanes.
    localparam [8:0] POSITION_CODE = 9'd510;
    localparam [8:0] POSITION_IDLE = 9'd214;
    localparam [8:0] POSITION_LOST = 9'd508;

    // A line whose end preamble is missing still has its end code and check
    // word read where they belong (217 and 218), as long as the line is open.
    localparam [8:0] POSITION_LATE = 9'd216;
    reg expect_eav = 1'b0;

    reg [8:0] position = POSITION_IDLE;

    // A lane failure is found in a step and stops the group a cycle later,
    // which is still before the next pop.
    reg failure_stop = 1'b0;
    wire any_down = |lanes_down;

    wire group_error = running && ((pop_all && !heads_full) ||
                                   (pop_all && mark_count != 3'd0 && mark_count < 3'd4) ||
                                   (position == POSITION_LOST) || any_down || failure_stop);

    // Only a pop that finds a FIFO empty flushes them, because the lanes are
    // then out of step. After any other stop the FIFOs keep their words, so the
    // restart can take a preamble that was already queued at the stop.
    assign flush = pop_all && !heads_full;

    // The units read the heads from phase 0 on, so the group may start for
    // the pop of this phase only while the heads have been ready since phase 0,
    // and otherwise for the next pop. A restart then pops its preamble where a
    // running group would have, which a lane six words ahead needs to avoid
    // overflowing its FIFO.
    reg ready_before = 1'b0;

    always @(posedge sclk)
        ready_before <= all_ready;

    always @(posedge sclk) begin
        if (!sclk_rst_n)
            running <= 1'b0;
        else if (group_error)
            running <= 1'b0;
        else if (!running && all_ready && !any_down && (phase != 2'd1 || ready_before))
            running <= 1'b1;
    end

    // Kind of the word at the FIFO heads. The word after a start or end code
    // is taken as a row tag and as a check word at once, and active counting
    // always follows it; the voted code settles later which of them counts.
    // A code word that follows position 216 stands at the end place of the line.
    reg        word_code = 1'b0;
    reg        word_placed = 1'b0;
    reg        word_tag = 1'b0;
    reg        word_active = 1'b0;
    wire [7:0] word_index = position[7:0];

    always @(posedge sclk) begin
        if (!sclk_rst_n || !running || group_error) begin
            position    <= POSITION_IDLE;
            word_code   <= 1'b0;
            word_placed <= 1'b0;
            word_tag    <= 1'b0;
            word_active <= 1'b0;
        end else if (pop_all) begin
            position    <= boundary ? POSITION_CODE : position + 9'd1;
            word_code   <= boundary || (position == POSITION_LATE && expect_eav);
            word_placed <= (position == POSITION_LATE);
            word_tag    <= !boundary && word_code;
            word_active <= !boundary && (position == 9'd511 || position < POSITION_IDLE - 9'd1);
        end
    end

    // unit stage 0: lanes phase and phase + 3 off the FIFO heads
    reg [11:0] unit_a = 12'd0;
    reg [11:0] unit_b = 12'd0;
    reg        unit_protected = 1'b0;
    reg        unit_tag = 1'b0;
    reg        unit_active = 1'b0;

    always @(posedge sclk) begin
        case (phase)
            2'd0:    begin unit_a <= head_word[11:0];  unit_b <= head_word[47:36]; end
            2'd1:    begin unit_a <= head_word[23:12]; unit_b <= head_word[59:48]; end
            default: begin unit_a <= head_word[35:24]; unit_b <= head_word[71:60]; end
        endcase
        unit_protected <= word_code || word_tag || (word_active && word_index == 8'd0);
        unit_tag       <= word_tag;
        unit_active    <= word_active;
    end

    // unit stage 1: decode, check sums
    wire [6:0] data_a, data_b;
    wire       valid_a, valid_b;
    wire       corrected_a, corrected_b;
    wire       detected_a, detected_b;

    sensor_rx_decode u_decode_a (
        .word      (unit_a),
        .data      (data_a),
        .valid     (valid_a),
        .corrected (corrected_a),
        .detected  (detected_a)
    );

    sensor_rx_decode u_decode_b (
        .word      (unit_b),
        .data      (data_b),
        .valid     (valid_b),
        .corrected (corrected_b),
        .detected  (detected_b)
    );

    // The sums rotate every cycle, so the head of each chain is always the
    // sum of the lane the unit holds. A row tag clears them. The sums are
    // kept mod 2047: on the way back to the head they pass two fold stages of
    // one adder each (2048 is 1 mod 2047), so the head is always 0 .. 2046.
    reg [10:0] sum_a0 = 11'd0, sum_b0 = 11'd0;
    reg [11:0] sum_a1 = 12'd0, sum_b1 = 12'd0;
    reg [12:0] sum_a2 = 13'd0, sum_b2 = 13'd0;

    // A middle sum above 2047 can only be 2048, because the head is at most
    // 2046 and a word at most 4095.
    function [10:0] fold_head;
        input [11:0] middle;
        begin
            if (middle[11])
                fold_head = 11'd1;
            else if (&middle[10:0])
                fold_head = 11'd0;
            else
                fold_head = middle[10:0];
        end
    endfunction

    always @(posedge sclk) begin
        sum_a0 <= fold_head(sum_a1);
        sum_a1 <= {1'b0, sum_a2[10:0]} + {10'd0, sum_a2[12:11]};
        sum_b0 <= fold_head(sum_b1);
        sum_b1 <= {1'b0, sum_b2[10:0]} + {10'd0, sum_b2[12:11]};
        if (unit_tag) begin
            sum_a2 <= 13'd0;
            sum_b2 <= 13'd0;
        end else begin
            sum_a2 <= {2'd0, sum_a0} + (unit_active ? {1'b0, unit_a} : 13'd0);
            sum_b2 <= {2'd0, sum_b0} + (unit_active ? {1'b0, unit_b} : 13'd0);
        end
    end

    reg [11:0] value_a = 12'd0;
    reg [11:0] value_b = 12'd0;
    reg [1:0]  pair_corrected = 2'd0;
    reg [1:0]  pair_detected = 2'd0;
    reg        bad_a = 1'b0;
    reg        bad_b = 1'b0;
    reg        pair_pixels = 1'b0;
    reg        pair_idle = 1'b0;

    // A pixel word is 0x001 .. 0xFFE. A word is good when all six lanes carry
    // pixel words and not all six carry the idle word.
    function pixel_word;
        input [11:0] word;
        begin
            pixel_word = (word != 12'h000) && (word != 12'hFFF);
        end
    endfunction

    always @(posedge sclk) begin
        value_a <= !unit_protected ? unit_a : valid_a ? {5'd0, data_a} : 12'd0;
        value_b <= !unit_protected ? unit_b : valid_b ? {5'd0, data_b} : 12'd0;
        pair_corrected <= {1'b0, corrected_a} + {1'b0, corrected_b};
        pair_detected  <= {1'b0, detected_a} + {1'b0, detected_b};
        bad_a          <= (unit_a != {1'b1, sum_a0});
        bad_b          <= (unit_b != {1'b1, sum_b0});
        pair_pixels    <= pixel_word(unit_a) && pixel_word(unit_b);
        pair_idle      <= (unit_a == 12'h040) && (unit_b == 12'h040);
    end

    wire pair_bad = bad_a || bad_b;

    // Unit stage 2: the vote candidate. A value held by four of six lanes
    // fills both lanes of at least one pair, so the candidate is the value of
    // an equal pair, moved to a later equal pair unless two pairs agreed.
    wire first_pair = at_pop;

    reg [11:0] candidate = 12'd0;
    reg        have_candidate = 1'b0;
    reg        confirmed = 1'b0;
    reg [2:0]  sum_corrected = 3'd0;
    reg [2:0]  sum_detected = 3'd0;
    reg        any_bad = 1'b0;
    reg        all_pixels = 1'b0;
    reg        all_idle = 1'b0;
    reg [3:0]  bad_early = 4'd0;

    wire pair_equal = (value_a == value_b);
    wire pair_same  = (value_a == candidate);

    wire [11:0] candidate_next = (pair_equal && (first_pair || !have_candidate ||
                                                 (!confirmed && !pair_same))) ? value_a : candidate;
    wire        have_next      = pair_equal || (!first_pair && have_candidate);
    wire        confirmed_next = !first_pair && (confirmed || (have_candidate && pair_equal && pair_same));
    wire [2:0]  corrected_next = (first_pair ? 3'd0 : sum_corrected) + {1'b0, pair_corrected};
    wire [2:0]  detected_next  = (first_pair ? 3'd0 : sum_detected) + {1'b0, pair_detected};
    wire        bad_next       = (!first_pair && any_bad) || pair_bad;
    wire        pixels_next    = (first_pair || all_pixels) && pair_pixels;
    wire        idle_next      = (first_pair || all_idle) && pair_idle;

    // check results lane by lane: lanes 0 and 3 come first, then 1 and 4, 2 and 5
    wire [5:0] bad_lanes_next = {bad_b, bad_early[3], bad_early[1], bad_a, bad_early[2], bad_early[0]};

    always @(posedge sclk) begin
        candidate      <= candidate_next;
        have_candidate <= have_next;
        confirmed      <= confirmed_next;
        sum_corrected  <= corrected_next;
        sum_detected   <= detected_next;
        any_bad        <= bad_next;
        all_pixels     <= pixels_next;
        all_idle       <= idle_next;
        if (first_pair)
            bad_early[1:0] <= {bad_b, bad_a};
        else
            bad_early[3:2] <= {bad_b, bad_a};
    end

    // lane values three cycles back, so that the count meets each pair again
    reg [11:0] delay_a0 = 12'd0, delay_a1 = 12'd0, delay_a2 = 12'd0;
    reg [11:0] delay_b0 = 12'd0, delay_b1 = 12'd0, delay_b2 = 12'd0;

    always @(posedge sclk) begin
        delay_a0 <= delay_a1;
        delay_a1 <= delay_a2;
        delay_a2 <= value_a;
        delay_b0 <= delay_b1;
        delay_b1 <= delay_b2;
        delay_b2 <= value_b;
    end

    // first result: candidate and flags, complete at phase 1
    reg [11:0] first_candidate = 12'd0;
    reg [2:0]  first_corrected = 3'd0;
    reg [2:0]  first_detected = 3'd0;
    reg        first_bad = 1'b0;
    reg [5:0]  first_bad_lanes = 6'd0;
    reg        first_good = 1'b0;
    reg        first_pixels = 1'b0;

    // unit stage 3: count the lanes that carry the candidate
    reg [2:0] agree = 3'd0;
    reg [3:0] agree_early = 4'd0;

    wire       agree_a = (delay_a0 == first_candidate);
    wire       agree_b = (delay_b0 == first_candidate);
    wire [1:0] pair_agree = {1'b0, agree_a} + {1'b0, agree_b};
    wire [2:0] agree_next = (first_pair ? 3'd0 : agree) + {1'b0, pair_agree};
    wire [5:0] agree_lanes_next = {agree_b, agree_early[3], agree_early[1], agree_a, agree_early[2], agree_early[0]};

    always @(posedge sclk) begin
        agree <= agree_next;
        if (first_pair)
            agree_early[1:0] <= {agree_b, agree_a};
        else
            agree_early[3:2] <= {agree_b, agree_a};
    end

    // (tag - 1) mod 5 from the folded tag, where 16 = 1 (mod 5)
    function [2:0] slot_of_folded;
        input [4:0] folded;
        begin
            case (folded)
                5'd0, 5'd5, 5'd10, 5'd15, 5'd20: slot_of_folded = 3'd4;
                5'd1, 5'd6, 5'd11, 5'd16, 5'd21: slot_of_folded = 3'd0;
                5'd2, 5'd7, 5'd12, 5'd17, 5'd22: slot_of_folded = 3'd1;
                5'd3, 5'd8, 5'd13, 5'd18:        slot_of_folded = 3'd2;
                default:                         slot_of_folded = 3'd3;
            endcase
        end
    endfunction

    // ratio packet
    reg        packet_ok = 1'b0;
    reg [6:0]  packet_tag = 7'd0;
    reg [11:0] packet_m = 12'd0;
    reg [11:0] packet_s = 12'd0;
    reg [13:0] packet_sum = 14'd0;
    reg [10:0] packet_residue = 11'd0;

    // lane misses, and the framed line whose misses count
    reg       line_framed = 1'b0;
    reg       line_complete = 1'b0;
    reg [5:0] start_agree = 6'd0;
    reg [5:0] line_miss = 6'd0;
    reg [5:0] miss_before = 6'd0;
    reg       start_risk = 1'b0;

    // check-word misses count only while at most two lanes fail
    function few_bad;
        input [5:0] lanes;
        reg   [2:0] count;
        begin
            count = {2'd0, lanes[0]} + {2'd0, lanes[1]} + {2'd0, lanes[2]} +
                    {2'd0, lanes[3]} + {2'd0, lanes[4]} + {2'd0, lanes[5]};
            few_bad = (count <= 3'd2);
        end
    endfunction

    // line state from the voted start code
    reg       line_sav = 1'b0;
    reg       line_code_ok = 1'b0;
    reg [1:0] line_exposure = 2'd0;
    reg       line_v = 1'b0;
    reg       line_f = 1'b0;

    // kind of the word in each stage
    reg       popped_code = 1'b0, popped_tag = 1'b0, popped_active = 1'b0;
    reg       popped_placed = 1'b0, popped_mark = 1'b0;
    reg [7:0] popped_index = 8'd0;
    reg       first_code = 1'b0, first_tag = 1'b0, first_active = 1'b0;
    reg       first_placed = 1'b0, first_mark = 1'b0;
    reg [7:0] first_index = 8'd0;

    // voted word
    reg [11:0] vote_value = 12'd0;
    reg        vote_ok = 1'b0;
    reg        vote_code_form = 1'b0;
    reg        vote_tag_fit = 1'b0;
    reg [2:0]  vote_slot = 3'd0;
    reg        vote_sum_match = 1'b0;
    reg [2:0]  vote_corrected = 3'd0;
    reg [2:0]  vote_detected = 3'd0;
    reg        vote_counted = 1'b0;
    reg        vote_bad_check = 1'b0;
    reg [5:0]  vote_bad_lanes = 6'd0;
    reg        vote_check_risk = 1'b0;
    reg [5:0]  vote_agree = 6'd0;
    reg        vote_good = 1'b0;
    reg        vote_pixels = 1'b0;
    reg        vote_end_match = 1'b0;
    reg        voted_code = 1'b0;
    reg        voted_placed = 1'b0;
    reg        voted_early = 1'b0;
    reg        voted_tag = 1'b0;
    reg        voted_active = 1'b0;
    reg [7:0]  voted_index = 8'd0;

    wire result_phase = at_result;

    // ring slot of the candidate, two cycles after it settles
    reg [4:0] candidate_folded = 5'd0;
    reg [2:0] candidate_slot = 3'd0;

    always @(posedge sclk) begin
        candidate_folded <= {2'd0, first_candidate[6:4]} + {1'b0, first_candidate[3:0]};
        candidate_slot   <= slot_of_folded(candidate_folded);
    end

    always @(posedge sclk) begin
        if (!running) begin
            popped_code   <= 1'b0;
            popped_tag    <= 1'b0;
            popped_active <= 1'b0;
            popped_mark   <= 1'b0;
            first_code    <= 1'b0;
            first_tag     <= 1'b0;
            first_active  <= 1'b0;
            first_mark    <= 1'b0;
            voted_code    <= 1'b0;
            voted_tag     <= 1'b0;
            voted_active  <= 1'b0;
            voted_early   <= 1'b0;
        end else begin
            if (pop_all) begin
                popped_code   <= word_code;
                popped_placed <= word_placed;
                popped_mark   <= boundary;
                popped_tag    <= word_tag;
                popped_active <= word_active;
                popped_index  <= word_index;
            end
            if (result_phase) begin
                first_candidate <= candidate_next;
                first_corrected <= corrected_next;
                first_detected  <= detected_next;
                first_bad       <= bad_next;
                first_bad_lanes <= bad_lanes_next;
                first_good      <= pixels_next && !idle_next;
                first_pixels    <= pixels_next;
                first_code      <= popped_code;
                first_placed    <= popped_placed;
                first_mark      <= popped_mark;
                first_tag       <= popped_tag;
                first_active    <= popped_active;
                first_index     <= popped_index;

                vote_value     <= first_candidate;
                vote_ok        <= (agree_next >= 3'd4) && (first_candidate != 12'd0);
                vote_code_form <= first_candidate[6] && !first_candidate[0] &&
                                  (first_candidate[5:4] != 2'd3);
                vote_tag_fit   <= (first_candidate[6:0] <= 7'd120);
                vote_slot      <= candidate_slot;
                vote_sum_match <= (first_candidate == {1'b1, packet_residue});
                vote_corrected <= first_corrected;
                vote_detected  <= first_detected;
                vote_counted   <= first_code || (first_tag && line_sav) ||
                                  (first_active && first_index == 8'd0 &&
                                   line_sav && line_code_ok && line_v);
                vote_bad_check <= first_bad;
                vote_bad_lanes <= first_bad_lanes;
                vote_check_risk <= few_bad(first_bad_lanes) && |(first_bad_lanes & miss_before);
                vote_end_match <= first_candidate[1] && first_candidate[5:4] == line_exposure;
                vote_agree     <= agree_lanes_next;
                vote_good      <= first_good;
                vote_pixels    <= first_pixels;
                voted_code     <= first_code;
                voted_placed   <= first_placed;
                voted_early    <= first_mark && (first_index < 8'd216);
                voted_tag      <= first_tag;
                voted_active   <= first_active;
                voted_index    <= first_index;
            end
        end
    end

    // line decisions, at the phase after the vote
    wire step = pop_all;
    wire packet_line = line_sav && line_code_ok && line_v;

    // The code word at the end place of an open line is its end code, even
    // when it votes as a start code, so a line never starts there.
    wire code_ok = vote_ok && vote_code_form;
    wire end_place = voted_placed && expect_eav;
    wire code_sav = !end_place && (code_ok ? !vote_value[1] : !expect_eav);
    wire tag_ok = vote_ok && vote_tag_fit;
    wire raise = step && voted_tag && line_sav;

    // The check word after an end code closes a line that a start event
    // opened, and raises its end event. A preamble on line word 5 to 220 ends
    // the open line early.
    reg  check_armed = 1'b0;
    wire finish = step && voted_tag && !line_sav && check_armed;
    wire cut_early = step && voted_early && check_armed && line_sav;

    // Lane misses of the open line and of the framed line before it. Two in a
    // row by one lane are a lane failure: found at the row tag, the line gets
    // no start event; found at the check word, its end event still goes out.
    // The parts that do not depend on the word being voted are worked out
    // ahead, because the vote lands only a cycle before its step.
    always @(posedge sclk)
        start_risk <= line_code_ok && |(~start_agree & miss_before);

    wire [5:0] start_miss = (line_code_ok && tag_ok) ? ~start_agree : 6'd0;
    wire       start_fail = raise && tag_ok && start_risk;
    wire       opens = raise && !start_fail;

    wire [5:0] check_miss = (line_framed && few_bad(vote_bad_lanes)) ? vote_bad_lanes : 6'd0;
    wire       check_fail = finish && line_framed && vote_check_risk;

    // error counts since the previous end event, saturating; an end code with
    // no line open (after the group started on an end preamble) is not counted
    reg [4:0] corrected_count = 5'd0;
    reg [4:0] detected_count = 5'd0;

    wire count_vote = step && vote_counted && !(voted_code && !code_sav && !check_armed);
    wire [5:0] corrected_sum = {1'b0, corrected_count} + (count_vote ? {3'd0, vote_corrected} : 6'd0);
    wire [5:0] detected_sum  = {1'b0, detected_count} + (count_vote ? {3'd0, vote_detected} : 6'd0);
    wire [4:0] corrected_sat = corrected_sum[5] ? 5'd31 : corrected_sum[4:0];
    wire [4:0] detected_sat  = detected_sum[5] ? 5'd31 : detected_sum[4:0];

    // A line that the group stop left open gets its end event two word times
    // after the stop, which keeps it six cycles clear of the last event. By
    // then the error counts are cleared, and a restarted group cannot have
    // decided anything yet.
    reg       stopped = 1'b0;
    reg [4:0] stop_wait = 5'd0;
    wire      stop_end = stop_wait[4];

    always @(posedge sclk)
        stopped <= group_error;

    // packet of the current line
    reg line_packet = 1'b0;
    reg packet_range = 1'b0;

    // protected frame-tag word, for the packet sum
    function [11:0] encode_tag;
        input [6:0] d;
        reg [11:0] w;
        begin
            w = {1'b0, d[6], d[5], d[4], 1'b0, d[3], d[2], d[1], 1'b0, d[0], 2'b00};
            w[0] = w[2] ^ w[4] ^ w[6] ^ w[8] ^ w[10];
            w[1] = w[2] ^ w[5] ^ w[6] ^ w[9] ^ w[10];
            w[3] = w[4] ^ w[5] ^ w[6];
            w[7] = w[8] ^ w[9] ^ w[10];
            w[11] = ^w[10:0];
            encode_tag = w;
        end
    endfunction

    wire [11:0] packet_tag_word = encode_tag(packet_tag);
    wire [13:0] packet_sum_next = (voted_index[0] ? {2'd0, packet_tag_word} : packet_sum) + {2'd0, vote_value};

    // Packet sum mod 2047, taken every cycle. The sum of three words is at
    // most 12,285, so the folded value is at most 2052 and only 2047 and up
    // need a second fold. It settles in the cycle between the last packet
    // step and the vote of the check word.
    wire [11:0] packet_folded = {1'b0, packet_sum[10:0]} + {9'd0, packet_sum[13:11]};

    always @(posedge sclk)
        packet_residue <= (packet_folded >= 12'd2047) ? {8'd0, packet_folded[2:0] + 3'd1} :
                                                       packet_folded[10:0];

    wire packet_step = step && voted_active && packet_line && (voted_index[7:2] == 6'd0);
    wire packet_good = packet_ok && vote_ok && vote_sum_match;

    // first start event since the group last started
    reg fresh = 1'b1;

    // write side of the current line
    reg        write_line = 1'b0;

    // Good active words of the open line, 214 once it is complete. The S ring
    // count steps towards twice the good count of the S line being written, one
    // word a cycle, so that one Gray bit changes at a time.
    reg  [7:0] good_count = 8'd0;
    reg  [7:0] s_good = 8'd0;
    reg  [8:0] s_count = 9'd0;
    wire       s_opens = opens && line_code_ok && line_exposure == EXPOSURE_S;
    wire       s_writing = write_line && ring_wr_exposure == EXPOSURE_S;
    wire       good_step = step && voted_active && check_armed && line_sav && vote_good;
    wire       completes = step && voted_code && end_place && check_armed && line_framed && code_ok &&
                           vote_end_match;

    // Lane dropout. A written line keeps no pixel from the first active word
    // in which a lane carries 0x000 or 0xFFF, so once that word has passed, a
    // later good word or the end code raises the count only to that word. The
    // new count selects on voted_code, because completes settles late.
    reg        dropped = 1'b0;
    reg  [7:0] drop_word = 8'd0;
    wire       drop_step = step && voted_active && check_armed && line_sav && write_line &&
                           !vote_pixels && !dropped;
    wire [7:0] good_next = dropped ? drop_word : voted_code ? ACTIVE_WORDS : voted_index + 8'd1;

    // Virtual reader of the S ring, v = floor((10 c - 10 READER_OFFSET) / 33)
    // ring words at cycle c after the S start event, which stays ahead of the
    // merge's read address for any sensor clock within 1%. Once v + 2 reaches
    // a target below 427, the count holds there until the next S line, so the
    // merge overtakes at exactly that word whatever the clocks do. We keep
    // (v + 2) / 2 to compare with s_good, and stop it at 240. The start value
    // is taken 100 steps up, because Verilog division rounds towards zero.
    localparam integer READER_OFFSET = 17;
    localparam integer READER_FIRST  = 5 * (1 - READER_OFFSET) + 33 + 33 * 100;
    localparam integer READER_WHOLE  = READER_FIRST / 33 - 100;
    localparam integer READER_PART   = READER_FIRST % 33;
    localparam [8:0]   READER_START  = READER_WHOLE[8:0];
    localparam [5:0]   PHASE_START   = READER_PART[5:0];

    reg  [8:0] reader = 9'd0;
    reg  [5:0] reader_phase = 6'd0;
    wire       reader_top = !reader[8] && (&reader[7:4]);
    wire       s_frozen = s_count_held ||
                          (!reader[8] && reader[7:0] >= s_good && s_good != ACTIVE_WORDS);

    always @(posedge sclk) begin
        if (s_opens) begin
            reader       <= READER_START;
            reader_phase <= PHASE_START;
        end else if (!reader_top) begin
            reader       <= (reader_phase >= 6'd28) ? reader + 9'd1 : reader;
            reader_phase <= (reader_phase >= 6'd28) ? reader_phase - 6'd28 : reader_phase + 6'd5;
        end
    end

    // The merge reads the slot of an active S line for most of the next
    // line. A correct L line after it never has that slot, so one that does
    // carries a damaged tag and is not written, to keep the read intact.
    // This holds only when the S line's own tag is right, so we predict it
    // from the S lines before, as the flywheel does: one row on for every S
    // slot, and no prediction after two slots in a row that do not fit, until
    // a frame start. Any S line with tag 1, F and no V is a frame start, and
    // an active S line with tag 2 after a blanking row and one missed slot is
    // row 1. The slot count runs on our own clock, 2,475 cycles a slot, so a
    // slot without a usable S start code is missed 1.5 slots after the last.
    localparam [11:0] SLOT_MISSED = 12'd3712;
    localparam [11:0] SLOT_HALF   = 12'd1237;

    reg        reading_slot = 1'b0;
    reg  [2:0] read_slot = 3'd0;
    reg        s_known = 1'b0;
    reg  [6:0] s_expect = 7'd0;
    reg        s_blank = 1'b0;
    reg        s_missed = 1'b0;
    reg [11:0] s_wait = 12'd0;

    wire [6:0] line_tag     = vote_value[6:0];
    wire [6:0] tag_after    = (line_tag == 7'd120) ? 7'd1 : line_tag + 7'd1;
    wire [6:0] expect_after = (s_expect == 7'd120) ? 7'd1 : s_expect + 7'd1;
    wire       s_start      = tag_ok && line_tag == 7'd1 && line_f && !line_v;
    wire       s_follows    = s_known && tag_ok && !line_f &&
                              (line_v ? line_tag == s_expect :
                               s_blank ? s_missed && line_tag == 7'd2 : line_tag == s_expect);
    wire       s_fits       = s_start || s_follows;
    wire       slot_missed  = (s_wait == SLOT_MISSED);

    wire lands = line_code_ok && tag_ok && !line_v &&
                 !(reading_slot && line_exposure == EXPOSURE_L && vote_slot == read_slot);

    always @(posedge sclk) begin
        if (!sclk_rst_n) begin
            line_sav      <= 1'b0;
            line_code_ok  <= 1'b0;
            expect_eav    <= 1'b0;
            write_line    <= 1'b0;
            line_event    <= 1'b0;
            corrected_count <= 5'd0;
            detected_count  <= 5'd0;
            check_armed   <= 1'b0;
            packet_ok     <= 1'b0;
            packet_range  <= 1'b0;
            line_packet   <= 1'b0;
            reading_slot  <= 1'b0;
            s_known       <= 1'b0;
            s_missed      <= 1'b0;
            s_wait        <= 12'd0;
            fresh         <= 1'b1;
            s_count       <= 9'd0;
            s_good        <= 8'd0;
            s_count_held  <= 1'b0;
            stop_wait     <= 5'd0;
            line_framed   <= 1'b0;
            miss_before   <= 6'd0;
            lanes_failed  <= 6'd0;
            failure_stop  <= 1'b0;
        end else begin
            line_event   <= opens || finish || cut_early || stop_end;
            failure_stop <= start_fail || check_fail;

            // start and end codes
            if (step && voted_code) begin
                line_sav      <= code_sav;
                line_code_ok  <= code_ok && !vote_value[1];
                line_exposure <= vote_value[5:4];
                line_v        <= vote_value[3];
                line_f        <= vote_value[2];
                expect_eav    <= code_sav;
                write_line    <= 1'b0;
                if (code_sav)
                    start_agree <= vote_agree;
            end

            // Start event at the row tag. The sums only mean something at
            // the check word, after the row tag has cleared them.
            if (opens) begin
                fresh         <= 1'b0;
                check_armed   <= 1'b1;
                line_packet   <= 1'b0;
                write_line    <= lands;
                line_framed   <= line_code_ok && tag_ok;
                line_complete <= 1'b0;
                line_miss     <= start_miss;
                good_count    <= 8'd0;
                dropped       <= 1'b0;
                line_info     <= {33'd0, lands, fresh, vote_slot, vote_value[6:0], tag_ok,
                                  line_f, line_v, line_code_ok, line_exposure, 1'b0};
                reading_slot  <= line_code_ok && line_exposure == EXPOSURE_S && !line_v && s_fits;
                read_slot     <= vote_slot;
                ring_wr_exposure <= line_exposure;
                ring_wr_slot     <= vote_slot;
            end
            if (start_fail)
                lanes_failed <= start_miss & miss_before;

            // pixel count of the open line
            if (drop_step) begin
                dropped   <= 1'b1;
                drop_word <= voted_index;
            end
            if (good_step || completes)
                good_count <= good_next;
            if (completes)
                line_complete <= 1'b1;

            // End event at the check word, early at a preamble, or after a
            // stop. Only framed lines count check failures, and a cut or
            // stopped one always does.
            if (finish || cut_early || stop_end) begin
                check_armed     <= 1'b0;
                expect_eav      <= 1'b0;
                corrected_count <= 5'd0;
                detected_count  <= 5'd0;
                line_info <= {good_count, packet_s, packet_m, packet_tag, line_packet && !stop_end,
                              line_framed && (stop_end || cut_early || vote_bad_check || !line_complete),
                              detected_sat, corrected_sat, 1'b1};
            end else begin
                corrected_count <= corrected_sat;
                detected_count  <= detected_sat;
            end
            if (cut_early && line_framed)
                miss_before <= line_miss;
            if (finish && line_framed)
                miss_before <= line_miss | check_miss;
            if (check_fail)
                lanes_failed <= check_miss & miss_before;

            // ratio packet words 0 to 3
            if (packet_step) begin
                case (voted_index[1:0])
                    2'd0: begin
                        packet_tag <= vote_value[6:0];
                        packet_ok  <= vote_ok;
                    end
                    2'd1: begin
                        packet_m   <= vote_value;
                        packet_ok  <= packet_ok && vote_ok;
                        packet_sum <= packet_sum_next;
                    end
                    2'd2: begin
                        packet_s     <= vote_value;
                        packet_ok    <= packet_ok && vote_ok;
                        packet_sum   <= packet_sum_next;
                        packet_range <= (packet_m >= 12'd16) && (packet_m <= vote_value);
                    end
                    default:
                        line_packet <= packet_good && packet_range;
                endcase
            end

            // S row prediction
            if (s_opens) begin
                s_wait <= 12'd0;
                if (s_fits) begin
                    s_known  <= 1'b1;
                    s_expect <= tag_after;
                    s_blank  <= line_v;
                    s_missed <= 1'b0;
                end else begin
                    s_known  <= s_known && !s_missed;
                    s_expect <= expect_after;
                    s_missed <= 1'b1;
                end
            end else if (slot_missed) begin
                s_wait   <= SLOT_HALF;
                s_known  <= s_known && !s_missed;
                s_expect <= expect_after;
                s_missed <= 1'b1;
            end else begin
                s_wait <= s_wait + 12'd1;
            end

            // S ring count, restarting with every S line. A step in the
            // cycle of the hold is dropped.
            if (s_writing && (good_step || completes) && !s_frozen)
                s_good <= good_next;
            if (s_opens) begin
                s_count      <= 9'd0;
                s_good       <= 8'd0;
                s_count_held <= 1'b0;
            end else begin
                s_count_held <= s_frozen;
                if (s_count < {s_good, 1'b0} && s_count != S_RING_WORDS)
                    s_count <= s_count + 9'd1;
            end

            // line left open by a stop
            stop_wait <= {stop_wait[3:0], stopped && check_armed};

            // A stopped group clears the counts of the open line and forgets
            // the misses. line_framed stays for the end event of that line.
            if (!running) begin
                fresh        <= 1'b1;
                check_armed  <= 1'b0;
                reading_slot <= 1'b0;
                line_sav     <= 1'b0;
                expect_eav   <= 1'b0;
                write_line   <= 1'b0;
                miss_before  <= 6'd0;
                corrected_count <= 5'd0;
                detected_count  <= 5'd0;
            end
        end
    end

    // Ring writes, two words per popped group. The words wait one more group
    // so that the row tag of their line has been voted.
    reg [71:0] group_words = 72'd0;
    reg        group_active = 1'b0;
    reg [7:0]  group_index = 8'd0;
    reg [71:0] write_words = 72'd0;
    reg        write_active = 1'b0;
    reg [7:0]  write_index = 8'd0;

    always @(posedge sclk) begin
        if (pop_all) begin
            group_words  <= head_word;
            group_active <= word_active;
            group_index  <= word_index;
            write_words  <= group_words;
            write_active <= group_active;
            write_index  <= group_index;
        end
    end

    always @(posedge sclk) begin
        if (!sclk_rst_n) begin
            ring_wr_en <= 1'b0;
            s_wr_gray  <= 9'd0;
        end else begin
            ring_wr_en   <= running && write_line && write_active &&
                            (phase == 2'd0 || (phase == 2'd1 && write_index != LAST_ACTIVE));
            ring_wr_word <= {write_index, phase == 2'd1};
            ring_wr_data <= (phase == 2'd0) ? write_words[35:0] : write_words[71:36];
            // The count only jumps back to zero at the start of an S line,
            // long after the reader has finished the previous one.
            s_wr_gray <= s_count ^ (s_count >> 1);
        end
    end

endmodule

`default_nettype wire
