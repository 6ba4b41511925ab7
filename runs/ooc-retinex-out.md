# Out-of-context runs: retinex, frame_stats and out_port

Each unit was synthesized on its own with `synth_ecp5` (Yosys 0.69) and placed and
routed out of context with nextpnr-ecp5 0.11.1 on the LFE5U-85F, speed grade 8,
CABGA756. The `sys` clock was constrained to 132 MHz (a third above 99 MHz) and
out_port's `pix` clock to 99 MHz (a third above 74.25 MHz). Every unit ran with the
HeAP and the static placer on seeds 1 to 4, all 24 runs side by side with one core
each, through the project flow:

```
make -C sim/unit/retinex_out ooc
# per run: make ooc UNIT={retinex,frame_stats} FREQ=132 SEED={1..4} PLACER={heap,static}
#          make ooc UNIT=out_port FREQ="sys_clk=132 pix_clk=99" SEED={1..4} PLACER={heap,static}
```

retinex was built with its default `CTR_DELAY` of 38, the LATENCY of detect_filter.
The summaries stay in `build/retinex_out/ooc-*.log` and the nextpnr logs in
`build/retinex_out/ooc/<placer>-<seed>/ooc/<unit>/`.

## Results

Fmax after routing, in MHz. All 24 runs pass, and hold has no violation in any.

| Unit, clock         | Placer | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---------------------|--------|--------|--------|--------|--------|
| retinex, sys        | heap   | 176.12 | 164.20 | 165.73 | 169.89 |
| retinex, sys        | static | 170.82 | 175.59 | 174.55 | 173.79 |
| frame_stats, sys    | heap   | 164.34 | 162.15 | 165.32 | 165.40 |
| frame_stats, sys    | static | 177.78 | 164.12 | 165.86 | 171.76 |
| out_port, sys       | heap   | 260.08 | 271.44 | 263.44 | 266.17 |
| out_port, sys       | static | 272.63 | 257.14 | 257.86 | 262.40 |
| out_port, pix       | heap   | 151.88 | 153.07 | 162.05 | 157.48 |
| out_port, pix       | static | 165.92 | 157.83 | 162.55 | 165.56 |

The smallest margin is frame_stats with HeAP on seed 2, at 23%. The routed delay of
out_port's crossing from `sys` to `pix` (tick toggle and held payload) is 0.94 to
1.12 ns, far inside the specification's bound of 13.4 ns.

Use, from nextpnr's utilisation report (the same for every seed):

| Unit        | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D | Estimate                                      |
|-------------|--------------|------------|--------|------------|-----------------------------------------------|
| retinex     | 698          | 657        | 4      | 3          | with out_port and the row delay: 1,200 LUTs,  |
| out_port    | 368          | 244        | 2      | 0          | 5 EBR, 1 multiplier (plan 7 EBR, 3)           |
| frame_stats | 1,062        | 925        | 1      | 0          | 700 LUTs, 1 EBR                               |

retinex and out_port together take 1,066 logic cells, 6 EBRs and 3 multipliers. The
row delay of the centre radiance is in lum_log's radiance ring, so it is not in
these figures. retinex's EBRs are the radiance delay line, the EXP table and the
G and C segment tables, and out_port's are the two halves of each 36-bit buffer word.
frame_stats misses its estimate by about 360 cells (see below).

## Worst paths

In retinex the worst path on every seed is an EBR read into its capture register.
The EBR clock-to-output alone is 4.26 ns. HeAP, seed 2:

```
clk-to-q  4.26  4.26 Source u_ctr_delay.g_ring.u_ring.mem.0.0.DOB11
routing   1.53  5.79 Net u_ctr_delay.g_ring.u_ring.mem.0.0_DOB11[0] (53,22) -> (53,6)
logic     0.18  5.97 Source u_ctr_delay.g_ring.u_ring.rd_data_LUT4_Z_10.F
setup     0.00  6.09 Source u_ctr_delay.g_ring.out_TRELLIS_FF_Q_11.DI
```

In frame_stats it is the percentile search, from `found` through the target select
and the 19-bit compare to the clock enable of the bin registers (6.17 ns, HeAP,
seed 2). In out_port the `pix` side is limited by the buffer read (4.26 ns EBR
clock-to-output) through the pixel select into `out_d` (6.58 ns), and the `sys`
side by the status word select into the packing register (3.85 ns).

## How it got there

| Build | Runs | Fmax (sys) | Logic cells | Worst path |
|---|---|---|---|---|
| retinex, first | both placers, seeds 1 to 4 | all failed, 107.09 on HeAP seed 1 | | EBR of the radiance delay straight into the shift adders |
| retinex, EBR outputs registered | same | 169.89 to 181.19 | 734 | EBR into its register |
| retinex, final | same | 164.20 to 176.12 | 698 | EBR into its register |
| frame_stats, first | same | 140.45 to 159.18 | 1,078 | not kept |
| frame_stats, rounded slopes | same | 131.49 to 138.70, two HeAP runs failed | 1,042 | limit and anchor selects, rise, size and dividend adders into `quotient` |
| frame_stats, final | same | 162.15 to 177.78 | 1,062 | percentile compare |
| out_port, first | same | 147.82 to 162.84 (pix) | 532 | buffer read into `out_d` |
| out_port, final | same | 151.88 to 165.92 (pix) | 368 | same |

The first retinex build used the EBR outputs of the delay line and of the segment
tables directly in adders. With 4.26 ns of clock-to-output that cannot close at
132 MHz, so every EBR now feeds a register first, which added one stage (LATENCY 15).
Before that, a version that picked both curve nodes out of the 204- and 221-bit node
buses for every pixel took about 1,000 LUT4s after synthesis alone. The nodes now go
into two 16-entry segment tables (node and step) between bursts, so a pixel needs one
read per curve, and the 17-to-1 node select of the loader is built from LUT4, PFUMX and
L6MUX21 cells by hand (`retinex_select`), because the generic mapping made every
4:1 stage a six-input LUT and took two and a half times the cells. The output shift
lost its 25-bit priority encoder: whether P >> amount is non-zero now comes from the
bits that the byte shift and the bit shift leave above the window.

frame_stats first summed the bins straight from the EBR output. After the retinex
result the scan got a fourth cycle a bin, so it adds the registered count. When the
model changed to rounded slopes, the division set up its dividend in one cycle (limit
select, subtract, size, add of half the run) and two seeds failed. The subtract now has
its own cycle in the sequencer.

out_port shrank by registering the pix stream before the packing logic, restarting
the column counters in the gap between bursts, taking the last-line flag from the pass
before rather than from an adder, timing the line start from the count since the tick
and comparing the pass index a cycle after the tick arrives. Before that the generic
mapping copied the compares into every bit of the pixel and control cones.

## Open

frame_stats takes 1,062 logic cells against an estimate of 700. About half are
adders (386 bits in 31 adders and compares for the histogram, the search, the leaky
update, the anchors, the division and the node products) and most of the rest are
the multiplexers in front of the sequencer's registers. Support for limits out of
order (`O_mid < O_lo` or `O_hi < O_mid`), which the model defines through floor
division and the clamp, costs about 80 cells, and the clamp about 55. A sequencer
with one shared adder and its operands in LUT RAM would be smaller but was not tried.
Timing was checked out of context only, so routing against the other units of a
channel quadrant is not covered here.

## Release 2.0: the percentile compare in a state of its own

Commit 9eb6d58 moved the statistics unit's compare `total >= target` into a
state of its own, because it was the worst `sys_clk` path of three seeds of the
pre-release place and route (record *Release 2.0: place and route of four
seeds from a clean clone*). The unit ran again out of context at the working
tree of c31cc8a (RTL of 9eb6d58), HeAP placer, seeds 1 and 2 only:

```
make ooc UNIT=frame_stats FREQ=132 SEED={1,2} PLACER=heap OUT=build/stats_ooc/heap-{1,2}
```

| Unit | Placer | Seed 1 | Seed 2 | Before, seeds 1 and 2 |
|---|---|---|---|---|
| frame_stats, sys | heap | 172.71 | 179.18 | 164.34, 162.15 |

Both met 132 MHz with no hold violation. Seeds 3 and 4 and the static placer
were not run again.
