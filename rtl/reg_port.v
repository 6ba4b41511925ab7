`default_nettype none

// Host register port. The QSPI pins are sampled by two-flop synchronizers and
// every phase of a transaction advances on a detected SCLK rising edge, so
// the whole port runs on reg_clk. Global registers live here, and channel
// addresses go out on a request bus to the four channel_regs. Read words are
// fetched one word ahead (when the address completes and when the first
// nibble of the previous word is driven), which gives every fetch four SCLK
// periods before its data is needed.
module reg_port (
    input  wire        reg_clk,
    input  wire        reg_rst_n,

    input  wire        qspi_sclk,
    input  wire        qspi_cs_n,
    input  wire [3:0]  qspi_io_i,
    output reg  [3:0]  qspi_io_o,
    output reg         qspi_io_oe,
    output reg         irq_n,

    input  wire        pll_lock,
    input  wire [3:0]  sensor_ok,
    output reg  [4:0]  reset_ctrl,

    output wire        bus_open,
    output reg  [3:0]  bus_wr,
    output reg  [3:0]  bus_rd,
    output reg  [11:0] bus_addr,
    output reg  [15:0] bus_wdata,
    input  wire [3:0]  bus_rd_ack,
    input  wire [3:0]  bus_rd_refused,
    input  wire [63:0] bus_rdata,
    input  wire [3:0]  bus_wr_refused,
    input  wire [3:0]  tbl_refused,
    input  wire [3:0]  value_refused,
    input  wire [3:0]  frame_done,
    input  wire [3:0]  ch_live,
    input  wire [3:0]  ch_lost
);

    localparam [7:0]  CMD_WRITE = 8'h38;
    localparam [7:0]  CMD_READ  = 8'hEB;
    localparam [15:0] ID        = 16'h5348;
    localparam [15:0] VERSION   = 16'h0201;

    localparam [2:0] S_WAIT  = 3'd0;
    localparam [2:0] S_CMD   = 3'd1;
    localparam [2:0] S_ADDR  = 3'd2;
    localparam [2:0] S_DUMMY = 3'd3;
    localparam [2:0] S_WRITE = 3'd4;
    localparam [2:0] S_READ  = 3'd5;

    // Pin sampling
    wire       sclk_s;
    wire       cs_n_s;
    wire [3:0] io_s;
    wire       lock_s;

    sync_bit #(.WIDTH(7)) u_pins (
        .clk (reg_clk),
        .d   ({qspi_sclk, qspi_cs_n, qspi_io_i, pll_lock}),
        .q   ({sclk_s, cs_n_s, io_s, lock_s})
    );

    reg sclk_last = 1'b0;

    always @(posedge reg_clk)
        sclk_last <= sclk_s;

    wire rise = sclk_s & ~sclk_last;

    // Transaction state
    reg  [2:0]  state;
    reg  [1:0]  count;
    reg         reading;
    reg  [11:0] shift_in;
    reg  [15:0] addr;
    reg  [11:0] shift_out;
    reg         write_go;
    reg  [15:0] write_addr;
    reg  [15:0] write_data;
    reg         fetch_go;
    reg  [15:0] fetch_addr;
    reg         first_taken;
    reg  [3:0]  word_refused;
    reg  [15:0] read_word;
    reg  [3:0]  read_refused;

    wire [15:0] word_in  = {shift_in, io_s};
    wire        last_nib = count == 2'd3;

    assign bus_open = ~cs_n_s & (state != S_WAIT);

    always @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            state        <= S_WAIT;
            count        <= 2'd0;
            reading      <= 1'b0;
            shift_in     <= 12'd0;
            addr         <= 16'd0;
            shift_out    <= 12'd0;
            write_go     <= 1'b0;
            write_addr   <= 16'd0;
            write_data   <= 16'd0;
            fetch_go     <= 1'b0;
            fetch_addr   <= 16'd0;
            first_taken  <= 1'b0;
            word_refused <= 4'd0;
            qspi_io_o    <= 4'd0;
            qspi_io_oe   <= 1'b0;
        end else begin
            write_go    <= 1'b0;
            fetch_go    <= 1'b0;
            first_taken <= 1'b0;

            if (cs_n_s) begin
                state      <= S_CMD;
                count      <= 2'd0;
                qspi_io_oe <= 1'b0;
            end else if (rise) begin
                count <= count + 2'd1;

                case (state)
                    S_CMD: begin
                        shift_in <= word_in[11:0];
                        if (count == 2'd1) begin
                            count   <= 2'd0;
                            reading <= word_in[7:0] == CMD_READ;
                            if (word_in[7:0] == CMD_WRITE || word_in[7:0] == CMD_READ)
                                state <= S_ADDR;
                            else
                                state <= S_WAIT;
                        end
                    end

                    S_ADDR: begin
                        shift_in <= word_in[11:0];
                        if (last_nib) begin
                            addr <= word_in;
                            if (reading) begin
                                state      <= S_DUMMY;
                                fetch_go   <= 1'b1;
                                fetch_addr <= word_in;
                            end else begin
                                state <= S_WRITE;
                            end
                        end
                    end

                    S_WRITE: begin
                        shift_in <= word_in[11:0];
                        if (last_nib) begin
                            write_go   <= 1'b1;
                            write_addr <= addr;
                            write_data <= word_in;
                            addr       <= addr + 16'd1;
                        end
                    end

                    S_DUMMY, S_READ: begin
                        if (last_nib) begin
                            state        <= S_READ;
                            qspi_io_o    <= read_word[15:12];
                            qspi_io_oe   <= 1'b1;
                            shift_out    <= read_word[11:0];
                            word_refused <= read_refused;
                            fetch_go     <= 1'b1;
                            fetch_addr   <= addr + 16'd1;
                            addr         <= addr + 16'd1;
                        end else if (state == S_READ) begin
                            qspi_io_o   <= shift_out[11:8];
                            shift_out   <= {shift_out[7:0], 4'd0};
                            first_taken <= count == 2'd0;
                        end
                    end

                    default: ;
                endcase
            end
        end
    end

    // Global registers
    reg  [15:0] irq_status;
    reg  [15:0] irq_enable;
    reg  [15:0] scratch;
    reg  [11:0] access_error;
    reg  [3:0]  lost_last;

    wire [3:0]  lost_now = ~sensor_ok | ch_lost;
    wire [15:0] status   = {4'd0, lost_now, ch_live, 3'd0, lock_s};

    wire        global_write = write_go && write_addr[15:3] == 13'd0;

    // A refused read counts once the host has clocked in its first nibble,
    // so the word fetched ahead at the end of a burst never raises an error
    wire [3:0]  reset_refusal = bus_wr_refused | (first_taken ? word_refused : 4'd0);
    wire [15:0] irq_set = {reset_refusal | tbl_refused | value_refused, ~lost_now & lost_last,
                           lost_now & ~lost_last, frame_done};
    wire [11:0] error_set = {value_refused, tbl_refused, reset_refusal};

    always @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            irq_status   <= 16'd0;
            irq_enable   <= 16'd0;
            reset_ctrl   <= 5'd0;
            scratch      <= 16'd0;
            access_error <= 12'd0;
            lost_last    <= 4'hF;
            irq_n        <= 1'b1;
        end else begin
            lost_last <= lost_now;

            // Write one to clear, and an event in the same cycle as the clear wins
            if (global_write && write_addr[2:0] == 3'd3)
                irq_status <= (irq_status & ~write_data) | irq_set;
            else
                irq_status <= irq_status | irq_set;

            if (global_write && write_addr[2:0] == 3'd7)
                access_error <= (access_error & ~write_data[11:0]) | error_set;
            else
                access_error <= access_error | error_set;

            if (global_write && write_addr[2:0] == 3'd4)
                irq_enable <= write_data;
            if (global_write && write_addr[2:0] == 3'd5)
                reset_ctrl <= write_data[4:0];
            if (global_write && write_addr[2:0] == 3'd6)
                scratch <= write_data;

            irq_n <= ~|(irq_status & irq_enable);
        end
    end

    // Fetch and channel bus
    reg  [3:0]  read_channel;
    reg         read_waiting;
    reg  [15:0] global_word;

    // A channel drives its data lines only in its acknowledge cycle
    wire [15:0] channel_word = bus_rdata[15:0] | bus_rdata[31:16] |
                               bus_rdata[47:32] | bus_rdata[63:48];

    wire [3:0]  fetch_sel = fetch_addr[15:12] == 4'd1 ? 4'b0001 :
                            fetch_addr[15:12] == 4'd2 ? 4'b0010 :
                            fetch_addr[15:12] == 4'd3 ? 4'b0100 :
                            fetch_addr[15:12] == 4'd4 ? 4'b1000 : 4'b0000;
    wire [3:0]  write_sel = write_addr[15:12] == 4'd1 ? 4'b0001 :
                            write_addr[15:12] == 4'd2 ? 4'b0010 :
                            write_addr[15:12] == 4'd3 ? 4'b0100 :
                            write_addr[15:12] == 4'd4 ? 4'b1000 : 4'b0000;

    always @(*) begin
        case (fetch_addr[2:0])
            3'd0:    global_word = ID;
            3'd1:    global_word = VERSION;
            3'd2:    global_word = status;
            3'd3:    global_word = irq_status;
            3'd4:    global_word = irq_enable;
            3'd5:    global_word = {11'd0, reset_ctrl};
            3'd6:    global_word = scratch;
            default: global_word = {4'd0, access_error};
        endcase
    end

    always @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            bus_wr       <= 4'd0;
            bus_rd       <= 4'd0;
            bus_addr     <= 12'd0;
            bus_wdata    <= 16'd0;
            read_channel <= 4'd0;
            read_waiting <= 1'b0;
            read_word    <= 16'd0;
            read_refused <= 4'd0;
        end else begin
            bus_wr <= 4'd0;
            bus_rd <= 4'd0;

            if (write_go && write_sel != 4'd0) begin
                bus_wr    <= write_sel;
                bus_addr  <= write_addr[11:0];
                bus_wdata <= write_data;
            end

            if (fetch_go) begin
                read_refused <= 4'd0;
                read_channel <= fetch_sel;
                read_waiting <= fetch_sel != 4'd0;
                if (fetch_sel != 4'd0) begin
                    bus_rd    <= fetch_sel;
                    bus_addr  <= fetch_addr[11:0];
                    read_word <= 16'd0;
                end else if (fetch_addr[15:3] == 13'd0) begin
                    read_word <= global_word;
                end else begin
                    read_word <= 16'd0;
                end
            end else if (read_waiting && (bus_rd_ack & read_channel) != 4'd0) begin
                read_waiting <= 1'b0;
                read_word    <= channel_word;
                read_refused <= bus_rd_refused & read_channel;
            end
        end
    end

endmodule

`default_nettype wire
