# Synthesis determinism

The synthesis of the whole design (`make synth`: `read_verilog -sv` of every
`rtl/*.v`, then `synth_ecp5 -top spume_top`) used to crash now and then in
`opt_clean`, or to return a netlist in which one channel had lost its Retinex
stage and output buffer (record *Full-length runs of four drifting sensors*).
The flow compared the block RAM and multiplier counts of the four channels and
tried up to three times. This record finds the cause, removes it from the flow
and widens the netlist check to every cell type of every unit.

All runs used Yosys 0.69 on the shared 15-core machine, pinned with `taskset`
to at most three cores. They ran on exports of commits 84d3a0d (whose RTL is
that of release 1.0, called HEAD below) and 8d77815 (the RTL on which the
full-length runs first met the fault), and on a copy of the working tree's
RTL with the motion check in progress.

## Cause

The design itself is clean. After `proc` and `flatten` of `spume_top`,
`check -assert` reports 0 problems and `scc` finds 0 loops. The only warnings
in the synthesis log are the 24 "Replacing memory ... with list of registers"
messages of small delay lines and tables.

Yosys 0.69 runs `opt_clean` (and `opt_merge`) on a thread pool sized by the
number of cores, up to 14 worker threads here. With one thread
(`YOSYS_MAX_THREADS=1`) no worker is started and the pass runs on the main
thread. We stopped
`synth_ecp5` after its `coarse` step and compared the design digest of
repeated runs of the same input. The input was the one of the netlist smoke
test (`spume_core` read with `-defer`, reset values H = 16 and F = 25) on the
RTL of 8d77815:

| Runs of the same input, three cores | Good, same digest | Crash | One channel lost |
|---|---|---|---|
| thread pool (default), 8 runs | 4 | 2, segmentation fault in `opt_clean` after 17 and 44 s | 2 (run 1: channel 1, run 6: channels 0 and 2) |
| `YOSYS_MAX_THREADS=1`, 18 runs | 18 | 0 | 0 |

Every crash happened in one of the first `opt_clean` runs of the `coarse`
step (steps 37.13.7, 37.14.4 and 37.15.7 of the log, before and after `fsm`).
A run that lost a channel kept 6 of its 176 `out_port` cells and 11 of its
368 `retinex` cells at the end of `coarse`. We did not trace the losses to one
pass. Of seven full syntheses of the same input with the thread pool, four
crashed in the same passes (after 12 to 32 s) and three gave the same
netlist, which passes the check. Two full syntheses with one thread
gave that netlist too (digest 9e947d0e8549adf6).

Two of the crashes were caught in `gdb`. In one, a worker thread of
`ParallelDispatchThreadPool` failed a `log_assert`, and reporting it from the
worker failed the logger's own assertion again and again until the stack
overflowed. In the other, glibc aborted with "double free or corruption" in a
worker thread that was inserting into a `dict<std::string, int>`. Both are a
data race between the workers of the threaded `opt_clean`, a fault of the
tool and not of the design. The same race explains the lost channel, because
a pass that marks the used cells wrongly deletes a whole cone up to the port.
A `valgrind` run (threads serialized) was stopped at the `fsm` step after
12 minutes with 0 errors, so it says nothing about the failing pass.

We saw no fault on the RTL of HEAD in 19 threaded runs on three cores (3 full
syntheses of `spume_top`, 8 runs of its `coarse` step, 8 of `spume_core` with
H = 16 and F = 25). The race is in the tool, and any RTL change can make it
likely again, so the flow now runs Yosys with one thread.

## Fix

The synthesis rule of the Makefile sets `YOSYS_MAX_THREADS=1`
(`SYNTH_THREADS`, which is also part of the rule's input stamp), runs Yosys
once and then `flow/netlist_check.py`. A failed check prints the census and
stops the build. There is no retry. `flow/netlist_smoke.py` synthesizes its
`spume_core` with one thread as well, writes a JSON twin of its Verilog
netlist and runs the same check on it.

One thread costs no measurable time. Yosys took 465 to 509 s (421 to 454 s
of user time, 1,115 MB) in the five syntheses below on the loaded machine,
against 436 s and 1,330 MB for the last threaded synthesis of the same RTL in
the flow. In the `coarse` runs above one thread took 60 to 68 s against 70 to
85 s for the thread pool on three cores.

## Five syntheses of the same sources

Five runs of `make synth` with the new rule on the export of HEAD, three and
then two side by side, one core each. The time is that of the whole rule.

| Run | Result | Time (s) | DP16KD / MULT18X18D | LUT4 per channel | Netlist digest | File sha256 |
|---|---|---|---|---|---|---|
| 1 | pass | 486 | 152 / 124 | 6,246 6,265 6,397 6,185 | ac002a5e32c4e1fc | 769f202b1b1ec526 |
| 2 | pass | 472 | 152 / 124 | 6,246 6,265 6,397 6,185 | ac002a5e32c4e1fc | 769f202b1b1ec526 |
| 3 | pass | 485 | 152 / 124 | 6,246 6,265 6,397 6,185 | ac002a5e32c4e1fc | 769f202b1b1ec526 |
| 4 | pass | 515 | 152 / 124 | 6,246 6,265 6,397 6,185 | ac002a5e32c4e1fc | 769f202b1b1ec526 |
| 5 | pass | 514 | 152 / 124 | 6,246 6,265 6,397 6,185 | ac002a5e32c4e1fc | 769f202b1b1ec526 |

The netlist digest (`netlist_check.py --digest`) is the sha256 of one line
per cell and port: name, type, sorted parameters and sorted connections, with
every net named by the smallest of its names, all lines sorted. It ignores the
order in which Yosys writes the JSON file. Here even the files are equal byte
for byte. The digest is also that of the last threaded netlist in the flow's
`build/synth`, so a good threaded run and a single-threaded run give the same
netlist. The digest of a netlist with one detector cut (below) differs.

We also ran three syntheses with one RTLIL dump after every step of
`synth_ecp5`, with one thread and with the thread pool. Every dump was equal
across all six runs up to `map_cells`. The dumps change the netlist slightly
(other per-channel counts than the one-command synthesis), so those runs are
compared only among themselves.

## Netlist check

`flow/netlist_check.py` counts every cell type of every unit of every channel.
A cell belongs to the channel and the unit that its name carries, for example
`u_core.g_channel[2].u_channel.u_stats.`. Block RAM, LUT RAM, multipliers and
every other type that is not a logic cell must agree exactly. Logic cells
(LUT4, CCU2C, TRELLIS_FF, PFUMX, L6MUX21) may lie off the median of the four
channels by a bound, for each unit and for the channel's total. Instances
below a unit are not compared: synthesis merges equal flip-flops of a unit
and its submodules, and in the netlist of `spume_core` channel 3 named 292
`detect_filter_mirror` flip-flops after `detect_filter` while the other three
channels did not.

The bounds come from the largest distance from the median on six good
netlists: the flow netlist of HEAD, the stage-dump netlist of HEAD, the
smoke-test `spume_core` of HEAD and of 8d77815, the working tree's RTL with
the motion check in progress, and HEAD read with `read_slang`. The register
block is listed apart, because most of its decode hangs off the shared
register bus and is merged into whichever channel synthesis picks.

| Cell | Largest distance, other units | Bound, other units | Largest, register block | Bound, register block | Largest, channel total | Bound, channel total |
|---|---|---|---|---|---|---|
| LUT4 | 56 (u_flywheel, median 614) | 100 or 15% | 202.5 | 300 | 3.0% | 6% |
| CCU2C | 20 (u_lum_log, median 88) | 40 or 15% | 52.5 | 100 | 2.7% | 6% |
| TRELLIS_FF | 10 (u_stats, median 954) | 25 or 3% | 57.5 | 100 | 0.5% | 1% |
| PFUMX | 30.5 (u_detect_filter, median 684.5) | 30 or 10% | 31.5 | 60 | 3.8% | 8% |
| L6MUX21 | 4.5 (u_stats, median 12.5) | 8 or 10% | 6.5 | 16 | 7.5 | 16 |

"100 or 15%" means the larger of the two. Each bound is one and a half to two
and a half times the largest distance seen. Flip-flops are the sharp test,
because they are rarely merged between channels. A lost stage without block
RAM, LUT RAM or multipliers goes unseen only if it has fewer than 25
flip-flops, or fewer than 3% of its unit's (153 in the filter). The register
block is the weak spot, where a loss of fewer than 100 flip-flops and 300 LUT4
passes.

The check fails on a netlist that lost a stage without block RAM or
multipliers. We synthesized HEAD with the kernel choice of channel 1 taken
from the column stream instead of the orientation detectors (a parameter in
a copy of `spume_core`, `hdr_channel` and `detect_filter`), so Yosys removed
that channel's detectors. Every channel still has 38 DP16KD and 31
MULT18X18D, which the old check accepted:

```
netlist check: FAIL: the channels differ:
    (total) CCU2C: channel 1 has 1425, median 1817.5, allowed 109 either side ([1816, 1425, 1897, 1819])
    (total) LUT4: channel 1 has 5869, median 6254.5, allowed 375 either side ([6255, 5869, 6340, 6254])
    (total) TRELLIS_FF: channel 1 has 11275, median 12836, allowed 128 either side ([12838, 11275, 12861, 12834])
    u_detect_filter CCU2C: channel 1 has 481, median 894, allowed 134 either side ([894, 481, 894, 894])
    u_detect_filter LUT4: channel 1 has 1136, median 1524, allowed 229 either side ([1525, 1136, 1523, 1528])
    u_detect_filter TRELLIS_FF: channel 1 has 3712, median 5098, allowed 153 either side ([5098, 3712, 5098, 5098])
    u_regs TRELLIS_FF: channel 1 has 1265, median 1439.5, allowed 100 either side ([1441, 1265, 1465, 1438])
```

The register block of channel 1 also lost about 180 flip-flops that hold the
detector thresholds, which fed only the cut detectors. Run through `make synth`
with the new rule, the same copy stops after the check with `Error 1` and
leaves no `spume.json`.

`--drop CHANNEL:UNIT` removes the logic cells of one unit from a good netlist
before the check. On the flow netlist of HEAD
each of these fails: `2:u_stats` (1,743 cells), `0:u_rx.g_lane[3].u_lane`
(166 cells, u_rx flip-flops 1,250 against 1,343 with 40 allowed),
`3:u_retinex.u_curves` (528 cells) and `1:u_port.u_tick` (52 cells, u_port
flip-flops 199 against 244 with 25 allowed). The netlist smoke test's check
refused a `spume_core` JSON with `2:u_stats` dropped.

## Front end

`read_slang` of HEAD (with `-D SYNTHESIS` and blackbox declarations of the
eleven device primitives, which it cannot take from the cell library) gave a
netlist that passes the check but is not the flow's netlist: 32 DP16KD and
about 12,300 LUT4 per channel instead of 38 and 6,250. It warned that the
local variables of two functions of `channel_regs.v` (lines 396 and 573) have
no asynchronous load value. Those are function variables of a block with an
asynchronous reset and hold no state, so the warning is harmless. We did not
use `read_slang` further.

## Commands

```
python3 flow/synth_repeat.py --tree build/synth/old8d --out OUT --runs 8 --cpus 12-14 \
    --until map_ram --top spume_core --chparam ACTIVE_ROWS_RESET=16 FRAME_ROWS_RESET=25
python3 flow/synth_repeat.py ... --threads 1 --runs 18 --jobs 3     # one thread
taskset -c N make synth OUT=build/synth/makeN                       # five times
python3 flow/netlist_check.py --digest --spread NETLIST
python3 flow/netlist_check.py --drop 2:u_stats build/synth/make1/synth/spume.json
```

`flow/synth_repeat.py` prints one row per run (exit, last pass, time, memory,
block counts, check, digest) and fails unless every run gave the same good
result. It failed on the threaded runs of 8d77815.

## Open

- The race is in Yosys and is not fixed. Other rules that run Yosys with the
  thread pool (`make ooc`, the growth script of the merge unit) can still meet
  it, and their netlists are not checked this way.
- The cause inside `opt_clean` was not narrowed to a function, because the
  installed binary has no debug symbols. We did not try a newer Yosys.
- The faults were reproduced on 8d77815 only. On HEAD none appeared in 19
  threaded runs, so the single-threaded runs on HEAD show determinism but
  cannot show the cure there.
- `--netlist` runs of the smoke test on a Verilog netlist without its JSON twin
  still check only block RAMs and multipliers.
- We did not run `make synth pack` or `make netlist-smoke` in the repository.
  The five syntheses ran on an export of HEAD with the new rule, and the
  smoke test's synthesis and check ran on HEAD's RTL (402 s, 38 DP16KD and
  31 MULT18X18D per channel) without its simulations.

## Release 2.1.1: the PFUMX bound

With the flywheel's ring tag clear of release 2.1.1, synthesis on one thread
maps the flywheel of channel 1 into 94 PFUMX against 38, 37 and 33 in the
others (LUT4 791 against 717 to 721, flip-flops 894 against 893), and the
netlist check failed (`u_flywheel PFUMX: channel 1 has 94, median 37.5,
allowed 30 either side`). The flip-flop counts show no lost logic, so the
PFUMX floor went from 30 to 60. The check passed on that netlist with the new
floor, and `make synth pack` passed (156 DP16KD, 124 MULT18X18D). A stage lost
to the race would still fail the flip-flop bound of 25 or 3%.

The netlist smoke test of release 2.1.1 synthesizes the core at a third frame
size (H = 200, F = 209) for run ci_regs. There the shared register decode went
into channel 2 (`u_regs` CCU2C 39, 39, 150, 39; flip-flops 1,451 to 1,504), and
the check failed against its floor of 100, so the smoke test stopped before
any simulation. At H = 16 the same block sat in channel 0 (110 against 39 to
79). The carry floor of `u_regs` is now 150, and both netlists pass.
