# Out-of-context runs: merge and lum_log

Both units were synthesized on their own with `synth_ecp5` and placed and routed
out of context on the LFE5U-85F, speed grade 8, CABGA756, with a 132 MHz target
(7.58 ns) on `sys_clk`. Every unit ran with the HeAP and the static placer on
seeds 1 to 4, all sixteen runs side by side with one core each. The commands
are in `sim/unit/merge_lum/Makefile` (`make ooc`), and the logs and reports stay
in `build/merge_lum/ooc/`.

```
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 132 \
    --threads 1 --placer {heap,static} --seed {1..4} --json {merge,lum_log}.json
```

## Results

Fmax after routing, in MHz:

| Unit    | Placer | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---------|--------|--------|--------|--------|--------|
| merge   | heap   | 169.49 | 173.49 | 169.26 | 174.28 |
| merge   | static | 144.13 | 143.74 | 137.36 | 160.18 |
| lum_log | heap   | 190.77 | 190.01 | 190.04 | 172.68 |
| lum_log | static | 182.75 | 184.09 | 183.99 | 192.57 |

All sixteen runs pass at 132 MHz. The lowest margin is merge with the static
placer on seed 3, at 4%.

Use, from nextpnr's utilisation report (the same for every seed):

| Unit    | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D | Estimate                       |
|---------|--------------|------------|--------|------------|--------------------------------|
| merge   | 1,127        | 1,060      | 4      | 3          | 2,800 LUTs, 3 multipliers      |
| lum_log | 847          | 1,042      | 6      | 0          | 900 LUTs, 1 EBR plus the ring  |

The merge's four EBRs are the response table (two copies in two banks). The
exposure rings are not part of this unit. lum_log's six EBRs are the five lines
of the radiance ring and the LOG table.

## Worst paths

In merge the worst path is always the blend multiplier, from a register through
the MULT18X18D to the product register. With the static placer on seed 3 it is
3.46 ns of logic and 3.82 ns of routing, because the product register was placed
far from the DSP:

```
clk-to-q  0.40  0.40 Source alpha7_TRELLIS_FF_Q_8.Q
routing   1.37  1.76 Net alpha7[1] (87,74) -> (87,58)
logic     3.07  4.83 Source alpha7_MULT18X18D_B8.P20
routing   2.45  7.28 Net alpha7_MULT18X18D_B8_P9[20] (87,58) -> (78,87)
setup     0.00  7.28 Source prod8_TRELLIS_FF_Q.M
```

With HeAP the same path routes in 2.45 ns (5.91 ns in all). In lum_log the worst
path is now an EBR read straight into its capture register (4.10 to 4.26 ns
clock-to-output, then routing), with no logic between.

## Changes made

The first synthesis put six multipliers into merge, because `synth_ecp5` maps
even a 3 x 2 bit product (the table slope times the interpolation fraction)
onto a MULT18X18D. That product is now two gated adds.

The first lum_log read its ring through 5:1 multiplexers straight behind the
EBR outputs. The EBR clock-to-output delay is 4.1 to 4.3 ns, so there is no room
for logic behind it at 132 MHz. The ring lines now clear their read registers
when not read, every line is captured in a register, and the three rows are read
in consecutive cycles and share one OR bus. The copy path of the response table
got the same capture register.

Both units computed `t mod 5` with `%`, which `synth_ecp5` builds as a divider
from carry chains (about 48 CCU2C for each use). A residue table replaced it,
which brought lum_log under its estimate. The write of the ring's last word got
the same layout as every other word, which removed a 24-bit multiplexer. The
LOG table entry can be 128, which carries into the exponent field, so the
exponent and the exponent plus one are both registered and the EBR output only
selects between them instead of feeding an adder.

The specification changed during the work: the luminance now keeps four
fraction bits (27-bit Y) and the log subtracts four stops. The normalizer grew
by four bits and the final figures above include that change.

| Step                                          | merge COMB | merge MULT | merge Fmax | lum_log COMB | lum_log Fmax |
|-----------------------------------------------|------------|------------|------------|--------------|--------------|
| First synthesis, yosys only                   | 725 LUT4 + 170 CCU2C | 6 |        | 1,168 LUT4 + 134 CCU2C |   |
| Slope product in logic, OR bus, capture regs  | 1,217      | 3          | 172.0      | 1,019        | 173.0        |
| Residue tables, last-word layout              | 1,140      | 3          | 178.6      | 858          | 174.2        |
| Exponent select, 27-bit Y (final)             | 1,127      | 3          | 169.5      | 847          | 190.8        |

Fmax in the table is HeAP, seed 1.

## Not checked

These are out-of-context runs, so the top-level ports are not timed and the
floorplan of the full image (merge multipliers in DSP row 34, next to the other
channels) is not applied. The merge multiplier path is the one to watch there.
Hold is not reported by nextpnr for ECP5 and was not checked.

## Release 2.0: merge with the motion check

The merge with the motion check and its noise table was synthesized on its own
as above (`make ooc` in `sim/unit/merge_lum`, with `noise_table_ram.v` and the
`NOISE_INIT` parameter added) and placed and routed out of context with the
same command, HeAP and static placers on seeds 1 to 4, two runs at a time with
one core each. lum_log has not changed and was not run again.

| Unit  | Placer | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|-------|--------|--------|--------|--------|--------|
| merge | heap   | 161.03 | 167.48 | 158.65 | 159.16 |
| merge | static | 159.16 | 162.42 | 161.92 | 152.49 |

All eight runs pass at 132 MHz, the lowest with 13% margin (static, seed 4).
nextpnr counts 1,252 TRELLIS_COMB, 866 TRELLIS_FF, 5 DP16KD and 3 MULT18X18D,
against 1,127, 1,060, 4 and 3 above. The fifth EBR is the noise table. The
flip-flops fell because the pixel registers replace the ring word registers,
the response banks are selected ahead of their registers and `R_b` travels on
as its low five bits (run record *Growth of the merge unit with the motion
check*).

The worst path of every run is still in the blend, from the common shift
through the shifted radiance and the 18-bit difference into the blend
multiplier's operand register (static, seed 4):

```
clk-to-q  0.40  0.40 Source shift6_TRELLIS_FF_Q.Q
routing   0.81  4.48 Net scaled_b6[15]
logic     0.29  5.18 Source u_blend.a_CCU2C_S1$CCU2_COMB1.F
routing   1.34  6.52 Net diff6[17]
setup     0.04  6.56 Source u_blend.u_mult.A17
```

That is the worst path of five runs. On HeAP seeds 1 and 4 it is the table
copy, from the live bank's EBR output through the copy select into the write
data register (6.21 ns on seed 1, 4.10 ns of it the EBR's clock-to-output). On
static seed 1 it is the check itself, from the threshold base register through
three levels of the threshold shift and the 19-bit compare sum into the
fallback flag:

```
clk-to-q  0.40  0.40 Source base7_TRELLIS_FF_Q_6.Q
...       (three LUT levels to 4.04 ns, then the carry chain)
setup     0.00  6.28 Source disagree8_TRELLIS_FF_Q.DI
```

Not checked: the check's paths with the floorplan of the full image, and hold,
which nextpnr does not report for ECP5.
