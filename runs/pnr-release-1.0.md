# Release 1.0: place and route of four seeds from a clean clone

`make release` ran on a clean clone of commit 31ed2b3 with an empty build
folder, the channel floorplan and the DSP control fix on by default. Seeds 1
(the committed seed) to 4 were placed and routed side by side, and every clock
was met on all four, hold included, with no allow-fail or allow-unconstrained
option. The bitstream of seed 1 packs, and the crossing check passed on that
same routed run. Commits after 31ed2b3 change documents, run records and
scripts that are not part of this flow (coverage build, the log reader of
`flow/report.py` for padded clock names), not `rtl/`, the constraints or the
Makefile's place-and-route steps.

```
git clone <repository> relclone && cd relclone && mkdir build
make release          # synthesis, seeds 1 to 4 with -j4, pictures, flow/report.py --release
make cdc-bounds       # flow/cdc_bounds.py on build/pnr/seed-1
make bit              # ecppack of seed 1
```

Yosys 0.69 and nextpnr-ecp5 0.11.1, HeAP placer, router1, one thread per seed,
`ROUTE_MINUTES` 90. The machine was shared with the full-length runs and the
release checks (load about 14), so the times are only a guide.

## Results

```
Achieved MHz per seed
  clock             seed-1      seed-2      seed-3      seed-4
  pix_clk           110.39      120.26      108.57      105.56
  reg_clk            88.74      100.07       97.72       89.19
  sclk[0]           157.83      164.50      153.19      163.35
  sclk[1]           156.32      158.40      153.73      151.31
  sclk[2]           148.74      157.41      156.54      160.72
  sclk[3]           154.82      154.49      144.59      154.51
  sys_clk           112.70      123.53      121.77      121.82
  routed               yes         yes         yes         yes
Release: PASS (committed seed passes, 3 of 3 other seeds pass, not finished: 0)
```

| Seed | Placement | Routing | sys_clk MHz | Hold |
|---|---|---|---|---|
| 1 | 627 s | 644 s | 112.70 | no violation |
| 2 | 512 s | 706 s | 123.53 | no violation |
| 3 | 540 s | 692 s | 121.77 | no violation |
| 4 | 729 s | 623 s | 121.82 | no violation |

Targets are 99 MHz for `sys_clk`, 74.25 for `pix_clk`, 49.5 for `reg_clk` and
111.375 for each `sclk`. The edge clocks, the sensor clock pins and the
oscillator reach no register that nextpnr times and are listed as untimed.
`flow/dsp_controls.py` dropped 145 duplicate constant connections into shared
DSP control inputs on every seed, and every seed finished routing in under
12 minutes.

Utilization of seed 1 (nextpnr's count; TRELLIS_COMB includes the carry
halves):

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB (LUT4) | 45,554 | 83,640 |
| TRELLIS_FF | 51,885 | 83,640 |
| DP16KD | 152 | 208 |
| MULT18X18D | 124 | 156 |
| TRELLIS_IO | 97 | 365 |

The synthesis passed its netlist check on the first attempt, with 38 DP16KD and
31 MULT18X18D in every channel.

## Worst paths

The worst `sys_clk` path of seed 1 is the percentile compare of channel 2's
statistics unit, which sits in the upper right corner of its quadrant:

```
clk-to-q  0.40  0.40 Source u_core.g_channel[2].u_channel.u_stats.found_TRELLIS_FF_Q.Q
routing   1.19  1.58 Net u_core.g_channel[2].u_channel.u_stats.found[0] (119,8) -> (116,4)
...
2.19 ns logic, 6.68 ns routing
```

On seeds 2 and 4 it is the reset of a flywheel error counter from channel 3's
active-register copy (8.1 to 8.2 ns, 6.1 to 6.3 ns of it routing). Neither is a
multiplier or kernel-table path, which the floorplan keeps short. Against the
floorplanned runs of the previous RTL (128 to 133 MHz) the margin fell, because
the lane and line-end logic grew the receiver, flywheel and register block.

## Crossing bounds on seed 1

`make cdc-bounds` passed with no failure. The largest routed delays per clock
pair, which the script matched against nextpnr's own figures:

```
  sys_clk -> pix_clk                 5.18     5.18
  reg_clk -> sys_clk                 4.53     4.53
  sys_clk -> reg_clk                 4.26     4.26
  pin -> reg_clk                     3.38     3.38
  sclk[0] -> sys_clk                 2.87     2.87
cdc_bounds: PASS (0 failures)
```

## Bitstream

`make bit` packed seed 1 into `build/bit/spume.bit` (2,280,061 bytes). The
bitstream is not committed. Nothing was loaded onto a device.

![Placement of seed 1](pnr-release-1.0.png)

## Not checked

- Seeds 2 to 4 had no crossing check and no bitstream.
- The placement picture shows the cells, not the routing.
