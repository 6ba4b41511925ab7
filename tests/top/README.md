# Top-level testbench

The testbench runs `spume_core` in Verilator with four sensors, the register
port and all four output ports, and compares every output word with the channel
model. The C++ harness in `sim/top/harness.cpp` drives the clocks, the sensor
lanes and a QSPI host, captures the ports and checks their timing. A probe
(`sim/top/channel_probe.sv`) is bound into every channel for the S ring
assertion and reports the substituted columns of every merged row. The Python
side in this folder plans each run, builds the harness, and checks the captures
against the model.

## Running

```
python3 tests/top/run.py --suite ci          # short frames, 200-row frames and one full-size run
python3 tests/top/run.py --suite full        # 1280 x 720, F = 750, three frames a sensor
python3 tests/top/long.py                    # three full-length runs, 121 frames a sensor (make long)
python3 tests/top/long.py --frames 8         # the same plan cut to eight frames, as a trial
python3 tests/top/plant.py                   # every check must fail on its own planted fault
python3 tests/top/release_frames.py --check  # the release 1.0 frames are what the release model gives
make seed-regression                         # every CI run at 24 seeds, outside CI
```

`long.py` runs four drifting sensors (+300, -300, +1,000 and -1,000 ppm) over
121 frames each at 1280 x 720 and F = 750, all with the motion check on. The
first run has moving scenes only (`long_motion` and `long_traffic`, whose
headlights pass every 20 frames in each direction). The second has a clock stop
in a moving scene, a channel reset after which the host commits the check
again, a noise table commit and a response table commit, each on its own
sensor. The third, `long_faults`, has link faults on every sensor (bit errors
with miscorrected row tags, a second loss during black frames, cut L, M and S
lines, lane dropouts, a silent lane), a pix reset and a hold of the reset pin,
after which the model restarts every port as at power-up. It checks every frame
against the model like `check.py`, and adds the frame numbering, the rate over
the whole run (over the spans of live frames between resets and losses in the
third run) and the delay on every line. The three took 1 h 35 min side by side at
release 2.1 from an empty build folder (run record *Full-length runs of four
drifting sensors*). Each run has its own seed (1, 2 and 3), and `--seed N` is an offset
as for `run.py`. `--frames N` cuts every case to N
frames and moves the events in proportion, keeping each event's frames inside
the run.

A sensor marked `release_frames` in `suites.py` runs with the motion check off
(MOTION keeps its reset value) and its port is compared, besides the model,
with the output frames of release 1.0 in `release_1.0_frames.txt`. That file
holds digests of every output frame of those sensors as the model of the
release commit gives them. `release_frames.py` unpacks that model with
`git archive` into the build folder and renders the cases with the release
scene generator in a process of its own, so the comparison does not rest on the
model of the current tree. The digest of each stream is kept as well, and a
stream that the current generator renders differently fails the run instead of
being compared.

The planted faults go into four kinds of copies: a capture of run ci_a that
`model_capture.py` makes from the model (so that a passing base exists whatever
the state of the RTL), a finished run with the resets for the faults in register
outcomes, a finished run ci_k for the noise table, MOTION and headlight checks,
and copies of the RTL in `build/top_tb/plants/rtl/` for the timing checks of
the harness, a dropped MOTION write and a fallback that never passes S. A fault
counts as caught only when it adds a failure line that the unplanted run does
not show.

`--only ci_b` picks runs, `--rtl DIR --tag NAME` simulates another copy of the
core (the planted faults use this), `--threads N` builds a threaded model,
`--jobs N` limits the simulations and compile jobs that run at once and
`--seed N` adds N to the seed of every run (see Seeds). The
environment variable `SPUME_TB_MODEL` names another copy of the model folder to
check against, for runs on an older tree. The core is built with
`ACTIVE_ROWS_RESET` and `FRAME_ROWS_RESET` taken from the cases of each run, one
harness per frame size (H = 16 and F = 25 for the short cases, 200 and 209 for
ci_regs, 720 and 750 for ci_wrap), and every run reads ACTIVE_ROWS and
FRAME_ROWS first to confirm that the core took them.
Everything generated goes to `build/top_tb/` (or to the folder named by the
environment variable `SPUME_TB_BUILD`): the builds (`obj_TAG_H_F`), the
rendered cases (`cases/`) and one folder per run (`runs/TAG/RUN`), which holds
the harness configuration, the captures and `report.txt`.

## Stimulus

The PLL clocks sit on one integer grid of VCO periods (594 MHz), so sys, pix and
reg edges coincide where the hardware's do. Each sensor clock has its own phase
and drift, and stops for the pauses of its case. The lane words of the case
stream are sent MSB first, four bits a cycle with bit `4l + 3` the earliest, and
every lane has a random delay of up to three words plus up to eleven bits.

The flywheel runs black frames from the reset release until the first S(0), and
the model does not model that power-up. Each sensor's first S(0) is therefore
placed in the last blanking slots of the first black frame, where the first
sensor frame goes live at once. The power-up black frames are checked on their
own (black pixels, numbering from 0, initial anchors), and the frame numbers and
loss count of the model frames are shifted by what the port sent before them.
A sensor marked `stream_frames` in `suites.py` is placed by the S(0) lines of
its stream instead of the model's frames, because the frames of such a sensor
are judged by the rules (see Frames the rules decide), and one marked
`never_live` must give no live line, like a sensor that never aligns.

The QSPI host runs SCLK at 12 MHz. Each run reads ID, VERSION and STATUS, writes
and reads SCRATCH, and reads the cumulative counters of every channel after its
last frame. A status read is a burst of FRAME_COUNT to SUBST_ROWS (0x040 to
0x047) in one transaction. The runs add these events:

| Run | Sensor | Event |
|-----|--------|-------|
| ci_b | 0 | LINE_OFFSET 600 with knee, detector and curve-limit shadows, committed before the first frame |
| ci_c | 0 | RESET_CTRL reset of channel 0 for 30 us mid-frame; a read and a write while held; a status read, then a read and a write, at once after the release; status reads 1.5 slots before and after the first frame start after the release and 1.5 slots after the second |
| ci_c | 1 | full response table written across a frame start, committed with a knee change; table writes while the commit is pending and during the bank copy; a second commit |
| ci_c | all | RESET_CTRL reset of pix for 25 us, with reads at once after the release |
| ci_f | 0 | LANE_STATUS read 20 us into the clock stop (lanes down 0x3F) and after the return (0) |
| ci_g | 2 | LANE_STATUS read before and after a lane failure (lane 3 misses two lines in a row) |
| ci_g | 3 | FRAME_ROWS written as H + 8 and as 1,024 and ACTIVE_ROWS as 9 and as F - 8, each refused; then FRAME_ROWS 1,023 and ACTIVE_ROWS F - 8 and 10 taken, and the old values written back (F = H + 9 exactly); ACCESS_ERROR, IRQ_STATUS and both registers read after every write. The channel is never committed afterwards |
| ci_h | 0 to 2 | LANE_STATUS read while one, two and six lanes are silent and after they return |
| ci_h | 3 | LANE_STATUS read twice with lane 4 dead from power-up |
| ci_i | 1 | LANE_STATUS read 5 us into a clock stop inside an S line |
| ci_k | 0 to 2 | MOTION written 1 and committed before the first frame (moving, headlight and static scenes); every run reads MOTION of each channel as 0 at the start |
| ci_k | 2 | noise table for K = 1 written as one burst across a frame start and committed; NOISE writes while the commit is pending and during the bank copy, each refused; COMMIT read as 0b10 during the copy; a plain commit that swaps in the copied bank; MOTION written 0 and committed, then 1 and committed, each read back |
| ci_k | 3 | the moving scene with the check off, against the release 1.0 frames |
| ci_regs | 0 | a single bit error in the start code, row tag and end code of every line on every lane (11,286 corrected code words a frame, 66,276 in all), status reads in row 100 of frames 1 to 5 |
| ci_regs | 1 | the same with two bit errors in the row tag on lanes 0 and 1 (1,254 uncorrectable code words a frame), status reads as on sensor 0 |
| ci_regs | 2 | the channel reset of ci_c in row 100 of frame 2, with the same reads |
| ci_regs | 3 | a pixel bit error in every M line and lost start codes of five L lines a frame (check failures and substituted rows), status reads as on sensor 0 |
| ci_rings | all | none beyond the reads of every run; the streams carry the ring tag faults (see Ring tags) |
| ci_fly | 0, 1 | no valid ratio packet from power-up (word 3 one above the matching value on all lanes, or rho_M = 15 with a matching word 3); KNEE_T0 written and committed in the middle of sensor frame 3, COMMIT read at once and two slots into frame 4 |
| ci_fly | 2 | a clock stop of 60 us in frame 1, with no valid packet after the return |
| ci_fly | 3 | clock pauses of 0.55, 1.1 and 1.65 us inside S(F - 1) of frames 0 to 2, after the row tag, so that S(0) of the next frame comes after the tick window |

The cases of ci_regs have frames of 200 rows (F = 209) and leave rows 110 to
129 of their last frame clean, so that the delay check has lines to count.

## Seeds

Every run in `suites.py` has a seed of its own (the `seed` key of the run).
From it the plan draws each sensor's place in the first black frame, the phase
of its clock and the delays of its lanes. A run added to a suite therefore
moves no other run, and `--only ci_f` runs ci_f at the same seed as the whole
suite does. `--seed N` is an offset added to every run's own seed (default 0),
so `--only ci_f --seed 3` plans ci_f with seed 9. A run without a seed is
refused. The `seed` key of a sensor is something else: it renders that sensor's
case with noise and texture of its own, and the seed of the run does not change
it.

The CI runs keep the seeds they had when the seed was the run's place in the
suite plus one (ci_a 1 to ci_dropout 13, full 1), and ci_regs has 14. Runs
picked with `--only` were then numbered from 1 again, so the planted faults that
simulate a single run and the netlist smoke test now see other stimulus than
before.

## Link events on release 2.0

`tests/top/links_on_release_2.0.sh` runs link_a to link_c once on `rtl/` of
release 2.0 and once on the release 2.0 channel model (with the 2.1 scene
generator, so the cases are the same), and passes only when all six runs fail.
The probe's `s_count_held` net, which 2.0 lacks, is tied to 0 in its copy of
the RTL. `RELEASE=<commit>` picks another tree, and with `RELEASE=HEAD` every
run passes and the script fails.

## Seed regression

`make seed-regression` (`flow/seed_regression.py`) runs every run of the CI
suite at its own seed and at the next 23, including the runs of
`suites_link.py` that the suite does not list yet. It builds the harness once
per frame size, renders every case before the runs start, because two runs that
render the same case at once write the same files, and then runs every cell
side by side, full-size runs first. `--jobs N` sets how many run at once
(default 8, `make seed-regression JOBS=N`), `--seeds N` the number of seeds a
run and `--only` picks runs. `--rtl DIR --tag NAME` and `SPUME_TB_MODEL` work
as for `run.py`, so an older tree's RTL and model can be run. Such a run needs a
`SPUME_TB_BUILD` of its own, because its scene generator may render the cases
differently.

The table of verdicts, run by seed, goes to `build/seed_regression/table.md`
(`build/seed_regression/TAG/` for another tag), and the first failure line of
every failed cell to `failures.txt` beside it. A cell passes only when
`run.py` passes it and its `report.txt` starts with the run and ends with a
PASS verdict, so a missing or unparsed report fails. The script exits with 1
when any cell fails.

The regression of the thirteen runs ran with `--jobs 3` on an export of commit
a7cabc5 with the named seeds and the end-of-run rule, and took 45.2 min. Its run
folders were then checked again with the checker of a7cabc5:

| Checker | Cells | Failed |
|---------|------:|-------:|
| with the end-of-run rule | 312 | 0 |
| of commit a7cabc5 | 312 | 8, all ci_f (seeds 7, 8, 15, 17, 19, 20, 23 and 26) |

Every one of those eight failures is "capture frame 8 has no line" on port 1,
the case described under End of a run. In a run of one seed each (`--seeds 1
--jobs 3`), a cell of a short run took 9 to 19 s on one core, of which 6 to 15 s
was simulation, and the cell of ci_wrap 177 s, 144 s of it simulation (141 to
173 s over the 24 seeds). The 24 seeds come to about 8,300 core seconds, so
`--jobs 8` should take about 18 min on eight free cores, with the build on top.
The machine was shared with other work during these runs.

## Checks

| Where | Check |
|-------|-------|
| harness | 1,280 cycles of line valid per line, H + 1 lines per frame, frame valid rising with the first line valid and falling right after the last, no line valid outside frame valid |
| harness | delay from the wire start of S(r) to output line r; its latency after S(r + 5) less the line offset must lie in 0 .. 80 pix cycles and vary by at most 6 over every counted line |
| harness | every host operation done, no bus contention, read data driven |
| harness | S ring assertion on every cycle of every channel: a ring word that the merge reads before the receiver wrote it for the current S line must come out of the merge substituted (or black in a frame that is not live) |
| harness | a sensor that never aligns gives no live line |
| checker | every pixel and status word of every frame equal to the model, the first mismatches by frame, row and column |
| checker | every frame of a `release_frames` sensor equal to the release 1.0 frame at its time, image and status line, with frame number and loss count shifted by the power-up frames; the stream equal to the one those frames were made from |
| checker | every parameter change that the plan marks visible (MOTION on before the first frame, the noise table, MOTION off and on again) alters the model's image in the frames it names, so that a core that ignored it could not pass |
| checker | the headlight case holds pixels where the check fires while S is saturated and L or M is not, and S would give another radiance (counted on the case's codes) |
| checker | every model frame that the run lasted long enough to send present (see End of a run), no frame the model does not have, capture files complete and parsed |
| checker | register reads, reset refusals, the outcome of the first access after a reset, table-write refusals, frame-size refusals, LANE_STATUS |
| checker | every status read and counter read equal to one snapshot of the model at its time (see Status registers) |
| harness, checker | snapshot assertion on every sys cycle of every channel (see Channel probe) |
| checker | the probe is bound into all four channels and its assertion saw reads |
| harness, checker | S hold assertion on every overtake of an S line, and every motion decision of a live merged row equal to the model's (see Channel probe) |
| checker | cut lines, from the stream words and the rule alone: each row with a framed line cut short is substituted from the first missing pixel (the smallest pixel count of its three lines) to the end, or not at all when every count is 1,280, and its frame's status line counts at least those rows and the cut lines as check failures |
| checker | silent lanes: every image line that starts from three slots after lanes fall silent until five slots after they return is black, and the frame in progress is flagged lost |
| checker | a sensor that never aligns sends only black frames, numbered from 0, at least as many as its stream has frames |
| checker | ring tags, from the stream words and the rules alone: in the `ring_` cases every row whose own L or M start code was lost, or whose S line carries another row's tag, is substituted from column 0, every other row of every sensor frame is not, and status words 2 and 3 and SUBST_ROWS count exactly those rows (see Ring tags) |
| checker | frames the rules decide, from the stream words and the rules alone (see Frames the rules decide) |

Frames cut by a reset are compared as far as they go. Lines are counted in the
delay check only in live frames that are not flagged lost and only when no fault
or pause touches the S lines from one slot before S(r) to two slots after
S(r + 5).

A clock pause inside an S line can let the merge overtake the ring writer, and
the column where that happens depends on latencies the specification leaves
open. For such a row the checker tries no substitution and every third column
within 30 of an estimate from the measured latency, and passes the row only if
one of them makes the image exact.

The S ring assertion keeps one bit per ring word, set by the receiver's S
writes and cleared at the start of each S line. The pixel comparison alone cannot
see a merge that reads unwritten words where the S exposure has no weight, which
is most of a dark row. With the merge's overtake check removed, ci_c passes the
pixel comparison and fails on the assertion.

### End of a run

The plan ends the simulation one slot after the status line of the last model
frame of the sensor that finishes last. The other sensors' streams end earlier,
and their flywheels go on sending black frames that the model does not have.
These frames start after the last model frame and are not compared.

The harness logs a line only when it ends, so a frame whose first line is still
running at the end has a header and no line. The checker places such a frame by
the time in its header, which is when its first line began. Any other frame
without a line fails.

A model frame is required only when the simulation lasted long enough to send
it. Its first line must have ended before the planned end (`end_ps` of
`harness.cfg`) even if it began at the latest time that still matches it, that
is half a slot plus 1,280 pix cycles after the model's start time. The frame
must be captured whole when its status line, H slots later at the sensor's
drift, meets the same bound. A frame that meets only the first bound may be
still open at the end, and then its lines are compared as far as they came.
Frames that were sent are compared exactly as before. The bound is taken from
the plan and never from the capture, because the last captured line would move
with a frame deleted from the capture and could excuse it. Since the plan ends
every run after the last model frame of each sensor, no model frame of a CI run
is excused (none in the 312 cells of the seed regression), and the checker notes
it when one is.

Run ci_f failed at seeds 4, 23 and 30 before this rule with "capture frame 8 has
no line". In all three, capture frame 8 of port 1 (stop_290, -2,000 ppm) is a
black frame that the flywheel started after the stream, one frame period after
model frame A6, which is the last frame the model has and was compared. Its
first line began 12.6, 1.7 and 17.2 us before the end, and a line takes 17.24
us. With the rule the frame counts as one after the stream, and all three seeds
pass. Deleting frame A6 from the seed 4 capture fails with "model frame A6
(sensor) is missing from the capture".

## Status registers

The checker works out what a status read must return from the model of the
sensor's stream. FRAME_COUNT is the number of frames whose frame start came
before the snapshot, power-up black frames included. The anchors are words 10
to 12 of the status line of the last of those frames, or 640, 1,280 and 2,048
when no frame has started. Each counter is the true total over the model's
decoded lines up to pass `H` of the last frame whose pass `H + 1` came before
the snapshot, and the substituted rows are the sum of the model's lists, each
taken before any saturation and then limited to 0xFFFF. The saturated status
words 2 and 5 to 7 are therefore never added up. Each frame's share of these
totals must equal its status word wherever that word is below 4,095, which
checks the checker's own windows against the model.

After a channel reset every one of these starts again from the reset, with
the model of the stream from the release on, so the first transaction after
the release must read FRAME_COUNT 0, the initial anchors and counters of 0.
The snapshot is taken 11 SCLK half periods after CS falls, when the address
is complete. A frame start or counter update within 3 us of it makes every
order of those events acceptable, but the words of one read must always come
from one of them.

### Ring tags

Run ci_rings has four cases that `check_rings.py` checks from the stream's
faults and the rules alone, beside the comparison with the model.

Row tags repeat every frame below 120 rows, so a ring slot whose lines were
lost can still hold a line of the frame before with the row's own tag.
`ring_stale_l` sets this up on the L ring and `ring_stale_m` on the M ring. For
one row r a frame, r from 5 to 10 from frame 2 on, the start codes of L(r + 5)
of the frame before and of L(r - 5) and L(r) of this frame are lost (double bit
errors on three lanes, so no value reaches four lanes), and the same M lines
in `ring_stale_m`. For r = 5 we also lose L(15) of the frame before, and for
r = 10 L(0) of this frame, because either would write the slot in between. Slot
r mod 5 then holds L(r) of the frame before when row r is merged.

`ring_s_tag` and `ring_s_tag_far` use skew (1, 1, 3), where L(r + 3) and
M(r + 3) follow S(r). Once a frame, S(r) carries the valid code word of the tag
of row r + 3 (`ring_s_tag`, r from 1 to 7) or of row r + 8 or r + 13
(`ring_s_tag_far`), which names the ring slot of L(r + 3). The scene
generator's fault kind `row_tag` writes that code word on all six lanes.

The checker takes every row whose own L or M line lost its start code, and
every row whose S line carries another row's tag, as substituted from column 0
to the end, and every other row of every sensor frame as not substituted, and
compares that with the probe report. Status words 2 and 3 of each sensor frame
and SUBST_ROWS after the last frame must count exactly those rows. The checker
also fails when a case no longer holds its hazard, that is when the stale
cases do not leave a stale tag for every row from 5 to 10, or when a wrong S
tag does not name the slot of an undamaged L line right after it. The pixels of
the substituted rows (the radiance of row r - 2) are left to the model
comparison.

## Frames the rules decide

`check_flywheel.py` checks the cases of run ci_fly without the model, so that
a model which shares a fault with the RTL cannot hide it. It votes the ratio
packet of every blanking line from the stream words, as the receiver does, and
gives each sensor frame the first valid packet after the previous S(0). The
checker calls it for every port, also where the comparison with the model has
stopped.

| Case | Rule |
|------|------|
| `fly_no_ratio`, `fly_out_of_range` | every sensor frame of the stream is sent whole and black, flagged black and `NO_RATIO` and neither live nor lost, with status words 2, 3 and 13 to 15 as 0, 0xFFF, 0, 0 and 0, and two sensor frames in a row are numbered one after the other |
| `fly_return` | the same for every sensor frame whose L(0) follows the release of the receiver after the return (4,619 words after the clock returns, and two lines to align). The first of them may be left out only while a black frame that has not run its pass H + 5 is in progress at its S(0) |
| `fly_late_start` | the frame after each pause is sent whole and live (not black, lost or `NO_RATIO`) with the packet voted before its S(0) in words 13 to 15, and counts one substituted row from row 0. Its row 0 is black and every other row is not, and in the probe report row 0 is substituted from the handover of the packet (at most T / 4 + 15 columns in, black before it, code 0 either way) to its end, and every other row is live and whole |
| `commit` event | COMMIT bit 0 reads 1 right after the commit and 0 two slots after the next frame start |
| every case | capture frame k of the port is numbered k, because the channel is never reset |

Each case also fails when it no longer tests its rule: a valid packet where
there must be none, a pause outside S(F - 1) after the row tag or outside 0.5
to 1.7 us, pauses of one length only, or fewer than three frames to check.


## Channel probe

The probe (`sim/top/channel_probe.sv`) is bound into every channel. It watches the receiver's
S ring writes and the merge, makes two assertions that the harness turns into a failed run,
and writes two reports for the checker. A second module in the same file, the snapshot probe,
watches what a status read takes from the channel.

| Item | Rule |
|------|------|
| S ring assertion | a ring word that the merge reads before the receiver wrote it for the current S line must come out of the merge substituted, or black in a frame that is not live (`probe.txt`, `fired` lines) |
| S hold assertion | when the merge overtakes an S line in a live frame (the S count, not a marked row or a short L or M line, gives the row's first substituted word), `s_count_held` must be set and the count must equal the overtaken word. A row whose sensor clock showed no edge for more than 8 sys cycles after the S line's start event is excused and counted as paused (`probe_merge.txt`, `overtake` lines) |
| substitution report | first substituted column and substituted count of every merged row (`probe.txt`), for the cut-line check |
| decision report | the columns of every merged row where the motion check fell back, as runs of start+length (`probe_merge.txt`, `decide` lines). The merge's `disagree8` leads the rad stream by four cycles |
| snapshot assertion | a change of the anchors (`anchor_lo` to `anchor_hi`) must come in the same sys cycle as a change of `frame_count`, and a change of either, or of the active parameter set (`cfg_knee_t0` to `cfg_motion`), must come within two cycles of `frame_start`. A cycle is judged only when the channel's reset is off at both of its edges (`probe_snapshot.txt`, the first 40 failing changes) |

`check_probe.py` compares the decision report with the model's `fired` wherever the model's
`fired_valid` is set in a live frame that the run must hold, leaving out the columns that the
probe saw substituted. Where the fallback equals the blend, as where M is saturated and the
blend already gives S, a wrong decision cannot show at the port, so only this comparison sees
it. With the decision inverted wherever the fallback equals the blend, ci_k passes the pixel
comparison and fails here on the three ports with the check on (8,819, 2,054 and 35,848
differing decisions). With the receiver's hold removed, ci_d, ci_g, ci_h and ci_dropout pass the
pixel comparison and fail the hold assertion.

The netlist smoke test keeps the probe's nets through synthesis (a `keep` attribute on each net
before flattening) and binds the same probe to their flattened names, so both assertions, the
cut-line check and the decision comparison run on the netlist as well. The snapshot probe
is not bound there, and the checker notes that its assertion did not run. A net that synthesis
lost stops the test before the build. Keeping the nets adds one flip-flop a channel (rad_subst,
which has no load) and moves the LUT mapping a little: on the same RTL at H = 16, 51,805
against 51,801 TRELLIS_FF, 25,212 against 25,174 LUT4, 2,796 against 2,809 PFUMX and 321
against 323 L6MUX21, with block RAMs, multipliers and carry cells unchanged.

## Limits

The output buffer is not observed directly, because the core exposes no public
signals. The comparison of every pixel at offset 600 is the check that its
writer never passes the reader. The host's first access after a reset reaches
the channel some 60 sys cycles after the release, because a QSPI transaction
needs six nibbles before its address is known. The reg reset (the reset pin) in
mid-traffic runs only in the full-length run `long_faults`. The probe's hold
assertion reads `s_count_held` one cycle after the overtake, and it does not
see clock pauses of 8 sys cycles or less, which it would then not excuse. The
decisions are compared only where the model's `fired_valid` is set. The
snapshot assertion does not watch the cumulative counters, which are held
inside the register block, so a status read that mixed two of their updates
would show only as a read that matches no snapshot of the model. Status reads
are planned only while the model has the sensor's frames, because the black
frames that the flywheel sends after the stream are not modelled.
