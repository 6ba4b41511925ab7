# Release 2.1.1: place and route of four seeds from a clean clone

Release 2.1.1 mends the defects of review rows D1 to D7 (record *Defects of
release 2.1*). Its RTL is that of 9c57ba1, the last commit that changes
`rtl/` (clock monitor, flywheel, receiver, statistics, channel and register
block). `make release` ran on a clean clone of b1b9575 with an empty build
folder. Seeds 1 (the committed seed) to 4 were placed and routed side by side,
and every clock was met on all four, hold included, with no allow-fail or
allow-unconstrained option. The bitstream of seed 1 packs, the crossing check
passed on that routed run, and the frozen pins, clocks, PLL settings and
regions are unchanged. Later commits change the netlist check's bounds (not
used by place and route), tests, documents and run records, and none changes
`rtl/`, the constraints or the place-and-route steps.

```
git clone <repository> rel211 && cd rel211
make release          # synthesis, seeds 1 to 4 with -j4, pictures, flow/report.py --release
make bit cdc-bounds   # ecppack and flow/cdc_bounds.py on build/pnr/seed-1
make freeze-check     # pins, clocks, PLL settings and regions against 31ed2b3
```

Yosys 0.69 on one thread, nextpnr-ecp5 with the HeAP placer and one thread per
seed, `ROUTE_MINUTES` 90. The machine was shared with the full-length runs and
the netlist smoke test (load about 12 of 15 cores), and `make release` took
about 56 minutes. `make growth` was not run again, because `rtl/merge.v` and
its modules are those of release 2.1 (+109 LUT4 with carry, -60 FF, +1 EBR, no
multiplier against 125, 136, 1 and 0).

## Results

```
Achieved MHz per seed
  clock             seed-1      seed-2      seed-3      seed-4
  pix_clk           106.85      116.62      109.61      111.63
  reg_clk           101.15       97.90      104.74      104.21
  sclk[0]           166.36      166.06      171.82      153.56
  sclk[1]           164.83      161.55      157.01      158.58
  sclk[2]           159.11      166.39      159.69      159.95
  sclk[3]           158.53      141.96      152.39      153.05
  sys_clk           127.06      122.34      118.40      122.20
  routed               yes         yes         yes         yes
Release: PASS (committed seed passes, 3 of 3 other seeds pass, not finished: 0)
```

| Seed | sys_clk MHz, 2.1.1 | 2.1 | Worst `sys_clk` path | Hold |
|---|---|---|---|---|
| 1 | 127.06 | 126.18 | 7.87 ns from a kernel table EBR of channel 3 to a filter multiplier (3.57 ns routing) | no violation |
| 2 | 122.34 | 125.71 | 8.18 ns from channel 1's ACTIVE_ROWS copy into the reset of a flywheel error counter (6.22 ns routing) | no violation |
| 3 | 118.40 | 123.67 | 8.44 ns from channel 0's ACTIVE_ROWS copy through a compare that Yosys shares between the merge and the flywheel into the reset of a flywheel error counter (6.68 ns routing) | no violation |
| 4 | 122.20 | 124.22 | 8.19 ns inside channel 2's flywheel, the silence timer to the enable of a pending pass register (6.35 ns routing) | no violation |

Targets are 99 MHz for `sys_clk`, 74.25 for `pix_clk`, 49.5 for `reg_clk`
and 111.375 for each `sclk`. Three of the four worst paths end in the
flywheel. Two are the path of release 2.0 and 2.1 from the active frame size
into the per-frame counters, whose reset now drives 16-bit counters instead
of 12-bit ones. Registering the compare of `latch_counts` a cycle early would
take it off that path; it was not tried, because every seed meets its clocks
and the RTL is frozen for this layout. The slowest `sclk` is 141.96 MHz (seed
2, sensor 3) against 142.51 at release 2.1.

Utilization of seed 1 (nextpnr's count, TRELLIS_COMB with the carry halves):

| Resource | 2.1.1 | 2.1 | Available |
|---|---|---|---|
| TRELLIS_COMB (LUT4) | 46,981 | 45,966 | 83,640 |
| TRELLIS_FF | 52,261 | 51,809 | 83,640 |
| DP16KD | 156 | 156 | 208 |
| MULT18X18D | 124 | 124 | 156 |
| TRELLIS_IO | 97 | 97 | 365 |

The growth is the flywheel's (wider counters, the slot clear and the
frame-start handover), the receiver's S tag prediction and the register
block's frame count, about 250 LUT4 and 110 flip-flops a channel. Synthesis
ran once and the netlist check passed:

```
netlist check: pass: channel 0 6650 LUT4 12952 TRELLIS_FF 39 DP16KD 31 MULT18X18D; channel 1 6520 LUT4
12929 TRELLIS_FF 39 DP16KD 31 MULT18X18D; channel 2 6471 LUT4 12932 TRELLIS_FF 39 DP16KD 31 MULT18X18D;
channel 3 6493 LUT4 12947 TRELLIS_FF 39 DP16KD 31 MULT18X18D
```

## Frozen pins, clocks and floorplan

```
PLL settings: 20 lines compared, unchanged
floorplan regions: 192 lines compared, unchanged
freeze check: pass: pins, clocks, PLL and regions as at 31ed2b3
```

## Crossing bounds on seed 1

`make cdc-bounds` passed over 2,877 crossing paths. The S ring count has its
worst routed delay at 1.40 ns against its bound of 8.9 ns, and the line
events at 1.61 ns against 10.1 ns. The largest routed delays per clock pair
match nextpnr's own:

```
  sys_clk -> reg_clk                 4.66     4.66
  reg_clk -> sys_clk                 4.47     4.47
  sys_clk -> pix_clk                 3.84     3.84
  pin -> reg_clk                     3.37     3.37
  sclk[2] -> sys_clk                 2.60     2.60
cdc_bounds: PASS (0 failures)
```

## Bitstream

`make bit` packed seed 1 into `build/bit/spume.bit` (2,289,333 bytes). The
bitstream is not committed. Nothing was loaded onto a device.

![Placement of seed 1](pnr-release-2.1.1.png)

## Not checked

- Seeds 2 to 4 had no crossing check and no bitstream.
- The fall of seed 3 (5.27 MHz against 2.1) was read on its worst path only.
- The placement picture shows the cells, not the routing.
