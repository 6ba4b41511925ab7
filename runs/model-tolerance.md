# Fixed point against the floating-point method

This run fixed the tolerance of the bit-exact model against the floating-point
version of the same method, before any RTL was committed. It compares the two on
every frame of the four generated full-size scenes (`static_full`,
`motion_full`, `angles_full`, `gradient_120db`), once with the curve of the
reset state and once after six curve updates on the frame. The error of a pixel
is the absolute difference of the two outputs in stops, over the pixels whose
floating-point output lies between 16 and 4,095. `tests/model/test_fixed_float.py`
makes the same comparison against the limits in the specification
(`python3 -m pytest tests/model -m fullsize -k fixed_float`).

The first comparison was made with the method as first written, where the 3x3
luminance was shifted right by four bits and the curve slopes and node products
were floored. In the darkest areas the integer luminance lost up to an LSB, so
the log, the illumination and the gain all moved, and 3.6% of the pixels of the
static scene were more than a quarter stop from the floating-point output. The
floored slopes also put every settled curve node up to 2.5 units low, a bias of
4 to 6 output codes. The luminance now keeps its four fraction bits and the
slopes and node products are rounded.

| Scene, curve | Mean before | Mean after | 99.9th pct before | 99.9th pct after | Beyond 1/4 stop before | Beyond 1/4 stop after |
|---|---|---|---|---|---|---|
| static_full, settled | 0.0362 | 0.0084 | 0.448 | 0.057 | 3.6e-2 | 6.0e-5 |
| motion_full, settled | 0.0307 | 0.0066 | 0.446 | 0.053 | 3.8e-2 | 6.0e-5 |
| angles_full, settled | 0.0134 | 0.0059 | 0.325 | 0.051 | 2.7e-3 | 1.7e-4 |
| gradient_120db, settled | 0.0200 | 0.0059 | 0.387 | 0.045 | 7.4e-3 | 0 |
| static_full, reset curve | 0.0241 | 0.0070 | 0.594 | 0.047 | 4.1e-2 | 1.6e-5 |
| angles_full, reset curve | 0.0100 | 0.0072 | 0.432 | 0.044 | 6.0e-3 | 1.2e-4 |

Each figure is the worst frame of its scene. The share of pixels where the two
versions choose a different kernel shape fell from 14% to 0.4% on the static
scene, because the dark pixels no longer flip between detector levels.

With these results the specification fixes the tolerance at a mean of 0.015
stop, a 99.9th percentile of 0.08 stop and at most 5 x 10^-4 of the pixels beyond
a quarter stop. The worst figures after the change are 0.0084, 0.057 and 1.7e-4,
all from the settled curve. No limit is set on the largest error, which reaches
about two stops at pixels where the two versions choose different kernels.

Not covered: scenes other than the four generated ones, and the short-frame
cases, which the tolerance does not apply to.

## Dark scenes of release 2.1

Two of the seven eight-frame scenes (`tests/cases/ghost_*.json`) missed the
tolerance with the motion check off, and the check on had not been run on any
of them. `tests/model/tolerance_dark.py` takes the evaluations of
`test_fixed_float.py` (and of `test_motion_figures.py` with the check on) and
reports the worst figure of each limit. On the frame with the worst 99.9th
percentile it then walks from the floating-point method to the fixed-point
model, taking one more stage from the fixed point at each step (merged
radiance, log luminance, kernel choice, illumination, gain, output), and splits
the error of each judged pixel by the first step that moves it by 1/64 stop or
more and by its merged radiance.

```
python3 tests/model/tolerance_dark.py --check both --jobs 3 ghost_dark_vehicle ghost_tunnel_mouth \
    ghost_left_fast ghost_right_slow ghost_up ghost_down ghost_diagonal
```

The tree was 790fc72 with the script added, and the cases were rendered into
`build/tolerance-dark/cases/`. The run took 2 min 29 s on three cores (46 to
55 s per scene for both settings). Worst figures over the 16 evaluations of
each scene, against 0.015, 0.08 and 5e-4:

| Scene | Mean, off | Mean, on | 99.9th pct, off | 99.9th pct, on | Beyond 1/4 stop, off | Beyond 1/4 stop, on |
|---|---|---|---|---|---|---|
| ghost_dark_vehicle | **0.0194** | **0.0194** | **0.113** | **0.113** | 2.5e-5 | 2.5e-5 |
| ghost_tunnel_mouth | 0.0132 | 0.0132 | **0.104** | **0.104** | 5.8e-5 | 7.4e-5 |
| ghost_left_fast | 0.0076 | 0.0076 | 0.046 | 0.046 | 1.4e-5 | 1.4e-5 |
| ghost_right_slow | 0.0075 | 0.0075 | 0.047 | 0.047 | 3.6e-6 | 3.6e-6 |
| ghost_up | 0.0145 | 0.0145 | 0.048 | 0.048 | 1.8e-5 | 1.2e-5 |
| ghost_down | 0.0095 | 0.0095 | 0.047 | 0.047 | 1.9e-5 | 6.4e-6 |
| ghost_diagonal | 0.0067 | 0.0068 | 0.050 | 0.050 | 2.0e-6 | 8.7e-6 |

The check changes no miss. It never falls back on `ghost_dark_vehicle`, and on
`ghost_tunnel_mouth` it moves only the share beyond a quarter stop. Every miss
is on the reset curve. After six curve updates the worst mean and 99.9th
percentile are 0.0086 and 0.041 on `ghost_dark_vehicle`, and 0.0082 and 0.031
on `ghost_tunnel_mouth`. The walk on the worst frames:

| Fixed point up to | dark_vehicle frame 4, mean | 99.9th pct | tunnel_mouth frame 6, mean | 99.9th pct |
|---|---|---|---|---|
| nothing, float output rounded | 0.0189 | 0.044 | 0.0109 | 0.044 |
| merged radiance | 0.0000 | 0.002 | 0.0003 | 0.003 |
| log luminance | 0.0008 | 0.003 | 0.0008 | 0.003 |
| kernel choice | 0.0012 | 0.106 | 0.0011 | 0.100 |
| illumination | 0.0030 | 0.105 | 0.0027 | 0.101 |
| gain | 0.0035 | 0.105 | 0.0041 | 0.101 |
| output (the model) | 0.0194 | 0.113 | 0.0131 | 0.104 |
| the model with the float kernel choice | 0.0191 | 0.049 | 0.0129 | 0.047 |

Both misses start with the reset curve. Its anchors (640, 1,280) give a lower
slope of 1.0, so every G node below L = 512 is clamped to O_lo = 384. With the
reset C curve (slope 1.25) the gain on that flat part is
`g = 384 - L + 0.25 (l - L)`, and the output is `8 * 2^(1.25 (l - L) / 128)`
codes whatever the radiance. A uniform dark road comes out at 8 codes, under
the floor of 16 at which the tolerance starts judging, and only pixels at
least 0.8 stop above their own illumination are judged. Those are the noise
peaks of a road of 4 to 8 L-exposure LSB. They make up 4.3% of frame 4 of
`ghost_dark_vehicle` (20.5% of the tunnel frame, and 77% of the worst
`static_full` frame with `python3 tests/model/tolerance_dark.py static_full`),
and 89% of them have a float output of 16 to 23 codes.

The mean is the rounding of the output code. At an output of `v` codes, rounding
to a whole code costs `0.25 / (v ln 2)` stop on average, which is 0.0225 at 16
and 0.015 at 24. The float method's own rounded output already scores 0.0189 on
that frame. The fixed-point stages before the output add 0.0035 if it is left
unrounded, and together they give 0.0194. So about 97% of the mean would remain
with any 12-bit output, and `ghost_up` (0.0145, of which 0.0141 is rounding)
comes close to the limit for the same reason.

The 99.9th percentile is the kernel choice. Every pixel beyond 0.08 stop (72 on
`ghost_dark_vehicle`, 279 on `ghost_tunnel_mouth`) uses a different kernel in
the two versions, and 93% and 97% of them lie on the flat part of G. In the
dark the merged radiance is identical and the log differs by at most 0.68 Q5.7
units (frame 4 of `ghost_dark_vehicle`), but a changed kernel on a noisy
neighbourhood moves L by a median of 11.2 and 12.5 units. The gain moves by
`G'(L) - C'(dc)` times that, which is -1.25 on the flat part, so 1.25 x 11.2 /
128 = 0.11 stop. On a part of unit slope, as on the settled curve, the factor
is 0.25 and the same change costs 0.022 stop. The kernels differ on 1.9% of
either frame, about as often as on `static_full` (2.0%). There the flipped
pixels beyond 0.08 stop are 0.05% of the judged pixels, while here they are
0.18% and 0.15%, more than the 0.1% that the percentile leaves out. With the
float kernel choice the model reaches 0.049 and 0.047. Of the 1.92% flips of
the dark frame, 0.85% come from the integer log alone (float detectors on the
fixed log). The rest come from the detector arithmetic. A one-off run (not
kept) of the float detectors with the factor 0.703 of `q(u)` in place of
1/sqrt(2), which is 0.56% low, flipped 1.03% on its own. Of the 72 pixels, 39
changed level and 33 changed orientation.

No pytest test was added for the check on, because the seven scenes take
5 min 37 s of CPU time, so the figures above stand in this record only. The
channel model and the RTL were not run on these scenes, only the worst
99.9th-percentile frame of each scene was walked stage by stage, and no change
to the method or the tolerance was tried.
