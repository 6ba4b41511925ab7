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

## Ghost figure on eight-frame scenes

The two moving scenes above have three frames each, and most of their ghost
pixels come from one bus moving left. We judged the same two figures, with
unchanged limits and the default table, on seven new full-size scenes of eight
frames (`tests/cases/ghost_*.json`). Velocities are in pixels per row slot, and
0.02 and 0.15 of the width per frame are 0.034 and 0.256 of them.

Each scene has a still copy for the still figure. It is the same case with
every velocity at zero and every group placed where the moving case has it when
the middle row of that frame is read, with the noise of the moving frame. So
the copy holds the same lamps, vehicle and background, and differs from the
moving frame only where something moves. The still copies are judged at frames
0, 2, 4 and 6 to keep the run short. `motion_full` and `motion_headlight_full`
got still copies of their frames 0 and 2 as well, and their moving figures stay
with `test_check_figures`.

```
export PYTHONPATH=model OMP_NUM_THREADS=1
python3 -m pytest -p no:cacheprovider tests/model/test_motion_figures.py -k "ghost or expected" -rA --durations=0
```

The tree was 219e691 with the files of this section added. The run gave
`77 passed, 13 deselected, 13 xfailed in 229.13s` on one core while the machine
ran at a load of about 14 on 15 cores (170 s for the 56 moving frames, 58 s for
the 34 still frames). The same selection with pytest-xdist and `-n 3` took 94 s.
Each frame is its own test, so `-n` spreads them. `test_check_figures`, which
no longer lists the `ghost_` scenes, passed on the six scenes above
(`6 passed, 97 deselected in 19.86s`, cases already built).

| Scene | Motion | Width per frame | Still fallback, worst | Ghosts, off | Ghosts, on | Removed, worst | Result |
|---|---|---|---|---|---|---|---|
| ghost_left_fast | lit bus, left at 0.256 | 0.150 | 2.2e-5 | 2,681 to 5,801 | 98 to 295 | 93.1% | pass |
| ghost_right_slow | car with headlights, right at 0.034 | 0.020 | 4.0e-5 | 14 to 24 | 3 to 8 | 50.0% | miss on 5 of 8 frames |
| ghost_up | tail lights, up at 0.1 (ratios 224, 3,800) | 0.059 | 3.7e-5 | 158 to 191 | 2 to 21 | 88.2% | pass |
| ghost_down | headlights, down at 0.06 | 0.035 | 7.6e-6 | 22 to 34 | 0 to 4 | 81.8% | pass |
| ghost_diagonal | lit sign, (0.15, 0.1) right and down (ratios 288, 4,095) | 0.106 | 4.1e-5 | 12,174 to 13,530 | 511 to 692 | 94.7% | pass |
| ghost_dark_vehicle | unlit car of 0.6 to 1.5 LSB on road of 4, right at 0.1 | 0.059 | 0 | 0 | 0 | none | miss on 8 of 8 frames |
| ghost_tunnel_mouth | headlights out of the dark wall into the opening (0.07, -0.035), and from the opening into the tunnel (0.05, 0.035) | 0.046, 0.036 | 1.1e-6 | 40 to 633 | 3 to 45 | 86.6% | pass |
| motion_full | still copy only | | 2.1e-5 | | | | pass |
| motion_headlight_full | still copy only | | 2.5e-5 | | | | pass |

No pixel of any frame chose a different branch in the two versions. The check
fired on up to 3.7% of a moving frame (`ghost_tunnel_mouth`, where M saturates
in the opening and the fallback equals the blend) and fell back on up to 2.7%
(`ghost_diagonal`, whose sign L smears over 54 pixels). With the check on the
still copies have 0 to 9 ghost pixels a frame. With it off they have none,
except one pixel in each of frames 0 and 4 of the `ghost_tunnel_mouth` copy. That
pixel lies in the part of the opening at 60,000 L-exposure LSB, where M is near
full scale and the blend is `R_S`, and S reads about 16% low (4 sigma). So an S
outlier alone can be a ghost pixel where S carries 4% noise. It counts in the
moving frames of that scene too, with the check off and on alike.

### ghost_right_slow

| Frame | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 |
|---|---|---|---|---|---|---|---|---|
| Ghosts, off | 14 | 22 | 14 | 22 | 14 | 23 | 14 | 24 |
| Ghosts, on | 7 | 8 | 3 | 4 | 5 | 5 | 4 | 8 |
| Made by the check | 6 | 8 | 2 | 4 | 3 | 3 | 3 | 5 |
| Removed | 50.0% | 63.6% | 78.6% | 81.8% | 64.3% | 78.3% | 71.4% | 66.7% |

At 0.034 pixels per slot the car moves 10 pixels while L is exposed, and only
pixels at the edges of its two headlights differ by more than three sigma of S. The check
removes all but 0 to 3 of those ghost pixels. It also falls back on a few pixels
of the sky gradient (2,000 to 40,000 L-exposure LSB), where S reads codes 68 to
172 and an S outlier passes the threshold, and the outlier is itself more than
three sigma from the reference. These are not motion, because the still copy
has them too (9, 7, 5 and 2 at frames 0, 2, 4 and 6). `static_full` shows the
same kind (2 to 6 per frame, above). With 14 ghost pixels in a frame, 75% needs
at most three such pixels, so the figure cannot be met on a scene whose moving
content makes so few ghosts. The scene stays as written and the five frames
are expected misses in the test.

### ghost_dark_vehicle

L smears the car over 30 pixels, but in the dark the pair (L, M) takes L with
`alpha = 0`, and the error is a few L-exposure LSB. The reference is S, whose
noise at black is 1.5 S LSB, about 384 L-exposure LSB at `rho_S = 4,095`, so a
ghost pixel needs an error above about 1,150 L-exposure LSB. The scene has no
ghost pixel with the check off or on, and the removed share is not defined.
The check never fell back on this scene (moving or still), so it does not make
the car worse, but the figure cannot judge a dark vehicle on a dark road. All
eight frames are expected misses.

### First version of ghost_diagonal

The first `ghost_diagonal` had a textured rectangle in its moving group. The
generator draws a texture in the pixels of the region that it paints for the
group, and that region depends on the exposure time, so L, M and S saw different
textures on the same sign. We took the texture out of the scene before the run
above (its first version removed at least 90.6% on each of its eight frames). A
textured element in a moving group does not move with the group, and no case
should use one until the generator draws textures in the element's own
coordinates.

### Checks seen to fail

With `("ghost_right_slow", "moving", 0)` dropped from `EXPECTED_MISSES` that
test failed (`the check removes 0.500 of 14 ghost pixels, limit 0.75`), and with
`("ghost_left_fast", "moving", 3)` added it failed as `XPASS(strict)`. Through the
same helper, a table built at K = 1 made 0.115 of the still copy of
`ghost_down` frame 0 fall back, and an all-zero table removed 38.1% of the 5,785
ghost pixels of `ghost_left_fast` frame 3, and both were caught.

### Not run

The tolerance against the floating-point version, the channel model and the
RTL were not run on the `ghost_` scenes, and the still copies at odd frames are
not judged. An earlier run of the same scenes (with the first `ghost_diagonal`)
took every still frame, and the worst was 4.9e-5 (`ghost_right_slow` frame 1).
The helper renders each frame with the generator's own `Scene` and `expose`.
For `ghost_up` frames 0 and 5 its codes and radiance equal those that
`python3 -m spume.scene` writes.
