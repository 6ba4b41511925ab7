// Response and noise tables: two banks each, four lookups a cycle
//
// Each response bank is held in two EBRs, so the live bank offers four ports:
// L and M lookups on the first copy, the S lookup and a spare read on the
// second. The noise table keeps both of its banks in one EBR. Host writes go
// into the idle banks. A commit swaps the banks of both tables at a frame
// start, and then the live banks are copied into the idle ones, three cycles
// an entry, so the next host writes start from the tables in use. Writes that
// arrive during the copy are dropped and reported.
`default_nettype none

module merge_table #(
    parameter INIT = "",
    parameter NOISE_INIT = ""
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [9:0]  l_index,
    input  wire [9:0]  m_index,
    input  wire [9:0]  s_index,
    input  wire [9:0]  n_index,
    output wire [17:0] l_entry,
    output wire [17:0] m_entry,
    output wire [17:0] s_entry,
    output wire [3:0]  n_entry,

    input  wire        commit_apply,
    input  wire        wr_en,
    input  wire        wr_noise,
    input  wire [9:0]  wr_addr,
    input  wire [17:0] wr_data,
    output reg         busy = 1'b1,
    output reg         wr_dropped = 1'b0
);

    // Bank in use. It has no reset on purpose: a reset keeps the committed
    // tables and only discards uncommitted writes through the copy below.
    reg live = 1'b0;

    // Copy sequencer, also started by reset. The copy reads and writes every
    // entry on one address (w_addr), held for three cycles: read, capture and
    // write. Outside the copy w_addr holds the last host write address.
    reg  [1:0] phase = 2'd0;
    reg  [9:0] w_addr = 10'd0;
    wire       copy_write = busy && phase == 2'd2;
    wire       swap = commit_apply && !busy;
    wire       host_write = wr_en && !busy && !commit_apply;

    always @(posedge clk) begin
        if (!rst_n) begin
            busy   <= 1'b1;
            phase  <= 2'd0;
            w_addr <= 10'd0;
        end else if (busy) begin
            phase <= copy_write ? 2'd0 : phase + 2'd1;
            if (copy_write) begin
                w_addr <= w_addr + 10'd1;
                if (w_addr == 10'd1023)
                    busy <= 1'b0;
            end
        end else if (swap) begin
            busy   <= 1'b1;
            phase  <= 2'd0;
            w_addr <= 10'd0;
        end else if (host_write) begin
            w_addr <= wr_addr;
        end
    end

    always @(posedge clk) begin
        if (swap)
            live <= ~live;
    end

    // Idle bank write. The copy source comes straight from the EBR output and
    // is captured in the middle cycle of its entry.
    wire [17:0] spare_data [0:1];
    wire [17:0] copy_word = live ? spare_data[1] : spare_data[0];
    wire [3:0]  noise_copy;
    reg         host_w = 1'b0;
    reg         host_noise = 1'b0;
    reg  [17:0] w_data = 18'd0;
    reg  [3:0]  noise_w_data = 4'd0;
    wire        w_en = copy_write || (host_w && !host_noise);
    wire        noise_we = copy_write || (host_w && host_noise);

    always @(posedge clk) begin
        if (!rst_n)
            host_w <= 1'b0;
        else
            host_w <= host_write;
        host_noise   <= wr_noise;
        w_data       <= busy ? copy_word : wr_data;
        noise_w_data <= busy ? noise_copy : wr_data[3:0];
    end

    always @(posedge clk) begin
        if (!rst_n)
            wr_dropped <= 1'b0;
        else
            wr_dropped <= wr_en && (busy || commit_apply);
    end

    // four EBRs, copy c and bank b
    wire [17:0] l_data [0:1];
    wire [17:0] m_data [0:1];
    wire [17:0] s_data [0:1];

    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : g_bank
            wire in_use = b ? live : !live;

            merge_table_ram #(.INIT(INIT)) u_copy0 (
                .clk     (clk),
                .a_addr  (l_index),
                .a_data  (l_data[b]),
                .b_addr  (in_use ? m_index : w_addr),
                .b_we    (w_en && !in_use),
                .b_wdata (w_data),
                .b_data  (m_data[b])
            );

            merge_table_ram #(.INIT(INIT)) u_copy1 (
                .clk     (clk),
                .a_addr  (s_index),
                .a_data  (s_data[b]),
                .b_addr  (w_addr),
                .b_we    (w_en && !in_use),
                .b_wdata (w_data),
                .b_data  (spare_data[b])
            );
        end
    endgenerate

    // noise table, the live bank read on port A
    wire noise_bank = (busy && !copy_write) ? live : !live;

    noise_table_ram #(.INIT(NOISE_INIT)) u_noise (
        .clk     (clk),
        .a_addr  ({live, n_index}),
        .a_data  (n_entry),
        .b_addr  ({noise_bank, w_addr}),
        .b_we    (noise_we),
        .b_wdata (noise_w_data),
        .b_data  (noise_copy)
    );

    // Lookups are registered behind the bank select.
    reg        live_d1 = 1'b0;
    reg [17:0] l_q = 18'd0;
    reg [17:0] m_q = 18'd0;
    reg [17:0] s_q = 18'd0;

    always @(posedge clk) begin
        live_d1 <= live;
        l_q <= live_d1 ? l_data[1] : l_data[0];
        m_q <= live_d1 ? m_data[1] : m_data[0];
        s_q <= live_d1 ? s_data[1] : s_data[0];
    end

    assign l_entry = l_q;
    assign m_entry = m_q;
    assign s_entry = s_q;

endmodule

`default_nettype wire
