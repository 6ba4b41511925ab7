// Shadow register model: offsets 0x001 to 0x021 as j = 0 to 32, where
// j = 32 is MOTION
localparam integer SHADOWS = 33;

function [11:0] shadow_offset;
    input integer j;
    begin
        shadow_offset = 12'h001 + j;
    end
endfunction

function [15:0] curve_node_reset;
    input integer node;
    integer value;
    begin
        value = 160 * node - 1280;
        curve_node_reset = value & 16'h1FFF;
    end
endfunction

function [15:0] reset_value;
    input integer j;
    begin
        case (j)
            0:  reset_value = 3072;
            1:  reset_value = 9;
            2:  reset_value = 768;
            3:  reset_value = 1536;
            4:  reset_value = 3072;
            5:  reset_value = 640;
            6:  reset_value = 384;
            7:  reset_value = 1024;
            8:  reset_value = 1472;
            9:  reset_value = 2;
            10: reset_value = 32;
            11: reset_value = 2200;
            12: reset_value = 32;
            13: reset_value = 720;
            14: reset_value = 750;
            32: reset_value = 0;
            default: reset_value = curve_node_reset(j - 15);
        endcase
    end
endfunction

// Value read back after writing data
function [15:0] stored;
    input integer j;
    input [15:0] data;
    begin
        case (j)
            0, 5, 6, 7, 8, 11: stored = data & 16'h0FFF;
            1:  stored = data[3:0] < 8 ? 8 : data[3:0] > 11 ? 11 : data[3:0];
            2, 3, 4: stored = data;
            9:  stored = data & 16'h0007;
            10: stored = data[9:0] > 600 ? 600 : data[9:0];
            12: stored = data & 16'h00FF;
            13, 14: stored = data & 16'h03FF;
            32: stored = data & 16'h0001;
            default: stored = data & 16'h1FFF;
        endcase
    end
endfunction

// Frame size rule: a write of H (j = 13) or F (j = 14) is taken only if
// H >= 10, F >= H + 9 and F <= 1023 hold with the other shadow
function size_ok;
    input integer j;
    input [15:0] data;
    input [15:0] shadow_h;
    input [15:0] shadow_f;
    begin
        case (j)
            13:      size_ok = data >= 10 && data + 9 <= shadow_f;
            14:      size_ok = data <= 1023 && data >= shadow_h + 9;
            default: size_ok = 1'b1;
        endcase
    end
endfunction

// Legal value of register j in test set k. H stays in 30 to 229 and F in
// 238 to 1023, so the sets can follow each other in any order once F has
// been raised from a small value, and H is never reached by the 30-pass
// frames of the pin-level testbench.
function [15:0] set_value;
    input integer k;
    input integer j;
    reg [31:0] h;
    begin
        h = (k * 40503 + j * 2654435761 + k * j * 97) ^ (k << 7);
        h = h ^ (h >> 13);
        set_value = stored(j, h[15:0]);
        if (j == 10)
            set_value = h[15:0] % 601;
        if (j == 13)
            set_value = 30 + h[15:0] % 200;
        if (j == 14)
            set_value = 238 + h[15:0] % 786;
    end
endfunction

function [386:0] pack_set;
    input integer k;
    input integer use_reset;
    integer j;
    reg [15:0] v;
    begin
        pack_set = 387'd0;
        for (j = 0; j < SHADOWS; j = j + 1) begin
            v = use_reset ? reset_value(j) : set_value(k, j);
            case (j)
                0:  pack_set[11:0]    = v[11:0];
                1:  pack_set[15:12]   = v[3:0];
                2:  pack_set[31:16]   = v;
                3:  pack_set[47:32]   = v;
                4:  pack_set[63:48]   = v;
                5:  pack_set[75:64]   = v[11:0];
                6:  pack_set[87:76]   = v[11:0];
                7:  pack_set[99:88]   = v[11:0];
                8:  pack_set[111:100] = v[11:0];
                9:  pack_set[114:112] = v[2:0];
                10: pack_set[124:115] = v[9:0];
                11: pack_set[136:125] = v[11:0];
                12: pack_set[144:137] = v[7:0];
                13: pack_set[154:145] = v[9:0];
                14: pack_set[164:155] = v[9:0];
                32: pack_set[386]     = v[0];
                default: pack_set[165 + 13 * (j - 15) +: 13] = v[12:0];
            endcase
        end
    end
endfunction

function [386:0] set_of;
    input integer k;
    begin
        set_of = pack_set(k, 0);
    end
endfunction

function [386:0] set_of_resets;
    input integer unused;
    begin
        set_of_resets = pack_set(0, 1);
    end
endfunction
