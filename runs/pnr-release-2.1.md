# Release 2.1: place and route of four seeds from a clean clone

`make release` ran on a clean clone of commit 45fe69c with an empty build
folder, the channel floorplan and the DSP control fix on by default. Its RTL is
that of 601c99d, the last commit that changes `rtl/` (the receiver's link rules
and, before it, VERSION 0x0201 in 2ea7349). Seeds 1 (the committed seed) to 4
were placed and routed side by side, and every clock was met on all four, hold
included, with no allow-fail or allow-unconstrained option. The bitstream of
seed 1 packs, and the crossing check passed on that same routed run. Later
commits change tests, documents and run records, not `rtl/`, the constraints or
the place-and-route steps (`git diff 45fe69c HEAD -- rtl constraints
flow/floorplan.py flow/dsp_controls.py` is empty).

```
git clone <repository> rel21 && cd rel21 && mkdir build
make release          # synthesis, seeds 1 to 4 with -j4, pictures, flow/report.py --release
make bit cdc-bounds   # ecppack and flow/cdc_bounds.py on build/pnr/seed-1
make freeze-check     # pins, clocks, PLL settings and regions against 31ed2b3
make growth           # merge unit over release 1.0, out of context
```

Yosys 0.69 on one thread and nextpnr-ecp5 0.11.1, HeAP placer, router1, one
thread per seed, `ROUTE_MINUTES` 90. The machine was shared with the
testbench runs of the link rules and a seed regression (load up to about 50 in
the first half hour), so the times are only a guide. The whole `make release`
took 3,043 s, and `make bit cdc-bounds` 148 s.

## Frozen pins, clocks and floorplan

```
floorplan regions: 192 lines compared, unchanged
freeze check: pass: pins, clocks, PLL and regions as at 31ed2b3
```

The LPF pin and clock lines and the PLL settings were compared as well and are
unchanged. `make growth` on the same clone gives the merge unit of release 2.0,
because `rtl/merge.v` and its modules did not change:

```
                  base     now  growth  budget
LUT4+2CCU2C      1,257   1,366    +109     125
TRELLIS_FF       1,360   1,300     -60     136
DP16KD              15      16      +1       1
MULT18X18D           3       3      +0       0
merge growth: within budget
```

## Results

```
Achieved MHz per seed
  clock             seed-1      seed-2      seed-3      seed-4
  pix_clk           102.27      119.63      102.32      119.36
  reg_clk            99.61       95.38       92.68       99.74
  sclk[0]           151.81      142.51      151.84      158.58
  sclk[1]           154.82      165.02      171.47      152.39
  sclk[2]           145.96      150.26      149.59      155.55
  sclk[3]           167.34      152.23      151.63      156.89
  sys_clk           126.18      125.71      123.67      124.22
  routed               yes         yes         yes         yes
Release: PASS (committed seed passes, 3 of 3 other seeds pass, not finished: 0)
```

| Seed | sys_clk MHz, 2.1 | sys_clk MHz, 2.0 | Worst sys_clk path | Hold |
|---|---|---|---|---|
| 1 | 126.18 | 119.98 | 7.92 ns inside channel 0's flywheel, tick window to the silence timer (5.86 ns routing) | no violation |
| 2 | 125.71 | 112.68 | 7.95 ns from an L ring EBR of channel 2 to its output register (3.69 ns routing) | no violation |
| 3 | 123.67 | 128.92 | 8.09 ns from channel 0's ACTIVE_ROWS copy through an adder that Yosys shares between the flywheel and lum_log into lum_log's row flag (6.04 ns routing) | no violation |
| 4 | 124.22 | 123.02 | 8.05 ns from channel 1's ACTIVE_ROWS copy into a flywheel error counter (6.09 ns routing), the path of three seeds of release 2.0 | no violation |

Targets are 99 MHz for `sys_clk`, 74.25 for `pix_clk`, 49.5 for `reg_clk` and
111.375 for each `sclk`. The 2.0 column is the record *Release 2.0: place and
route of four seeds from a clean clone*. The mean over the four seeds is 124.95
MHz against 121.15, and the lowest seed 123.67 against 112.68.

`sys_clk` fell on seed 3, by 5.25 MHz. We read the worst path of every seed
before deciding what to do about it. The four worst paths lie within 0.17 ns of
each other (7.92 to 8.09 ns), in four different places, and three to six
nanoseconds of each is routing. None of them runs through logic that release 2.1
changed, which is all in the receiver's `sclk` domain. The seed 3 path starts at
a configuration register that only a commit changes. An extra register stage
on it can only move that seed's worst path to the next of these paths, which on
the other seeds are 0.04 to 0.17 ns shorter (not tried). So we see no single
cause to fix, and the release kept the RTL.
The receiver's clocks kept their margin: the slowest `sclk` on any seed is
142.51 MHz (seed 2, sensor 0), against 144.89 at release 2.0.

Utilization of seed 1 (nextpnr's count; TRELLIS_COMB includes the carry
halves):

| Resource | 2.1 | 2.0 | Available |
|---|---|---|---|
| TRELLIS_COMB (LUT4) | 45,966 | 45,671 | 83,640 |
| TRELLIS_FF | 51,809 | 51,717 | 83,640 |
| DP16KD | 156 | 156 | 208 |
| MULT18X18D | 124 | 124 | 156 |
| TRELLIS_IO | 97 | 97 | 365 |

The growth is the receiver's (about 74 LUT4 and 23 flip-flops a channel).
Synthesis ran once and the netlist check passed on every cell type of every
unit:

```
netlist check: pass: channel 0 6304 LUT4 12825 TRELLIS_FF 39 DP16KD 31 MULT18X18D; channel 1 6472 LUT4
12852 TRELLIS_FF 39 DP16KD 31 MULT18X18D; channel 2 6329 LUT4 12823 TRELLIS_FF 39 DP16KD 31 MULT18X18D;
channel 3 6280 LUT4 12819 TRELLIS_FF 39 DP16KD 31 MULT18X18D
```

## Crossing bounds on seed 1

`make cdc-bounds` passed with no failure over 2,877 crossing paths. The S ring
count, whose hold rule counts on its crossing (record *Receiver out of context
and the S count hold*), has its worst routed delay at 1.42 ns against its bound
of 8.9 ns. The largest routed delays per clock pair matched nextpnr's own:

```
  sys_clk -> reg_clk                 4.78     4.78
  sys_clk -> pix_clk                 4.42     4.42
  reg_clk -> sys_clk                 4.35     4.35
  pin -> reg_clk                     3.37     3.37
  sclk[0] -> sys_clk                 2.38     2.38
cdc_bounds: PASS (0 failures)
```

## Bitstream

`make bit` packed seed 1 into `build/bit/spume.bit` (2,289,333 bytes). The
bitstream is not committed. Nothing was loaded onto a device.

![Placement of seed 1](pnr-release-2.1.png)

## Not checked

- Seeds 2 to 4 had no crossing check and no bitstream.
- The placement picture shows the cells, not the routing.
