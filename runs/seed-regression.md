# Seed regression

Every top-level run plans its sensors' phases, clock phases and lane delays from
a seed. Until this release a run's seed was its place in the suite plus one, so
CI ran each run at one seed and adding a run moved the seeds of the others. Run
ci_f was known to fail at some seeds with "capture frame 8 has no line". We ran
every run at 24 seeds before and after the fixes, side by side, and read every
failure.

## Before: release 2.0

The first table ran on a clean clone of a7cabc5 (release 2.0 with its checker),
one suite at a time with `run.py --suite ci --seed S --jobs 6` for S = 1 to 24.
In that tree run `i` of the suite (ci_a is 0) gets seed S + i, so each column is
one invocation, not one seed of every run. Each invocation took 156 to 301 s.

| Run | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 | 11 | 12 | 13 | 14 | 15 | 16 | 17 | 18 | 19 | 20 | 21 | 22 | 23 | 24 | passes |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| ci_a | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | 24/24 |
| ci_b | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | 24/24 |
| ci_c | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | 24/24 |
| ci_d | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | 24/24 |
| ci_e | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | 24/24 |
| ci_f | P | **F** | **F** | P | P | P | P | P | P | **F** | P | **F** | P | **F** | **F** | P | P | **F** | P | P | **F** | P | P | P | 16/24 |
| ci_g | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | 24/24 |
| ci_h | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | 24/24 |
| ci_i | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | 24/24 |
| ci_j | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | 24/24 |
| ci_k | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | 24/24 |
| ci_dropout | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | 24/24 |
| ci_wrap | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | P | 24/24 |

Every failure is ci_f, port 1 (stop_290, -2,000 ppm), with "port 1: capture
frame 8 has no line". Capture frame 8 is a black frame that the flywheel starts
one frame period after A6, the last frame that the model has, which was
captured and compared. The harness writes a line only when it ends, and that
frame's first line began less than a line time (17.24 us) before the simulation
ended, so the capture had a frame header and no line. The checker failed it
before trying to match it. The seeds that fail are those whose phases put that
line start inside the last line time.

## Fixes

- The checker places a frame that has a header and no line by its header time
  when it is the frame still being sent at the end, and then counts it as after
  the stream. Any other frame without a line still fails. A model frame is
  required only when the planned end left time to send its first line, a bound
  taken from the plan and never from the capture, so a frame deleted from a
  capture is still missed (the planted fault `missing_frame` of
  `tests/top/plant.py` drops the last live frame of a port and is caught). The
  rule is in the README of the top-level testbench (End of a run).
- Every run names its own seed in `suites.py` (the seeds the runs had before,
  ci_a 1 to ci_dropout 13), `--seed` is an offset, and `make seed-regression`
  runs every run of the CI suite at its own seed and the next 23.

On the same release 2.0 RTL and model with the new checker and seeds
(`flow/seed_regression.py --jobs 3`, 45.2 min), all 312 cells passed, and the
same run folders checked with the checker of a7cabc5 failed 8 cells, all ci_f
with the same frame. No model frame was excused by the new rule in any cell.

## After: release 2.1

`make seed-regression JOBS=6` on a clean clone of 6291f8d, the release 2.1 RTL
and model with the three link-event runs, took 27.5 min while the full-length
runs used four other cores:

```
seed regression: PASS (384 of 384 cells) in 27.5 min
```

| Run | Own seed | Cells passed | Simulation s, median | Cell s, median |
|---|---:|---:|---:|---:|
| ci_a | 1 | 24 of 24 | 8 | 11 |
| ci_b | 2 | 24 of 24 | 9 | 12 |
| ci_c | 3 | 24 of 24 | 10 | 16 |
| ci_d | 4 | 24 of 24 | 6 | 9 |
| ci_e | 5 | 24 of 24 | 7 | 10 |
| ci_f | 6 | 24 of 24 | 11 | 16 |
| ci_g | 7 | 24 of 24 | 8 | 11 |
| ci_h | 8 | 24 of 24 | 8 | 11 |
| ci_i | 9 | 24 of 24 | 11 | 15 |
| ci_j | 10 | 24 of 24 | 11 | 14 |
| ci_wrap | 11 | 24 of 24 | 161 | 232 |
| ci_k | 12 | 24 of 24 | 11 | 15 |
| ci_dropout | 13 | 24 of 24 | 7 | 10 |
| link_a | 41 | 24 of 24 | 7 | 10 |
| link_b | 42 | 24 of 24 | 8 | 12 |
| link_c | 43 | 24 of 24 | 7 | 10 |

Over all cells that is 1.92 hours of simulation and 2.74 hours of cell time.
Every cell of every run passed at offsets 0 to 23, so no failure is left to
read.

The regression ran again on a clean clone of d038483, whose `rtl/` and
`model/` are those of the release and whose checker adds the probe's S count
hold assertion, the motion decisions compared with the model on every merged
pixel, and the link columns of every merged row (the probe's first substituted
column against the model's). With the machine to itself and twelve jobs:

```
make seed-regression JOBS=12
seed regression: PASS (384 of 384 cells) in 9.8 min
```

Every run passed at all 24 offsets again, with 1.19 hours of simulation and
1.77 hours of cell time over all cells. The full-size suite (`--suite full`) and the full-length runs are not part
of the regression.

## Release 2.1.1

The regression ran on a clean clone of 11d3dc8 (RTL of 9c57ba1, model of
635812a), with the three new runs ci_regs (200 active rows), ci_rings and
ci_fly, while the full-length runs and the netlist smoke test shared the
machine:

```
make seed-regression JOBS=6
seed regression: PASS (456 of 456 cells) in 42.2 min
```

Every run passed at all 24 offsets, with 2.41 hours of simulation and 4.01
hours of cell time. ci_regs is the slowest short-frame run (79 s of simulation
and 197 s a cell, median), ci_wrap 127 and 184 s.
