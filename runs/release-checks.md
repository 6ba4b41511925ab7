# Release checks: line coverage, netlist smoke test and crossing bounds

Three of the release checks now have a make target each: `make coverage`,
`make netlist-smoke` and `make cdc-bounds` (or all three with
`make release-checks`). This record gives their first runs and the faults we
planted to see each of them fail. Coverage and the netlist run were built from
rtl/ at commit 88fe841 with Verilator 5.046, Yosys 0.69 and nextpnr 0.11.1. No
routed design of that commit existed yet, so the crossing check ran on the
routed designs that were on disk: `build/int1/pnr-heap`, the run described in
"First place and route of the whole design", and `build/timing/pnr/seed-1` to
`seed-4`, which were synthesized from a copy of rtl/ taken for the timing work
and match no commit.

## Release 1.0

The three checks ran again on the release RTL, which is the RTL of commit
31ed2b3 (later commits change documents, run records and scripts, not `rtl/`),
each from a clean clone with an empty build folder.

| Check | Command | Result |
|---|---|---|
| line coverage | `make coverage` at commit b9e78a2 | PASS: 3,012 of 3,060 lines, 98.4%, over the ten CI runs (all ten runs passed, with the channel probe bound in) |
| netlist smoke test | `make netlist-smoke` at commit 31ed2b3 | PASS: ci_a, ci_c and ci_f on the synthesized `spume_core` (38 DP16KD and 31 MULT18X18D per channel), 1,470 s after synthesis |
| crossing bounds | `make cdc-bounds` on seed 1 of the release run (clean clone of 31ed2b3) | PASS, 0 failures; largest routed delay 5.18 ns (sys_clk to pix_clk), record *Release 1.0: place and route of four seeds from a clean clone* |

Commit b9e78a2 binds the channel probe into the coverage build. Without it, the
first coverage run at 31ed2b3 gave the same 98.4% but runs ci_d and ci_g failed
their cut-line check, which needs the probe's report of each merged row. The
netlist build still has no probe, so the ring assertion and the cut-line check
do not run on the netlist (ci_a, ci_c and ci_f have no cut line).

The netlist run of the full-length runs' record found that Yosys 0.69 can drop
one channel's Retinex stage and output buffer, or crash, on the same input. The
netlist of this run had four equal channels, which the script checks before it
builds anything.

## Release 2.0

The checks ran again on the release 2.0 RTL, which is the RTL of commit 9eb6d58,
from a clean clone with an empty build folder (`chk20`, at 75d1ee7, which adds
only ci_k to the smoke test's runs). The crossing check ran on the release run
itself (record *Release 2.0: place and route of four seeds from a clean clone*).

| Check | Command | Result |
|---|---|---|
| line coverage | `make coverage` at 75d1ee7 | PASS: 3,068 of 3,116 lines, 98.5%, over the thirteen CI runs, in 370 s; `merge.v` 314 of 316 lines, `merge_table.v`, `noise_table_ram.v` and `row_flywheel.v` every line, `channel_regs.v` 237 of 262 |
| netlist smoke test | `make netlist-smoke` at bba9a50 | PASS: ci_a, ci_c, ci_f and ci_k on the synthesized `spume_core` (39 DP16KD and 31 MULT18X18D per channel, every cell type checked per unit), 1,028 s with the netlist of the first attempt |
| crossing bounds | `make cdc-bounds` on seed 1 of the release run (clean clone of d6248fd) | PASS, 0 failures; largest routed delay 4.52 ns (sys_clk to reg_clk) |
| four-state run | `sh sim/four_state/run.sh` in CI | PASS (CI at 4f6872c and later) |

The first netlist smoke run at 75d1ee7 failed at time zero in all four runs:
the block RAM model of `flow/netlist_smoke.py` stopped on the 4-bit ports of the
noise table (`DP16KD model: unsupported settings`). Commit bba9a50 adds 1, 2 and
4-bit ports to the model, which address the 16 data bits of a word and skip bits
8 and 17. We read all 2,048 entries of a channel's noise table through the model
with the table's INITVAL from the netlist and got both banks of
`model/tables/noise.hex`. The second run reused the synthesized netlist (the RTL
had not changed) and passed. ci_k runs moving, headlight and static scenes with
the motion check on and writes and commits a noise table, so the check and its
table ran on the netlist. The netlist build still has no channel probe.

## Release 2.1

The checks ran on the release 2.1 RTL (rtl/ of commit 601c99d, unchanged since)
from clean clones with empty build folders. The crossing check ran on the
release run itself (record *Release 2.1: place and route of four seeds from a
clean clone*).

| Check | Command | Result |
|---|---|---|
| line coverage | `make coverage`, clean clone of b59a012 | PASS: 3,092 of 3,137 lines, 98.6%, over the sixteen CI runs, in 412 s; `sensor_rx.v` 454 of 454 lines, `sensor_rx_lane.v`, `row_flywheel.v` and `lum_log.v` every line, `merge.v` 314 of 316 |
| netlist smoke test, short runs | `flow/netlist_smoke.py --rtl <copy of rtl/> --jobs 3` on the fifteen short CI runs, with the probe bound to the kept nets | PASS: 15 of 15 in 59 min (synthesis 442 s, build 1,122 s, 265 to 491 s a run); the S ring and hold assertions, the cut-line check and the motion decisions ran on the netlist |
| netlist smoke test, ci_wrap | `flow/netlist_smoke.py --only ci_wrap --jobs 2 --timeout 20000`, clean clone of 790fc72 (release rtl/) | PASS in 7,431 s (synthesis 399 s, build 827 s, simulation 6,160 s): 10 frames compared on four ports, 0 with mismatches, 7,200 merged rows and 9.2 million motion decisions equal to the model's, 4.9 million S ring reads with the assertion silent. An earlier attempt had passed only on the netlist of a copy of rtl/ whose `sensor_rx.v` lacked the start at the current pop |
| crossing bounds | `make cdc-bounds` on seed 1 of the release run | PASS, 0 failures over 2,877 paths; largest routed delay 4.78 ns (sys_clk to reg_clk) |
| four-state run | `sh sim/four_state/run.sh`, clean clone of b59a012 | PASS, 4,455 `pix` cycles with known control outputs, 62.3 us |
| seed regression | `make seed-regression JOBS=6`, clean clone of 6291f8d, and `JOBS=12` on a clean clone of d038483 with the probe's hold, decision and link-column checks | PASS, 384 of 384 cells both times (record *Seed regression*) |

Coverage below 100% is in the same places as at release 2.0: `channel_regs.v`
(237 of 262), `clock_monitor.v` (61 of 69, a clock outside the window and an
interval that never closes), `frame_stats.v` (257 of 261), `reg_port.v` (143
of 146), `retinex.v` (139 of 141), `detect_filter_ring.v` (116 of 117) and
`merge.v` (314 of 316).

The netlist smoke test keeps the probe's 21 nets with a `keep` attribute before
synthesis and binds the probe to their flattened names, so the netlist under
test differs a little from the shipping netlist: at H = 16 it has 51,805
flip-flops against 51,801 and 25,212 LUT4 against 25,174, with the same block
RAMs, multipliers and carry cells. A net that synthesis lost stops the test
before the build (the release 2.0 netlist lacks 20 of them).

## Release 2.1.1

The checks ran on the release 2.1.1 RTL (rtl/ of 9c57ba1, unchanged since)
from clean clones with empty build folders, all but the last netlist run on a
machine shared with the full-length runs. The crossing check ran on the
release run itself (record *Release 2.1.1: place and route of four seeds from a
clean clone*).

| Check | Command | Result |
|---|---|---|
| line coverage | `make coverage`, clean clone of 11d3dc8 | PASS: 3,162 of 3,202 lines, 98.8%, over the nineteen CI runs (19 of 19 passed); `sensor_rx.v` 482 of 482 and `row_flywheel.v` 495 of 495 lines |
| netlist smoke test | `flow/netlist_smoke.py --out build/release/netlist --jobs 3 --timeout 20000` on all nineteen CI runs, clean clone of 11d3dc8, with the probe bound to the kept nets | 17 of 17 short runs and ci_regs PASS: the first invocation passed ci_a to ci_e, and a second one on the same netlist (`--netlist build/release/netlist/synth_16_25/spume_core_netlist.v --only ci_e ... link_c --jobs 7`, reusing the verilated harness) passed ci_e to link_c, 13 of 13 in 2,131 s (722 to 1,303 s a run); ci_regs passed in the first invocation after about 2 h 20 min of simulation; ci_wrap was still running when the results were taken and was run again alone (next row) |
| netlist smoke test, ci_wrap | `flow/netlist_smoke.py --out build/release/netlist --only ci_wrap --jobs 12 --timeout 30000`, clean clone of 475b125 (release 2.1.1 rtl/), beside the same command on the release 2.1 tree and nothing else | PASS in 12,783 s (synthesis 407 s, build 629 s, simulation 11,691 s): 10 frames compared on four ports, 0 with mismatches, delay 5.04678 to 5.04973 slots, 7,200 merged rows and 9.2 million motion decisions equal to the model's, 4.9 million S ring reads with the assertion silent, 39 of 39 host operations; the snapshot assertion is not built into the netlist harness |
| crossing bounds | `make cdc-bounds` on seed 1 of the release run | PASS, 0 failures over 2,877 paths; largest routed delay 4.66 ns (sys_clk to reg_clk) |
| four-state run | `sh sim/four_state/run.sh` in `.ci/run` from a fresh clone of 7610ce4 | PASS, 4,455 `pix` cycles with known control outputs, 62.3 us |
| seed regression | `make seed-regression JOBS=6`, clean clone of 11d3dc8 | PASS, 456 of 456 cells in 42.2 min (record *Seed regression*) |

Coverage below 100% is where it was at release 2.1, except in
`clock_monitor.v` (61 of 65): the window that closes outside its span and the
second pause in a row are reached by the monitor's unit testbench but by no
top-level run. `channel_regs.v` (238 of 262), `frame_stats.v` (262 of 266),
`reg_port.v` (143 of 146), `retinex.v` (139 of 141), `detect_filter_ring.v`
(116 of 117) and `merge.v` (314 of 316) miss the lines they missed before.

The netlist runs of release 2.1.1 took longer than those of release 2.1: 722
to 1,303 s a short run against 265 to 491 s, and 11,691 s of simulation for
ci_wrap against 6,160 s. The slowdown is not in the netlist. The release 2.1
tree (clean clone of 790fc72, the tree of that release's ci_wrap record) ran
the same command side by side with the 2.1.1 run above, the two started four
minutes apart on a machine running nothing else, each on a core of its own and
both sharing the processor's L3 cache. Its ci_wrap passed with the same
figures in 11,458 s of simulation (synthesis 382 s, build 729 s): 2% faster
than the 2.1.1 netlist and 1.86 times its own time at release 2.1. Synthesis
and the Verilator build took about as long as at release 2.1 (399 s and 827
s), so only the simulation, whose harness steps a large flattened model on one
core, slowed down. The machine of these runs reports an AMD EPYC processor of
family 23 with 8 MiB of L3 cache for 15 cores; the processor of the release
2.1 runs was not recorded, and whether the processor, the shared cache or both
make the difference was not tested. The short runs of the first 2.1.1
invocations also shared the machine with the full-length runs. The syntheses
of those invocations passed the netlist check at all three frame sizes (573,
578 and 582 s), and the Verilator builds took 982 and 999 s.

The first netlist smoke attempt, on a clean clone of b1b9575, stopped after
synthesis: the netlist check failed on the shared register decode at the new
frame size of ci_regs (record *Synthesis determinism*), and no run was
simulated. The check's carry floor for that block was widened in 11d3dc8.

## Line coverage

`flow/coverage.py` builds the top-level testbench's harness with
`--coverage-line`, runs the CI suite (six runs of four sensors) and merges the
six coverage files with `verilator_coverage`. The harness never writes
Verilator's counters, so the script binds a small module into `spume_core`
whose final block writes them into each run's folder. A run without its file
fails the check. A line counts as covered when any of the four channels
reached it. The unit testbenches were not merged, because the top-level suite
alone is well above the target.

The CI suite passed (6 of 6 runs) and covered 2,846 of 2,901 lines, 98.1%
against the target of 90%. The files below 100% are:

| File | Lines | Covered | Share | What is not reached |
|---|---|---|---|---|
| channel_regs.v | 249 | 222 | 89.2% | the curve reset function (run at elaboration only), shadow writes of the ten parameters no CI run writes, one status word, a status read refused when the link drops while it waits |
| clock_monitor.v | 69 | 61 | 88.4% | a sensor clock outside the 1% window, and an interval that never closes |
| detect_filter_ring.v | 117 | 116 | 99.1% | one case of the modulo-6 counter |
| frame_stats.v | 256 | 252 | 98.4% | the vanishing and negative factors of the curve division |
| merge.v | 268 | 264 | 98.5% | the two highest shift and exponent codes |
| reg_port.v | 146 | 143 | 97.9% | an unknown QSPI command, the IRQ_ENABLE write |
| retinex.v | 141 | 139 | 98.6% | the clip to full scale |
| row_flywheel.v | 432 | 428 | 99.1% | a loss raised in the slot where the flywheel wraps |
| sensor_rx_lane.v | 75 | 73 | 97.3% | a lane that misses its place during alignment |

`hdr_channel.v`, `retinex_select.v` and `spume_core.v` hold no procedural line
that Verilator counts. `spume_top.v` (I/O cells and the PLL) is not simulated,
because the testbench runs `spume_core`.

## Netlist smoke test

`flow/netlist_smoke.py` synthesizes `spume_core` with `synth_ecp5` and the
short-frame reset values (ACTIVE_ROWS_RESET 16, FRAME_ROWS_RESET 25), writes
it with `write_verilog` and runs CI run ci_a of the top-level testbench on it
instead of the RTL. The checker compares every pixel, status word and register
read with the model, as it does for the RTL. LUT4, PFUMX, L6MUX21, CCU2C,
TRELLIS_FF and TRELLIS_DPR16X4 come from the Yosys installation
(`common_sim.vh` and `ccu2c_sim.vh` under `yosys-config --datdir`/ecp5, read at
run time). The installed `cells_sim.v` declares DP16KD as a black box and has
no MULT18X18D at all, so the script writes its own models of both into the
build folder. They cover only the settings that synthesis produces (four block
RAM configurations, one multiplier configuration) and stop the simulation on
any other. Before the full run we compared them once with the RTL on a small
netlist of `ram_sdp` (512 x 36 with an initial file), `merge_table_ram`,
`frame_stats_ram` and `dsp_mult` in Icarus over 20,000 cycles. They differed
only on read-during-write collisions, which the RTL declares unused. That
comparison is not kept as a script.

| Step | Figure |
|---|---|
| Synthesis | 423 s, 24,187 LUT4, 7,338 CCU2C, 50,849 FF, 152 DP16KD, 124 MULT18X18D |
| Verilator build of the netlist | 987 s (the limit we set was 20 minutes) |
| Run ci_a on the netlist | 352 s of simulation, against about 8 s for the RTL |
| Result | PASS: 14 sensor frames and 4 power-up frames compared, no mismatch |

```
port 0 ratios: 6 captured, 1 power-up black, 5 compared, 0 with mismatches, 5 expected, 0 after the stream
port 1 miscorrect: 6 captured, 1 power-up black, 3 compared, 0 with mismatches, 3 expected, 2 after the stream
verdict PASS
```

The delays on every port are the same as in the RTL run of ci_a (5.0488 to
5.0497 slots on port 0). Verilator built the netlist within the limit, so no Icarus run
was tried.

## Crossing bounds

`flow/cdc_bounds.py` loads a routed design into nextpnr without placing or
routing it again and has it write an SDF file, which holds nextpnr's own cell
delays and the routed interconnect delays. From every timing check it walks back
through the logic to the flops, block RAM outputs and pins that launch the
data. A path is a crossing when its launch clock differs from its capture clock,
and its delay is clock-to-out, routing, logic and setup, as in nextpnr's
cross-domain report. The largest delay per clock pair must agree with the
routed part of that run's `pnr.log` within 0.02 ns. Every crossing must then end
in one of these:

| Capture | Rule | Bound |
|---|---|---|
| first flop of a synchronizer (`sync_bit`, `clock_reset_sync`) | its output feeds the second flop alone, no logic in front | none, except the S ring count into `u_count_sync` |
| asynchronous clear of a reset synchronizer | LSR pin of a `clock_reset_sync` flop | none |
| held-payload capture | source is the held payload of a row below, the capturing flop comes from that row's receiving file | the row's bound |

Each path is listed with its source net, capture pin, delay and bound in
`crossings.txt` in the run's folder under `build/release/cdc/`. All five runs
passed, with every payload far inside its bound:

| Row | Bound (ns) | int1 heap | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|
| S ring written-word count (36 bits) | 8.9 | 1.38 | 1.15 | 1.38 | 1.41 | 1.20 |
| line events and payload | 10.1 | 1.82 | 1.83 | 1.57 | 1.71 | 1.64 |
| pass ticks and payload | 13.4 | 1.68 | 1.72 | 1.42 | 1.65 | 1.55 |
| register and table writes | 10.1 | 2.21 | 1.80 | 2.17 | 1.81 | 2.45 |
| status snapshots and events | 20.2 | 4.55 | 4.81 | 4.98 | 4.41 | 4.89 |
| crossing paths | | 2,849 | 2,785 | 2,785 | 2,785 | 2,785 |
| largest difference from nextpnr | | 0.01 | 0.00 | 0.00 | 0.01 | 0.00 |

The longest crossings are not payloads but the unbounded ones: the channel
reset into the port's `u_sys_running` synchronizer (5.41 to 5.95 ns) and the
reg reset into the sys reset synchronizer (3.47 to 5.83 ns). The int1 design is
an older tree with a 60-bit line event payload, hence its 240 payload paths
against 176.

## Planted faults

Each check was run once on a bad input and failed. The faults went into copies
of the design or of its outputs, under `build/release/plant/`, so the tree itself
was never changed.

| Check | Planted input | Result |
|---|---|---|
| coverage | copy of rtl/ with all sensor nibbles tied to zero in `spume_core`, run ci_d | FAIL, 87.2% |
| coverage | merge of an empty folder | FAIL, run ci_a wrote no coverage data |
| netlist smoke | copy of rtl/ with the synthesis branch of `retinex_select` using INIT 16'hACAC for 16'hCACA | FAIL, every frame of all four ports differs; the RTL run cannot see this branch |
| crossing bounds | copy of rtl/ where the sys side reads `commit_req` without its synchronizer, synthesized and routed on seed 1 | FAIL, 1,548 paths that are not allowed, into the enables of `staging` and `staged_tag` and into the table refusal |
| crossing bounds | SDF of the int1 design with one Gray-count route raised to 9.2 ns | FAIL, 9.59 ns against 8.9 ns, and the pair maximum disagreeing with `pnr.log` |
| crossing bounds | run folder without `routed.json` | FAIL, missing input |

The dead-sensor copy still reached 87.2%, because black frames run most of
the pipeline. Line coverage alone says little about whether the data path is
checked, and the comparison with the model remains the real test.

## Not run, open points

- The first runs of this record checked crossings only on routed designs of
  uncommitted trees and simulated only ci_a on the netlist. The release runs
  above close both points. Runs ci_b, ci_d, ci_e, ci_g, ci_h, ci_i and ci_wrap
  were not simulated on the netlist.
- The DP16KD and MULT18X18D models are ours. They follow the Yosys mapping of
  the block RAM, not vendor documentation, so a wrong mapping in Yosys would be
  repeated by the model and not caught.
- Held-payload rows are matched by the source register's name and the
  capture flop's RTL file. The check does not prove that the capture is enabled
  only by the synchronized toggle. A renamed source register makes the check
  fail, never pass.
- The crossing check sees only what nextpnr times. Dual-clock block RAMs have no
  path between their ports there, and their safety rests on the specification's
  argument, not on this check.
- Verilator counts statement blocks, not expressions or toggles, and counts
  the lines of functions evaluated only at elaboration as missed.
