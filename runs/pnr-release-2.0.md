# Release 2.0: place and route of four seeds from a clean clone

`make release` ran on a clean clone of commit d6248fd with an empty build
folder, the channel floorplan and the DSP control fix on by default. Its RTL is
that of 9eb6d58, the last commit that changes `rtl/`. Seeds 1 (the committed
seed) to 4 were placed and routed side by side, and every clock was met on all
four, hold included, with no allow-fail or allow-unconstrained option. The
bitstream of seed 1 packs, and the crossing check passed on that same routed
run. Later commits change the netlist smoke test, documents and run records,
not `rtl/`, the constraints or the place-and-route steps.

```
git clone <repository> rel20 && cd rel20 && mkdir build
make freeze-check     # pins, clocks, PLL settings and regions against 31ed2b3
make release          # synthesis, seeds 1 to 4 with -j4, pictures, flow/report.py --release
make cdc-bounds       # flow/cdc_bounds.py on build/pnr/seed-1
make bit              # ecppack of seed 1
```

Yosys 0.69 on one thread and nextpnr-ecp5 0.11.1, HeAP placer, router1, one
thread per seed, `ROUTE_MINUTES` 90. The machine was shared with the
full-length runs and the release checks (load 6 to 9), so the times are only a
guide. The whole `make release` took 2,693 s.

## Frozen pins, clocks and floorplan

```
LPF pin and clock lines: 210 lines compared, unchanged
PLL settings: 20 lines compared, unchanged
floorplan regions: 192 lines compared, unchanged
freeze check: pass: pins, clocks, PLL and regions as at 31ed2b3
```

`git diff 31ed2b3 d6248fd` leaves `constraints/spume.lpf` and `rtl/spume_top.v`
untouched. In `flow/floorplan.py` only the growth that its report adds to the
merge units changed (a tenth of the built unit, rounded down, instead of the
old reservation), with no change to `REGIONS` or to the region of any unit's
cells. The freeze check compares the region of every unit and cell type of
every channel, and fails on a changed pin, PLL divisor or region boundary (seen
with a moved oscillator pin, `CLKOS_DIV` 9 and a band row moved by one).

## Results

```
Achieved MHz per seed
  clock             seed-1      seed-2      seed-3      seed-4
  pix_clk           107.08      110.98      109.18      113.82
  reg_clk            95.81      101.61      103.18       88.70
  sclk[0]           155.35      156.18      160.03      146.71
  sclk[1]           159.92      156.10      160.44      161.26
  sclk[2]           152.67      153.68      144.89      161.26
  sclk[3]           146.58      161.37      147.23      152.30
  sys_clk           119.98      112.68      128.92      123.02
  routed               yes         yes         yes         yes
Release: PASS (committed seed passes, 3 of 3 other seeds pass, not finished: 0)
```

| Seed | sys_clk MHz, 2.0 | sys_clk MHz, 1.0 | Placement | Routing | Hold |
|---|---|---|---|---|---|
| 1 | 119.98 | 112.70 | 745 s | 662 s | no violation |
| 2 | 112.68 | 123.53 | 652 s | 576 s | no violation |
| 3 | 128.92 | 121.77 | 698 s | 549 s | no violation |
| 4 | 123.02 | 121.82 | 708 s | 642 s | no violation |

Targets are 99 MHz for `sys_clk`, 74.25 for `pix_clk`, 49.5 for `reg_clk` and
111.375 for each `sclk`. The 1.0 column is the record *Release 1.0: place and
route of four seeds from a clean clone*. The mean over the four seeds is 121.15
MHz against 119.96, and the lowest seed 112.68 against 112.70.

Utilization of seed 1 (nextpnr's count; TRELLIS_COMB includes the carry
halves):

| Resource | 2.0 | 1.0 | Available |
|---|---|---|---|
| TRELLIS_COMB (LUT4) | 45,671 | 45,554 | 83,640 |
| TRELLIS_FF | 51,717 | 51,885 | 83,640 |
| DP16KD | 156 | 152 | 208 |
| MULT18X18D | 124 | 124 | 156 |
| TRELLIS_IO | 97 | 97 | 365 |

The four new EBRs are the noise tables, one per channel. Synthesis ran once and
the netlist check passed on every cell type of every unit:

```
netlist check: pass: channel 0 6386 LUT4 12794 TRELLIS_FF 39 DP16KD 31 MULT18X18D; channel 1 6329 LUT4
12832 TRELLIS_FF 39 DP16KD 31 MULT18X18D; channel 2 6295 LUT4 12795 TRELLIS_FF 39 DP16KD 31 MULT18X18D;
channel 3 6236 LUT4 12789 TRELLIS_FF 39 DP16KD 31 MULT18X18D
```

## Worst paths

On seeds 1, 2 and 4 the worst `sys_clk` path runs from a channel's copy of the
active register set (ACTIVE_ROWS) through the row compare that the merge and
the flywheel share, into the reset of a flywheel error counter. Seed 1:

```
clk-to-q  0.40  0.40 u_core.g_channel[3].u_channel.u_regs.active_TRELLIS_FF_Q_250
routing   1.83  2.22 ...u_merge.row_valid_TRELLIS_FF_Q_DI_LUT4_Z_D_CCU2C_COUT_CIN_CC
...
routing   1.10  6.01 ...u_flywheel.latch_counts_LUT4_Z
routing   0.88  8.05 ...u_flywheel.count_check_TRELLIS_FF_Q_4
setup     0.29  8.33
1.96 ns logic, 6.37 ns routing
```

This is the path of seeds 2 and 4 of release 1.0. On seed 3 the worst path is
inside channel 2's flywheel (packet valid to the status latch, 7.76 ns, 6.09 ns
of it routing). No path of the motion check is the worst on any seed.

## Pre-release run and the statistics compare

The same flow ran first on a clean clone of e3c67fe, the first commit with the
motion check. All four seeds met every clock, but `sys_clk` fell on three of
them against release 1.0:

| Seed | e3c67fe | 1.0 | Worst path |
|---|---|---|---|
| 1 | 123.79 | 112.70 | flywheel counter reset from the active register set |
| 2 | 114.61 | 123.53 | percentile compare of the statistics unit |
| 3 | 118.84 | 121.77 | percentile compare of the statistics unit |
| 4 | 110.07 | 121.82 | percentile compare of the statistics unit |

The statistics path (seed 4, 9.09 ns) ran from the target registers through
the 19-bit compare `total >= target`, through LUTs that the mapper shares with
the scan control, into `publish` and the 204 enables of the curve nodes, with
1.92 ns and 1.69 ns of routing on its last two nets. It was already the worst
path of seed 1 at release 1.0. Commit 9eb6d58 gives the compare a state of its
own in the blanking scan (five cycles a bin instead of four), so the compare
ends in a register. The curves are unchanged in the statistics unit bench (17
frames, 0 curve mismatches) and its planted faults are all caught (23 of 23).
In this run the statistics unit is not the worst path on any seed.

## Crossing bounds on seed 1

`make cdc-bounds` passed with no failure. The largest routed delays per clock
pair, which the script matched against nextpnr's own figures:

```
  sys_clk -> reg_clk                 4.52     4.52
  sys_clk -> pix_clk                 4.29     4.29
  pin -> reg_clk                     3.33     3.33
  reg_clk -> sys_clk                 3.20     3.20
  sclk[0] -> reg_clk                 2.09     2.09
cdc_bounds: PASS (0 failures)
```

The MOTION shadow register is in the script's list of register crossings from
`reg` to `sys`, with the bound of the other shadows (10.1 ns).

## Bitstream

`make bit` packed seed 1 into `build/bit/spume.bit` (2,289,333 bytes). The
bitstream is not committed. Nothing was loaded onto a device.

![Placement of seed 1](pnr-release-2.0.png)

## Not checked

- Seeds 2 to 4 had no crossing check and no bitstream.
- The placement picture shows the cells, not the routing.
