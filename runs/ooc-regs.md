# Out-of-context runs: register port, channel registers, resets, clock monitors

We placed and routed the register subsystem on its own to see that it closes well above
its clocks before it goes into the core. The unit is the unit testbench harness
(`sim/unit/regs/regs_harness.v`): one `reg_port`, four `channel_regs`, one `clock_reset`
and four `clock_monitor`, with every channel port left as a top-level port. The targets
are a third above nominal: 66 MHz for `reg`, 132 MHz for `sys`, 99 MHz for `pix` and
148.5 MHz for each `sclk`.

```
make -C sim/unit/regs -j4 ooc
yosys: read_verilog -sv ...; synth_ecp5 -top regs_harness
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
    --pre-pack sim/unit/regs/ooc_clocks.py --seed N        (N = 1 to 4, side by side)
```

## Result

Every seed meets every clock with a wide margin (MHz, post-route).

| Seed | reg_clk (66) | sys_clk (132) | pix_clk (99) | sclk worst (148.5) | TRELLIS_COMB | TRELLIS_FF | RAMW |
|---|---|---|---|---|---|---|---|
| 1 | 130.9 | 197.2 | 1406.5 | 729.9 | 2992 | 6487 | 32 |
| 2 | 127.7 | 186.2 | 1282.0 | 669.8 | 2992 | 6487 | 32 |
| 3 | 129.4 | 174.6 | 1282.0 | 702.2 | 2992 | 6487 | 32 |
| 4 | 121.0 | 203.7 | 1270.7 | 702.2 | 2992 | 6487 | 32 |

The worst `reg` path (seed 4, 8.26 ns) runs from the registered write data of the
channel bus in `reg_port` through the value clamp into the write port of a channel's
read-back RAM. The worst `sys` path (seed 3, 5.73 ns) is the release of a channel reset
into the flops of its active set, a fan-out of about 400 flops. The `pix` and `sclk`
domains hold only reset synchronizers and the monitor dividers.

```
Info: Max frequency for clock 'reg_clk': 121.05 MHz (PASS at 66.00 MHz)      (seed 4)
Info: Max frequency for clock 'sys_clk': 174.64 MHz (PASS at 132.01 MHz)     (seed 3)
Info: Max delay posedge reg_clk -> posedge sys_clk: 4.89 ns                  (seed 3)
Info: Max delay posedge sys_clk -> posedge reg_clk: 5.19 ns                  (seed 2)
```

nextpnr does not time the crossings, so we read their routed delays from the same logs.
Every data path between `reg` and `sys` is a held payload that the receiver samples only
after a two-flop synchronizer has seen the toggle. A payload into `sys` (shadows, table
entry) must arrive within two `sys` periods (20.2 ns), and one into `reg` (status
snapshot, table result) within two `reg` periods (40.4 ns). The largest routed delays
over the four seeds are 4.89 ns (the `reg` reset into the `sys` reset synchronizer) and
5.19 ns (a snapshot bit into the read data).

## What changed on the way

The first synthesis read every shadow back through a flop multiplexer and used 4,460
LUT4 for the harness, so it was never placed. The shadows are now also written into a
32-word distributed RAM per channel, which the host reads back, and that RAM is reloaded
with the reset values after every `reg` reset. The first place and route of that version
failed `sys` at 127.1 MHz on the statistics tick, which compared `pass_t` with
`cfg_active_rows + 1` through a carry chain. The channel now notes the start of pass `H`
and ticks at the next pass start. Channel read data is also driven only in the
acknowledge cycle, so `reg_port` combines the four channels with an OR, the counter
saturation became a sticky bit folded into the status read, and the monitor compares
its counters for equality instead of magnitude.

| Run | LUT4 (yosys) | CCU2C | TRELLIS_COMB | reg_clk | sys_clk |
|---|---|---|---|---|---|
| flop read-back, synthesis only | 4,460 | 271 | not placed | | |
| RAM read-back, first place and route (seed 1) | 2,257 | 283 | 3,201 | 144.1 | 127.1, fails |
| final, four seeds | 2,216 | 223 | 2,992 | 121.0 worst | 174.6 worst |
| final with `synth_ecp5 -nowidelut` (seed 1) | 2,068 | 223 | 2,844 | 135.1 | 186.7 |

## Open

The statement of work estimates this unit at 2,500 LUTs. The default flow gives 2,992
TRELLIS_COMB and the `-nowidelut` flow 2,844, so the estimate is missed by 20% and 14%.
With the hierarchy kept (default flow) a channel takes 501 LUT4, 42 CCU2C and 8
distributed RAMs, the port 512 LUT4 and 8 CCU2C, a monitor 92 LUT4 and 14 CCU2C, and the
reset block 20 LUT4. The largest items in a channel are the status snapshot read (about
140 LUT4 for 120 bits) and the four 16-bit saturating counters (36 CCU2C). The default
`abc9` mapping builds wide multiplexers from LUT4 pairs and costs about 5% more here than
`-nowidelut`, and its counts move by over 100 LUT4 between small edits.

Not checked in these runs: hold time (this nextpnr run reports none), I/O timing of the
QSPI pins (no pins out of context), and the crossing bounds as an automatic check rather
than a reading of the log. The integrated core will place this logic differently.

## Release 2.0: MOTION and NOISE

The register block gained the MOTION shadow (one flop per channel, carried in the committed
set), a 29th payload bit that marks NOISE entries, the NOISE decode and a read-back term for
MOTION. We ran the same flow on the release 1.0 RTL and on the new RTL (the working tree
before commit e3c67fe, with the register logic of that commit) with the tools of
today, because the yosys in use maps the 1.0 RTL to 2,044 LUT4 and 326 CCU2C, not to the
2,216 and 223 of the table above.

| RTL | LUT4 | CCU2C | TRELLIS_FF | TRELLIS_COMB | reg_clk (66), seeds 1-4 | sys_clk (132), seeds 1-4 |
|---|---|---|---|---|---|---|
| release 1.0 | 2,044 | 326 | 6,591 | 3,082 | 123.8, 118.7, 117.3, 127.2 | 203.8, 180.3, 168.6, 177.8 |
| release 2.0 | 2,066 | 326 | 6,611 | 3,104 | 109.7, 109.9, 112.7, 108.9 | 216.1, 221.9, 197.4, 199.8 |

The worst `reg` path on every seed of 2.0 is the path described above, from the channel
bus write data through the frame size rule into the clock enable of a shadow (OUT_HI or
OUT_MID of channel 0), so the new logic is not on it. Largest crossing delays of 2.0:
4.46 ns reg to sys, 4.48 ns sys to reg (seed 3).
