`default_nettype none

// Sensor clock monitor. A four-bit divider on sclk runs outside every reset
// and the reg domain samples its top bit. The clock is lost when the sample
// stops toggling for 2 us, or when 144 divider periods (1024 reg cycles at
// nominal) do not fit a window of 1014 to 1034 reg cycles. It is qualified
// again after six good windows in a row (124 us). We ask for six because the
// first window may have started before the clock came back into range, and
// the other five still give 103 us of good clock.
//
// A sample that holds for five reg cycles is a pause, because the divider's
// half period of 3.56 cycles plus the sampling never gives more than four.
// A pause throws away the window it falls in rather than failing it, so a
// sensor that hiccups once stays live and the merge substitutes the rows it
// damaged. Two thrown-away windows in a row count as a loss. The length is
// judged only when a window closes, so that a pause or a stop at the end of
// a window is seen as one before the span runs out. A pause too short to be
// seen only lengthens its window, by less than 1.5 cycles.
module clock_monitor (
    input  wire sclk,
    input  wire reg_clk,
    input  wire reg_rst_n,
    input  wire sys_clk,
    output reg  clk_ok = 1'b0,
    output wire clk_lost
);

    localparam [6:0]  STALL_CYCLES = 7'd99;
    localparam [6:0]  GAP_CYCLES   = 7'd4;
    localparam [7:0]  WINDOW_EDGES = 8'd144;
    localparam [10:0] SPAN_LOW     = 11'd1014;
    localparam [10:0] SPAN_HIGH    = 11'd1034;
    localparam [2:0]  GOOD_WINDOWS = 3'd6;

    // Divider, never reset
    reg [3:0] divider = 4'd0;

    always @(posedge sclk)
        divider <= divider + 4'd1;

    // Sample and edges
    wire sample;

    sync_bit u_sample (
        .clk (reg_clk),
        .d   (divider[3]),
        .q   (sample)
    );

    reg        last        = 1'b0;
    reg  [6:0] quiet       = 7'd0;
    reg        armed       = 1'b0;
    reg [10:0] span        = 11'd0;
    reg  [7:0] edges       = 8'd0;
    reg  [2:0] good        = 3'd0;
    reg        voided      = 1'b0;
    reg        long_enough = 1'b0;

    wire toggle    = sample ^ last;
    wire rise      = sample & ~last;
    wire stall     = quiet == STALL_CYCLES;
    wire gap       = quiet == GAP_CYCLES;
    wire closes    = rise && edges == WINDOW_EDGES - 8'd1;
    wire too_long  = span == SPAN_HIGH + 11'd1;
    wire in_window = long_enough & ~too_long;

    always @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            last        <= 1'b0;
            quiet       <= 7'd0;
            armed       <= 1'b0;
            span        <= 11'd0;
            edges       <= 8'd0;
            good        <= 3'd0;
            voided      <= 1'b0;
            long_enough <= 1'b0;
            clk_ok      <= 1'b0;
        end else begin
            last <= sample;

            if (toggle)
                quiet <= 7'd0;
            else if (!stall)
                quiet <= quiet + 7'd1;

            if (span == SPAN_LOW - 11'd1)
                long_enough <= 1'b1;

            if (stall) begin
                armed  <= 1'b0;
                good   <= 3'd0;
                voided <= 1'b0;
                clk_ok <= 1'b0;
            end else if (!armed) begin
                if (rise) begin
                    armed       <= 1'b1;
                    span        <= 11'd1;
                    edges       <= 8'd0;
                    long_enough <= 1'b0;
                end
            end else if (gap) begin
                armed  <= 1'b0;
                good   <= 3'd0;
                voided <= 1'b1;
                if (voided)
                    clk_ok <= 1'b0;
            end else if (closes) begin
                span        <= 11'd1;
                edges       <= 8'd0;
                voided      <= 1'b0;
                long_enough <= 1'b0;
                if (in_window) begin
                    if (good == GOOD_WINDOWS - 3'd1)
                        clk_ok <= 1'b1;
                    else
                        good <= good + 3'd1;
                end else begin
                    good   <= 3'd0;
                    clk_ok <= 1'b0;
                end
            end else begin
                // Span holds one past the limit until the window closes
                if (!too_long)
                    span <= span + 11'd1;
                if (rise)
                    edges <= edges + 8'd1;
            end
        end
    end

    // Loss into sys
    wire ok_sys;

    sync_bit u_lost (
        .clk (sys_clk),
        .d   (clk_ok),
        .q   (ok_sys)
    );

    assign clk_lost = ~ok_sys;

endmodule

`default_nettype wire
