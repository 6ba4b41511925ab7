// Noise table EBR, both banks of 1024 x 4 with the bank in the address MSB
`default_nettype none

module noise_table_ram #(
    parameter INIT = ""
) (
    input  wire        clk,

    input  wire [10:0] a_addr,
    output reg  [3:0]  a_data,

    input  wire [10:0] b_addr,
    input  wire        b_we,
    input  wire [3:0]  b_wdata,
    output reg  [3:0]  b_data
);

    // Port A only reads the live bank and port B only writes the idle one, so
    // a collision between them never happens and needs no bypass.
    (* no_rw_check *)
    reg [3:0] mem [0:2047];

    generate
        if (INIT != "") begin : g_init
            initial begin
                $readmemh(INIT, mem, 0, 1023);
                $readmemh(INIT, mem, 1024, 2047);
            end
        end
    endgenerate

    always @(posedge clk)
        a_data <= mem[a_addr];

    always @(posedge clk) begin
        if (b_we)
            mem[b_addr] <= b_wdata;
        b_data <= mem[b_addr];
    end

endmodule

`default_nettype wire
