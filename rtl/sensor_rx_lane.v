`default_nettype none

// One sensor lane: word alignment on the preamble and the lane's deskew FIFO.
//
// The lane searches the last 39 bits for twelve ones followed by 24 zeros at
// all four bit offsets. The first hit sets the offset and the word phase, a
// second hit at the same place makes the lane aligned, and two hits in a row at
// another place move it. Aligned words go into an 8-word FIFO, each marked when
// it is the last word of a preamble, and the group logic pops the FIFO. A lane
// that sees no preamble for 1,024 cycles is down.
module sensor_rx_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [3:0]  nib,

    input  wire        pop,
    input  wire        flush,
    input  wire        taken,
    output wire [11:0] head_word,
    output wire        head_mark,
    output wire        head_valid,
    output reg         down = 1'b1
);

    // bit history, newest nibble in bits 3:0; bits 35:28 are only seen
    // through the nibble flags
    /* verilator lint_off UNUSEDSIGNAL */
    reg [38:0] hist = 39'd0;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk)
        hist <= {hist[34:0], nib};

    // Nibble flags travel with the history so that the four 36-bit compares
    // share most of their terms.
    reg [5:0] zero_nib = 6'd0;
    reg [8:0] ones_nib = 9'd0;

    always @(posedge clk) begin
        zero_nib <= {zero_nib[4:0], nib == 4'h0};
        ones_nib <= {ones_nib[7:0], nib == 4'hF};
    end

    // preamble search, registered
    wire zeros_mid = &zero_nib[5:1];
    wire ones_mid  = &ones_nib[8:7];

    reg [3:0] match = 4'd0;

    always @(posedge clk) begin
        match[0] <= zero_nib[0] && zeros_mid && ones_nib[6] && ones_mid;
        match[1] <= (hist[3:1] == 3'b000) && zeros_mid && (hist[24] == 1'b0) &&
                    (hist[27:25] == 3'b111) && ones_mid && hist[36];
        match[2] <= (hist[3:2] == 2'b00) && zeros_mid && (hist[25:24] == 2'b00) &&
                    (hist[27:26] == 2'b11) && ones_mid && (hist[37:36] == 2'b11);
        match[3] <= !hist[3] && zeros_mid && (hist[26:24] == 3'b000) &&
                    hist[27] && ones_mid && (hist[38:36] == 3'b111);
    end

    wire       any_match = |match;
    wire [1:0] match_offset = match[0] ? 2'd0 :
                              match[1] ? 2'd1 :
                              match[2] ? 2'd2 : 2'd3;

    // alignment state
    reg        candidate = 1'b0;
    reg        aligned = 1'b0;
    reg        missed = 1'b0;
    reg [1:0]  offset = 2'd0;
    reg [1:0]  phase = 2'd0;

    // word assembly from offset-aligned nibbles
    reg [3:0] aligned_nib;

    always @(*) begin
        case (offset)
            2'd0:    aligned_nib = hist[3:0];
            2'd1:    aligned_nib = hist[4:1];
            2'd2:    aligned_nib = hist[5:2];
            default: aligned_nib = hist[6:3];
        endcase
    end

    reg [7:0]  word_high = 8'd0;
    reg [11:0] word = 12'd0;
    reg        word_strobe = 1'b0;

    always @(posedge clk) begin
        word_high   <= {word_high[3:0], aligned_nib};
        word        <= {word_high, aligned_nib};
        word_strobe <= (phase == 2'd0);
    end

    // The match and the word are both one cycle late here, so a hit at the
    // current offset on a strobe is a preamble that ends exactly at this word.
    wire same_place = candidate && word_strobe && match[offset];
    wire realign    = any_match && candidate && !same_place && missed;

    always @(posedge clk) begin
        if (!rst_n) begin
            candidate <= 1'b0;
            aligned   <= 1'b0;
            missed    <= 1'b0;
            offset    <= 2'd0;
            phase     <= 2'd0;
        end else begin
            phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;

            if (any_match) begin
                if (!candidate || realign) begin
                    candidate <= 1'b1;
                    aligned   <= 1'b0;
                    missed    <= 1'b0;
                    offset    <= match_offset;
                    phase     <= 2'd2;
                end else if (same_place) begin
                    aligned <= 1'b1;
                    missed  <= 1'b0;
                end else begin
                    missed <= 1'b1;
                end
            end
        end
    end

    // Down after 1,024 cycles without a preamble. The group's pop of a preamble
    // marked here restarts the count as well, so that a lane that falls silent
    // on a running link goes down at the same place whatever its skew.
    reg [9:0] quiet = 10'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            quiet <= 10'd0;
            down  <= 1'b1;
        end else if (any_match || taken) begin
            quiet <= 10'd0;
            down  <= 1'b0;
        end else if (&quiet) begin
            down <= 1'b1;
        end else begin
            quiet <= quiet + 10'd1;
        end
    end

    // Deskew FIFO, 8 words with the preamble mark. A lane held back for more
    // than eight words wraps and drops them all, which the group logic sees
    // as a lost preamble.
    reg [12:0] fifo [0:7];
    reg [2:0]  write_ptr = 3'd0;
    reg [2:0]  read_ptr = 3'd0;

    wire write = word_strobe && (aligned || same_place);

    assign head_valid = (write_ptr != read_ptr);
    assign {head_mark, head_word} = fifo[read_ptr];

    always @(posedge clk) begin
        if (write)
            fifo[write_ptr] <= {same_place, word};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= 3'd0;
            read_ptr  <= 3'd0;
        end else begin
            if (write)
                write_ptr <= write_ptr + 3'd1;
            if (flush)
                read_ptr <= write_ptr;
            else if (pop && head_valid)
                read_ptr <= read_ptr + 3'd1;
        end
    end

endmodule

`default_nettype wire
