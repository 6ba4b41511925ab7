# Motion check in the model

These runs fixed the default noise table and the figures of the motion check in
the specification (Motion check), before any RTL of the check. All of them ran
on the bit-exact model and the floating-point version, one core each, with the
cases rendered into `build/cases/`. The full-size scenes are `static_full`,
`full_tag_wrap`, `angles_full`, `gradient_120db`, `motion_full` and the new
`motion_headlight_full`.

```
export PYTHONPATH=model OMP_NUM_THREADS=1
python3 -m spume.compare --case tests/cases/{static_full,full_tag_wrap,angles_full,gradient_120db,motion_full,motion_headlight_full}.json [--noise-k K] [--motion 0]
python3 -m spume.compare --branches 256 4095 --branches 224 3800 --branches 288 4095
python3 -m pytest -q tests/model/test_motion_figures.py tests/model/test_fixed_float.py -m fullsize
```

## Ghost pixels, first definition

The first definition of a ghost pixel compared the merged radiance with the
scene's radiance at the time of the shortest unsaturated exposure, and counted
a pixel when it was more than a quarter stop off while the same pixel of a still
copy of the scene (every exposure rendered from that reference, with noise) was
not. A scratch script (not kept) measured it. On `motion_full` it gave 56,889 ghost pixels in frame 0 with the check
off, where only 18,515 pixels have exposures more than a quarter stop apart, and
the check removed 0.7% of them. The count was read noise in the darkest rows,
where one copy lands inside the quarter stop by chance and the other does not,
and the fallback to S could never pass it, because a dark pixel that falls back
to S reads 0 or 256. The definition in the specification adds a second bound of
three standard deviations of the reference exposure's noise and drops the still
copy. With it the release 1.0 merge has no ghost pixel on any still frame, and
frame 0 of `motion_full` has 688.

## Choice of K

Worst frame of each figure over the six scenes, the noise table built with
`--noise-k K`:

| K | Fallback, still | Ghost pixels on still frames | Ghosts removed, moving | Branches differ |
|---|---|---|---|---|
| 3 | 2.4e-4 | 92 | 77.7% | 4.3e-6 |
| 4 | 2.8e-5 | 6 | 82.3% | 0 |
| 5 | 1.4e-5 | 1 | 71.9% | 0 |
| 6 | 1.4e-5 | 1 | 68.2% | 0 |

At K = 3 the false fallbacks take a noisy S that is itself an outlier, so they
become ghost pixels of their own and the moving scenes lose more than they
gain. Above 4 the thresholds miss more of the real disagreements. K = 4 is the
default (`tables.NOISE_K`), and `model/tables/noise.hex` holds that table.

## Tolerance, check off and on

Worst over every frame and both curves (reset and six updates):

| Scene | Mean, off | Mean, on | 99.9th pct, off | 99.9th pct, on | Beyond 1/4 stop, off | Beyond 1/4 stop, on |
|---|---|---|---|---|---|---|
| static_full | 0.0084 | 0.0084 | 0.0571 | 0.0571 | 6.0e-5 | 6.0e-5 |
| full_tag_wrap | 0.0084 | 0.0084 | 0.0574 | 0.0574 | 7.5e-5 | 7.5e-5 |
| angles_full | 0.0072 | 0.0072 | 0.0509 | 0.0509 | 1.7e-4 | 1.7e-4 |
| gradient_120db | 0.0059 | 0.0059 | 0.0453 | 0.0453 | 1.5e-6 | 1.5e-6 |
| motion_full | 0.0073 | 0.0073 | 0.0528 | 0.0527 | 6.0e-5 | 5.9e-5 |
| motion_headlight_full | 0.0074 | 0.0074 | 0.0529 | 0.0531 | 6.0e-5 | 5.8e-5 |

Every scene meets the unchanged limits (0.015, 0.08, 5e-4) with the check on.
The pytest run above passed 18 of 18 (six scenes each for the tolerance with
the check off, with it on, and the check's figures) in 3 min 6 s.

## Figures of the check, default table

| Scene | Fired | Fallback | Branches differ | Ghosts, off | Ghosts, on | Removed |
|---|---|---|---|---|---|---|
| static_full | 7.5e-3 | 2.1e-5 | 0 | 0, 0, 0 | 6, 5, 2 | |
| full_tag_wrap | 7.6e-3 | 2.8e-5 | 0 | 0, 0, 0 | 5, 3, 5 | |
| angles_full | 7.3e-2 | 1.2e-5 | 0 | 0, 0 | 3, 6 | |
| gradient_120db | 1.4e-1 | 2.4e-5 | 0 | 0, 0 | 0, 4 | |
| motion_full | 2.0e-3 | 1.4e-3 | 0 | 688, 880, 1168 | 117, 133, 163 | 83.0%, 84.9%, 86.0% |
| motion_headlight_full | 2.4e-3 | 1.4e-3 | 0 | 739, 931, 1210 | 131, 150, 175 | 82.3%, 83.9%, 85.5% |

Fired, fallback and branch figures are the worst frame, and ghost pixels are
listed per frame. Most fired pixels of the still scenes have M saturated, where
the fallback equals the blend. The ghost pixels that remain with the check on
are mostly at the edges of the moving bright bus, which S sees at another place
than M, and the difference stays below the threshold at S codes of 100 to 190. There the
threshold is a quarter to a half of `R_S` because S is that noisy.

In `motion_headlight_full`, 32 pixels of every frame have M and S saturated and
L not (24 of them on road at about 50 L-exposure LSB). The check fires on all of
them and writes `R_L`, as release 1.0 did, where the fallback to S of the first
plan would have written about 1.1e6.

## Branch differences

```
ratios 256, 4095: 40 code pairs (L, M) and 20 (M, S) decide differently; static rate at most 1.09e-05 (at 3772 L-exposure LSB)
ratios 224, 3800: 28 code pairs (L, M) and 25 (M, S) decide differently; static rate at most 6.99e-07 (at 6911 L-exposure LSB)
ratios 288, 4095: 18 code pairs (L, M) and 14 (M, S) decide differently; static rate at most 1.93e-06 (at 4469 L-exposure LSB)
```

At 256 and 4,095 every listed pair has `|d|` within 0.07% of `T`. The static
rate takes each exposure's code as Gaussian in the exposure domain with the
sensor model's sigma, an approximation of the generator's Poisson and read
noise.

## Checks seen to fail

`python3 -m spume.tables --check` failed with one line of `noise.hex` changed.
The still figure failed on `static_full` with a table built at K = 1 (0.127 of a
frame falls back), and the moving figure failed on `motion_full` with an
all-zero table (threshold `8 R_b`, which removed -4.9% of the ghost pixels).
`test_motion_figures.py` keeps small versions of both as tests.

## Not covered

`test_scene.py::test_scene_spans_120_db` first failed on
`motion_headlight_full`, because it required that no radiance saturates S, and
this scene saturates S on purpose. The test now requires the opposite for this
one scene, and all six pass. The ghost figure rests on two moving scenes of three frames each, and
the still figure on the default ratios only. The noise table assumes a ratio of
16 within each pair, and only `motion_full`'s other ratios (224 and 3,800, 288
and 4,095) test it away from 16. The long cases, the channel model on the
full-size streams with the check on and everything in RTL were not run here.
