# Full-length runs of four drifting sensors

These runs check the stated rates over two seconds of sensor time. Four
sensors at 1280 x 720 and F = 750 drift at +300, -300, +1,000 and -1,000 ppm and
each send 121 frames. `tests/top/long.py` drives the top-level testbench (the
Verilator harness, the planner and the checker in `tests/top/`), compares every
captured frame with the channel model bit for bit, and measures on every port
the frame rate over the whole run, the frame numbering, the lines of every frame
and the delay from the S line of row r to output line r on every line of every
live frame.

| Run | Port 0 | Port 1 | Port 2 | Port 3 |
|---|---|---|---|---|
| long_clean | `long_static`, +300 ppm | `long_motion`, -300 ppm | `long_angles`, +1,000 ppm | `long_gradient`, -1,000 ppm |
| long_events | `long_stop`, +300 ppm, sensor clock stopped for 40 ms in the L line of row 360 of sensor frame 60 | `long_motion`, -300 ppm, RESET_CTRL reset of channel 1 held for 1 ms from slot 300 of frame 40 | `long_angles`, +1,000 ppm, response table written across the start of frame 80, committed with a knee change in frame 81, second commit in frame 83 | `long_gradient`, -1,000 ppm |

The channel reset and the table sequence are the ones of CI run ci_c (reads and
writes while held, accesses at once after the release, writes refused while the
commit is pending and during the bank copy), moved to the middle of the run. The
moving objects of `long_motion` cross the picture over the whole run.

## Release 2.1.1

The three runs ran again on the release 2.1.1 RTL (rtl/ of 9c57ba1) and model
(635812a) from a clean clone of b1b9575 with an empty build folder, with the
probe and its new snapshot assertion bound in:

```
git clone <repository> rel211 && cd rel211
make long                               # tests/top/long.py --jobs 4
```

It took 8,376 s (2 h 20 min) on a machine shared with the release place and
route, the netlist smoke test, the seed regression and a CI run: simulation
3,658 s (long_clean), 3,799 s (long_events) and 3,591 s (long_faults), checking
874, 1,157 and 908 s.

```
run long_clean ... verdict PASS
run long_events ... verdict PASS
run long_faults: simulation 3591 s, harness exit 1
run long_faults ... verdict PASS
long runs: PASS (3 of 3 runs) in 8376 s
```

The harness of long_faults exits with 1 for the frame that the reset pin cuts
on each port, which the checker excuses as before (`1 frames cut by the reset
pin, which the harness counts as bad`). The rates, delays, untouched frames
and return times of the release 2.1 table below came out the same, line for
line: every live frame equal to the model, the rates
60.01800, 59.98200, 60.06000 and 59.94000 frames/s (over the spans between
resets and losses in long_faults too), the delay 5.04674 to 5.05009 rows on
every line, 0 rows lost on every untouched frame (110, 115, 115 and 114 in
long_faults), the first live frame 0.531 frames after the 40 ms stop and 0.998
and 0.478 frames after the two stops of the second loss. The probe checked
150.2, 152.6 and 150.9 million S ring reads and never fired, the snapshot
assertion passed on every port of every run, and the checker compared 107.8 to
111.5 million motion decisions per port, every one equal to the model's.

## Release 2.1

All three runs, `long_clean`, `long_events` and `long_faults` (section *Link
faults and resets* below), were made on the release 2.1 RTL from a clean clone
of commit 790fc72 with an empty build folder. Its `rtl/` is that of the release
(601c99d, VERSION in 2ea7349) and its model that of 6291f8d. The harness had
the channel probe bound in, so on every cycle the S ring assertion and the S
count hold assertion ran, and the checker compared the probe's first
substituted column of every merged row and the motion check's decision on every
merged pixel with the model.

```
git clone <repository> long22 && cd long22
python3 tests/top/long.py --jobs 12      # make long, with more checkers
```

The command took 5,686 s (1 h 35 min): case generation 104 to 305 s a case,
the harness build 326 s, planning 131 to 142 s a run, simulation 3,379 s
(long_clean), 3,458 s (long_events) and 3,390 s (long_faults) side by side, and
checking 424, 608 and 538 s. The machine ran the netlist smoke test of ci_wrap,
the return sweep and a CI run at the same time.

```
run long_clean ... verdict PASS
run long_events ... verdict PASS
run long_faults: simulation 3390 s, harness exit 1
run long_faults ... verdict PASS
long runs: PASS (3 of 3 runs) in 5686 s
```

| Run, port | Frames sent (power-up, live, black, cut) | Live frames compared | Sensor rate (frames/s) | Rate over live frames, or over the spans between resets and losses (frames/s) | Delay (rows), lowest and highest line | Untouched frames, rows lost |
|---|---|---|---|---|---|---|
| long_clean 0 | 122 (1, 121, 0, 0) | 121 | 60.01800 | 60.01800 | 5.04880 .. 5.04971 | all, 0 |
| long_clean 1 | 122 (1, 121, 0, 0) | 121 | 59.98200 | 59.98200 | 5.04918 .. 5.05009 | all, 0 |
| long_clean 2 | 122 (1, 121, 0, 0) | 121 | 60.06000 | 60.06000 | 5.04843 .. 5.04931 | all, 0 |
| long_clean 3 | 122 (1, 121, 0, 0) | 121 | 59.94000 | 59.94000 | 5.04754 .. 5.04845 | all, 0 |
| long_events 0, stop | 124 (1, 120, 3, 0) | 120 | 60.01800 | 58.35049 (59.82151 over all frames) | 5.04839 .. 5.04930 | all but the stop's, 0 |
| long_events 1, channel reset | 122 (1, 120, 0, 1) | 120 | 59.98200 | 59.48215 (59.98200 over all frames) | 5.04878 .. 5.04968 | all but the reset's, 0 |
| long_events 2, noise table | 122 (1, 121, 0, 0) | 121 | 60.06000 | 60.06000 | 5.04844 .. 5.04932 | all, 0 |
| long_events 3, response table | 122 (1, 121, 0, 0) | 121 | 59.94000 | 59.94000 | 5.04754 .. 5.04845 | all, 0 |
| long_faults 0, bit errors | 122 (1, 118, 1, 2) | 118 | 60.01800 | 60.01800 over 3 spans | 5.04880 .. 5.04971 | 110, 0 |
| long_faults 1, second loss | 123 (1, 117, 3, 2) | 117 | 59.98200 | 59.98200 over 4 spans | 5.04918 .. 5.05009 | 115, 0 |
| long_faults 2, cut lines | 122 (1, 118, 1, 2) | 118 | 60.06000 | 60.06000 over 3 spans | 5.04842 .. 5.04932 | 115, 0 |
| long_faults 3, silent lane | 122 (1, 117, 2, 2) | 117 | 59.94000 | 59.94000 over 4 spans | 5.04674 .. 5.04764 | 114, 0 |

The black frames of long_faults count the one after the reset pin, and the cut
frames are those of the `pix` reset and the pin. Every frame of every port
matched the model bit for bit, the frames after the reset pin with the model
that restarts there. The delays of ports 0 to 2 of long_clean and long_events
are those of release 2.0 to the last digit. On port 3 of both runs the whole
range sits 0.0012 row earlier than at release 2.0 with the same spread of
0.0009 row. The planner gives that sensor the same start time and lane
skews as at release 2.0 (`top.plan` of 9eb6d58 on long_clean, same seed, read
from its `run.json`). Eight frames of long_clean on the release 2.0 RTL and on
the release 2.1 RTL, with the same plan (`long.py --frames 8 --only long_clean`,
the 2.0 copy with the probe's hold net tied to 0), gave port 3 5.04876 ..
5.04966 and 5.04754 .. 5.04845 rows, and ports 0 to 2 the same figures on
both. The 2.1 receiver therefore passes this sensor's lines on 2.01 `pix`
cycles sooner, which is one sensor word time (26.97 ns at -1,000 ppm). The
group's start at the current pop is the change of release 2.1 that can move a
group by one word, but we did not confirm it line by line.
The stopped sensor of long_events was live again 0.531 frames after its clock
came back. In long_faults sensor 1 was live again 0.998 frames after the first
stop and 0.478 frames after the second, which fell in the black frame that the
first had started. The first channel read after the reset pin was refused
(address complete 542 ns after the release) and the first write taken. After
the channel reset of long_events the first read was served and the first write
taken.

In long_faults the touched frames carried 4, 3, 10 and 7 substituted rows and
1, 0, 0 and 2 inserted ticks on ports 0 to 3, each row at the column that the
model gives. The probe's first substituted column matched the model's on
85,739 to 87,120 merged rows per port in every run. Ports 2 and 3 of
long_faults overtook S lines 4 and 2 times, each at a held count, and the
checker checked 12 rows of cut lines against the cut-line rule. The probe
checked 150.2 million S ring reads in long_clean, 152.6 million in long_events
and 150.9 million in long_faults and never fired, and the checker compared
107.8 to 111.5 million motion decisions per port, every one equal to the
model's.

The harness of long_faults exits with 1, because it counts the frame that the
reset pin cuts as bad on each port (`port 0 frames 124 ok 121 cut 1 bad 1 ...
FAIL`). The per-port checker counts these frames again and excuses exactly
the ones whose last line ends within a slot before the pin, as planned for this
run (`1 frames cut by the reset pin, which the harness counts as bad` on every
port).

### First attempt

The runs were made first from a clean clone of 6291f8d. The three simulations
finished (long_clean in 4,853 s and long_events in 4,806 s on a busier
machine), but the check crashed in `tests/top/check_link.py`, which looked for
the probe parser in the module of the long-run checker's own class (fixed in
e1ad8ef). The check started again on the same captures ran for more than 25
minutes per port, because each merged row scanned every pass of the probe
(fixed in 790fc72, which indexes the passes by row). The build folder of that
attempt was lost before the second check finished, so it gave no figures, and
all three runs were made again as above. The harness of that clone lacked the
probe's hold assertion and the motion decision compare, which the runs above
have.

### Not run or not checked at full length

- The runs ran on the RTL, not on the netlist.
- No sensor at 1% drift, because such a clock does not qualify (README known
  issues).
- A clock stop inside an S line with good words in its last 12 word times is
  not in any case (its substitution column is left open by the rules).

## Release 2.0

Both runs were made on the release 2.0 RTL from a clean clone of commit 9eb6d58,
the last commit that changes `rtl/`, `model/` or `tests/`. Every sensor has the
motion check on (MOTION = 1 from the first frame) and moving scenes: `long_motion`
and `long_traffic`, a night road with two headlights above S's full scale, a
lit truck and a car crossing in both directions (`tests/cases/long_traffic.json`).
The channel probe was bound in, so the S ring assertion ran on every cycle.

| Run | Port 0 | Port 1 | Port 2 | Port 3 |
|---|---|---|---|---|
| long_clean | `long_motion`, +300 ppm | `long_traffic`, -300 ppm | `long_motion` (another seed), +1,000 ppm | `long_traffic` (another seed), -1,000 ppm |
| long_events | `long_stop` (moving traffic), +300 ppm, sensor clock stopped for 40 ms in the L line of row 360 of sensor frame 60 | `long_motion`, -300 ppm, RESET_CTRL reset of channel 1 held for 1 ms from slot 300 of frame 40, MOTION committed again two frames later | `long_traffic`, +1,000 ppm, a noise table of K = 1 written across the start of frame 80 and committed, MOTION toggled by commits after it | `long_gradient`, -1,000 ppm, response table written and committed from frame 100 |

```
git clone <repository> long20 && cd long20 && mkdir build
make long             # python3 tests/top/long.py --jobs 4
```

The command took 6,806 s (1 h 53 min) from the empty build folder: case
generation 3 to 7 minutes a case, the harness build 817 s, planning 233 s and
253 s, simulation 4,681 s and 4,734 s side by side, and checking 282 s and
538 s. The machine ran the release place and route, the release checks and CI
at the same time.

```
run long_clean ... verdict PASS
run long_events ... verdict PASS
long runs: PASS (2 of 2 runs) in 6804 s
```

| Run, port | Frames sent | Live frames, all compared | Sensor rate (frames/s) | Port rate over the live frames (frames/s) | Delay (rows), lowest and highest line | Rows lost |
|---|---|---|---|---|---|---|
| long_clean 0 | 122 | 121 | 60.01800 | 60.01800 | 5.04880 .. 5.04971 | 0 |
| long_clean 1 | 122 | 121 | 59.98200 | 59.98200 | 5.04918 .. 5.05009 | 0 |
| long_clean 2 | 122 | 121 | 60.06000 | 60.06000 | 5.04843 .. 5.04931 | 0 |
| long_clean 3 | 122 | 121 | 59.94000 | 59.94000 | 5.04876 .. 5.04966 | 0 |
| long_events 0, stop | 124 | 120 | 60.01800 | 58.35049 (59.82151 over all frames) | 5.04839 .. 5.04930 | 0 |
| long_events 1, reset | 122 | 120 | 59.98200 | 59.48215 (59.98200 over all frames) | 5.04878 .. 5.04968 | 0 |
| long_events 2, noise table | 122 | 121 | 60.06000 | 60.06000 | 5.04964 .. 5.05054 | 0 |
| long_events 3, response table | 122 | 121 | 59.94000 | 59.94000 | 5.04876 .. 5.04966 | 0 |

Every frame of every port matched the model bit for bit, with 0 substituted rows,
0 inserted ticks and 0 lines missing, and every live frame had at least 721
lines. The stopped sensor's first live frame came 0.531 frames after its clock
returned, as at release 1.0. The new noise table changed about 673,000 pixels of
frame 82 against the model with the old table, and turning MOTION off and on
again changed about 680,000 pixels of frames 85 and 86, so the commits were
seen in the pictures. After the channel reset the first read was served and the
first write taken. The probe checked 302.8 million S ring reads (150.2 million
in long_clean, 152.6 million in long_events) and never fired.

The rates, delays and frame counts are those of release 1.0 to the last digit,
because the check adds no merge stage and the row timing does not depend on
pixel values. The port rate over the live frames of ports 0 and 1 of long_events
is lower only because the stop and the reset leave frames black.

Not run at full length: a second loss during black frames, a lane dropout, a cut
line, a silent lane and resets of the `pix` and `reg` domains, which the CI runs
check on short frames.

## Link faults and resets

A third run, `long_faults`, puts the link faults and the resets of the CI runs
into the same two seconds of sensor time. The sensors drift as in the other two
runs, every sensor has the motion check on, and the scenes are the moving ones.

| Port | Case, drift | Events (sensor frames) |
|---|---|---|
| 0 | `long_faults_bits` (`long_motion`), +300 ppm | single and double bit errors in start codes, row tags and end codes, miscorrected row tags of L, M and S lines, pixel bit errors (frames 18 to 28, 105 and 110) |
| 1 | `long_faults_loss` (`long_traffic`), -300 ppm | clock stopped for 18 ms in row 100 of frame 30, then for 2 ms at row 400 of the same frame, while the black frame that the first loss started is still running, and lane dropouts (frames 48 and 112) |
| 2 | `long_faults_cuts` (`long_motion`), +1,000 ppm | L, M and S lines truncated and cut early by the next line (frames 17, 26 and 108) |
| 3 | `long_faults_silent` (`long_traffic`), -1,000 ppm | lane 2 silent for 30 rows of frame 38, long enough to stop the group and lose the sensor, and lane dropouts of 0x000 and 0xFFF (frames 21, 23 and 115) |
| all | | `pix` reset (RESET_CTRL bit 4) for 25 us from slot 300 of frame 62 of sensor 2, and the reset pin held for 40 us from slot 60 of frame 85 of sensor 0 |

The reset pin restarts the whole core, so after it every port behaves as after
power-up. The port sends black frames from the release, numbered from 0 with
one loss, and the first sensor frame goes live by the return rule. The channel
model does not model that start, so the checker builds a second model of each
stream (`AfterReset` in `long.py`). It cuts the stream where the sensor clock is
qualified again, 4,617 sensor words after the release as for a returning clock,
and puts idle words in front. Their length makes the model declare the sensor
lost, and start its black frames, at the core's first black frame (0.4 us after
the release, as at power-up). The frames before the pin are compared with the
model of the whole stream and the frames after it with this one, and the
cumulative counters read at the end must match the frames after the reset alone.
The planner moves the pin by whole slots until no sensor has a frame start,
fault or clock pause near the reset and each sensor's first frame start after it
lies clear of the two thresholds of the return rule (pass H + 5 of the black
frame and its end). The outcome then does not depend on latencies that the
specification leaves open.

After the release the host reads KNEE_T0 of channel 0, writes it, reads ID,
SCRATCH, RESET_CTRL, STATUS and MOTION of every channel (all at their reset
values) and commits the motion check again on every channel. The harness opens
reset windows only for RESET_CTRL writes, so it counts the frame that the pin
cuts as bad and fails the run. The long-run checker counts each port's frames
again and passes only frames whose last line ends within a slot before a pin
assertion.

Every port has a reset, so the rate is measured over the spans between resets
and losses, as the frames per second over every run of live frames numbered in a
row, and must be within 1 ppm of the sensor's rate. A frame is untouched when no
reset, clock stop, pause or fault falls between the pass H of the frame before it
and eight slots after its status line, and when it is not one of the black frames
between a disturbance and the next live frame. Every untouched frame must be live
and whole, with no substituted row, inserted tick or link error, and every one of
its 721 lines in the delay measurement. Rows lost counts the rows of untouched
frames that are missing, substituted or sent black.

### Trial of eight frames

```
SPUME_TB_BUILD=build/top_tb_long python3 tests/top/long.py --frames 8 --only long_faults --jobs 2
```

`--frames 8` cuts every case to eight frames and moves faults, pauses and
resets in proportion. The faults land in frame 1, the two stops in frame 1 of
sensor 1, the silent lane in frame 2, the `pix` reset in frame 4 and the reset
pin in frame 5 (at 101.048 ms, released at 101.088 ms). The trial ran on commit
458880a, which has the release 2.1 receiver, with the model changes for release
2.1 not yet complete in the working tree. It simulated 0.169 s in 382 s (plan
17 s, check 47 s) and passed:

| Port | Frames sent (power-up, live, black, cut) | Untouched frames, rows lost | Rate over the spans (frames/s) | Sensor rate | Delay (rows) |
|---|---|---|---|---|---|
| 0, bit errors | 9 (1, 5, 2, 2) | 3, 0 | 60.01799 (3 periods) | 60.01800 | 5.04881 .. 5.04971 |
| 1, second loss | 10 (1, 5, 4, 1) | 4, 0 | 59.98202 (2 periods) | 59.98200 | 5.04918 .. 5.05009 |
| 2, cut lines | 9 (1, 5, 2, 2) | 3, 0 | 60.06000 (3 periods) | 60.06000 | 5.04843 .. 5.04931 |
| 3, silent lane | 9 (1, 4, 3, 2) | 2, 0 | 59.93999 (1 period) | 59.94000 | 5.04754 .. 5.04845 |

Every frame matched the model, the ones after the reset pin included. After the
pin each port sent one black frame. Port 1 went live at the first sensor frame,
and the other three at the second, because their first frame start came before
pass H + 5 of the black frame. Sensor 1 was live again 0.998 frames after its
clock came back from the first stop and 0.478 frames after the second. The
first read after the pin, of KNEE_T0, had its address complete 542 ns after the
release and was refused, as the interface gives for a channel read within
667 ns of the reset. The write after it was taken.

Three trials came before this one. The first failed, because the harness
counted the frames cut by the pin as bad, which led to the recount above, and
because the `pix` reset cut the first live frame of sensor 1 after its return,
which led to moving the stops to frame 30. The second passed, but the planner
had given the pin change the length of a read, so the first access came 1.29 us
after the release. The third, with that corrected, failed on ports 1 and 2 on
an unfinished state of the receiver in the working tree (port 2 never went
live, port 1 counted thousands of code errors), while ports 0 and 3 passed.

We planted a fault in a copy of the passing second trial for each new check.
Each one added its own failure line, and the copy without a fault had none:

| Planted fault | Failure line |
|---|---|
| substituted-row count 1 in an untouched frame of port 0 | untouched frame 3: 1 substituted rows, 0 inserted ticks, 0 link errors, 721 lines |
| the last frame of a span on port 2 started 2 us late | frame rate 60.05760 over the spans between resets and losses against the sensor's 60.06000 frames/s (39.98 ppm) |
| the black frame after the reset pin removed from port 1 | model frame R0 (timer) is missing from the capture |
| one pixel of the first live frame after the reset pin | model frame R1 (sensor): 1 pixels differ |
| FRAME_COUNT of channel 1 read as 3 | read frame_count1: 3, the model gives 4 from the reg reset on |
| first channel read after the reset read as 0x0123 | outcome is neither refused nor served |
| a frame away from the pin marked bad on port 3 | harness: port 3 frames 11 ok 7 cut 1 bad 2 ... FAIL |

### Estimate before the full-length run

All three runs cut to eight frames then ran side by side on the same tree with
`python3 tests/top/long.py --frames 8 --jobs 3` and passed in 654 s, the
simulations taking 376 s (long_clean), 465 s (long_events) and 416 s
(long_faults, here at seed 3, with the pin at 100.911 ms). The figures of
long_faults were those of the table above, apart from the delay of port 3
(5.04674 .. 5.04764 rows), whose lanes had other skews.

The four cases of 121 frames generate in 192 to 397 s each, and the plan of the
full run takes 239 s for 2.053 s of simulated time, with the reset pin at
1,433.845 ms (slot 60 of frame 85 of sensor 0, where it fits every sensor). At
the 2,460 s of simulation for each simulated second that the trial showed side
by side, each simulation takes about 5,100 s. `make long` with the three runs
side by side should then take about 2 h 10 min from an empty build folder
(cases, harness build and three plans about 40 minutes, checks about 10) and
needs about 11 GB for the three simulations. The full run is in section
*Release 2.1* above.

No planted fault covers the rule that a second stop may meet the black frame
already running instead of starting one. The rate over the spans and the
untouched frames are judged only in this run, so `long_clean` and
`long_events` keep their checks as they were.

## Release RTL

Both runs were made again on the release RTL, from a clean clone of commit
92bf877, whose `rtl/`, `model/` and `tests/` are those of the release commit
31ed2b3 (the commits between them change only the Makefile and a netlist check
script). This time the testbench had the channel probe bound in, so the S ring
assertion ran on every cycle.

```
git clone <repository> longclone && cd longclone && mkdir build
SPUME_TB_BUILD=$PWD/build/top_tb python3 tests/top/long.py --jobs 4      # make long
```

The command took 6,347 s (1 h 46 min) from the empty build folder: case
generation about 7 minutes, the harness build 385 s, planning 207 s, simulation
4,920 s and 4,984 s side by side, and checking 256 s and 372 s. The machine ran
the release place and route and the release checks at the same time.

```
run long_clean ... verdict PASS
run long_events ... verdict PASS
long runs: PASS (2 of 2 runs) in 6347 s
```

| Run, port | Frames sent | Live frames, all compared | Sensor rate (frames/s) | Port rate over the live frames (frames/s) | Delay (rows), lowest and highest line | Rows lost |
|---|---|---|---|---|---|---|
| long_clean 0 | 122 | 121 | 60.01800 | 60.01800 | 5.04880 .. 5.04971 | 0 |
| long_clean 1 | 122 | 121 | 59.98200 | 59.98200 | 5.04918 .. 5.05009 | 0 |
| long_clean 2 | 122 | 121 | 60.06000 | 60.06000 | 5.04843 .. 5.04931 | 0 |
| long_clean 3 | 122 | 121 | 59.94000 | 59.94000 | 5.04876 .. 5.04966 | 0 |
| long_events 0, stop | 124 | 120 | 60.01800 | 58.35049 (59.82151 over all frames) | 5.04839 .. 5.04930 | 0 |
| long_events 1, reset | 122 | 120 | 59.98200 | 59.48215 (59.98200 over all frames) | 5.04878 .. 5.04968 | 0 |
| long_events 2, table | 122 | 121 | 60.06000 | 60.06000 | 5.04964 .. 5.05054 | 0 |
| long_events 3 | 122 | 121 | 59.94000 | 59.94000 | 5.04876 .. 5.04966 | 0 |

Every frame of every port matched the model, and the figures are those of the
earlier runs below to the last digit, because the line-end and lane rules change
nothing on a clean link. The stopped sensor's first live frame again came 0.531
frames after its clock returned. The probe checked 150.2 million S ring reads
in the clean run (1.4 million of them of words not yet written, all in rows
that were substituted or black) and 152.6 million in the run with events, and
never fired.

The rest of this record describes the first runs, on the RTL of 8d77815.

## Command, tree and times

```
SPUME_TB_BUILD=build/top_tb_long python3 tests/top/long.py --rtl build/long/rtl --jobs 4
```

The testbench and the RTL in the working tree were being changed while these
runs were made, so they ran on an export of commit 8d77815 with the new driver
and cases added. `--rtl` named a copy of `rtl/` taken at the start, which is
identical to `rtl/` of 8d77815, and the tables came from `model/tables` of that
commit. The tools were Verilator 5.046 and, for the netlist below, Yosys 0.69.
For a release the same command runs on the checkout itself, as
`python3 tests/top/long.py` (make target `long`).

The harness already writes each captured frame to disk when it ends, so a
simulation holds only its four sensor streams (about 0.9 GB each, 3.6 GB a
run). The two runs simulate side by side with one thread each. The checker then
compares the four ports of a run in four processes, each with its own decode of
its sensor's stream (4.6 GB at most, measured on port 1 of long_events).

We tried `--threads 4` first, on a trial of the clean run cut to ten frames. It
reached four frames in about nine minutes, while one thread took 40 s a frame,
because the harness evaluates the model on every clock edge and each evaluation
waits for all threads. Single-threaded runs are the default of `long.py`.

| Step | long_clean | long_events |
|---|---|---|
| case generation (five cases, four at a time, once for both runs) | 6 min | |
| plan | 92 s | 88 s |
| simulation | 4,644 s for 2.035 s | 4,712 s for 2.072 s |
| model comparison, four ports side by side | 198 s | 292 s |

The whole command took 95 minutes on the shared machine with other jobs
running. A rerun from an empty build folder also builds the harness, which we
did not time without the compiler cache. We expect such a rerun to take about
1 hour 45 minutes.

## Results

Both runs passed. Every model frame of every port was captured and matched the
model in every pixel and status word, and every register read matched.

```
run long_clean
  port 0 static: 123 captured, 1 power-up black, 121 compared, 0 with mismatches, 121 expected, 1 after the stream
  port 0 static (+300 ppm): 122 frames sent (1 power-up, 121 live, 1 black, 0 cut; 1 after the stream), 0 substituted rows, 0 inserted ticks, 0 lines missing
    rate: sensor 60.01800, live frames 60.01800, all after power-up 60.01800 frames/s; live period 16.66166 .. 16.66168 ms
    delay: 5.04880 .. 5.04971 rows (8328.02 .. 8329.52 pix) on 121 frames, 87241 lines, at least 721 a frame
  verdict PASS
run long_events
  port 0 stop (+300 ppm): 124 frames sent (1 power-up, 120 live, 4 black, 0 cut; 0 after the stream), 0 substituted rows, 0 inserted ticks, 0 lines missing
    stop at 1023.946 ms, clock back at 1063.946 ms, 2 black frames started, first live frame at 1072.800 ms (0.531 frames after the return)
  verdict PASS
long runs: PASS (2 of 2 runs) in 5688 s
```

| Run, port | Frames sent | Live frames, all compared | Sensor rate (frames/s) | Port rate over the live frames (frames/s) | Delay (rows), lowest and highest line | Rows lost |
|---|---|---|---|---|---|---|
| long_clean 0 | 122 | 121 | 60.01800 | 60.01800 | 5.04880 .. 5.04971 | 0 |
| long_clean 1 | 122 | 121 | 59.98200 | 59.98200 | 5.04918 .. 5.05009 | 0 |
| long_clean 2 | 122 | 121 | 60.06000 | 60.06000 | 5.04843 .. 5.04931 | 0 |
| long_clean 3 | 122 | 121 | 59.94000 | 59.94000 | 5.04876 .. 5.04966 | 0 |
| long_events 0, stop | 124 | 120 | 60.01800 | 58.35049 (59.82151 over all frames) | 5.04839 .. 5.04930 | 0 |
| long_events 1, reset | 122 | 120 | 59.98200 | 59.48215 (59.98200 over all frames) | 5.04878 .. 5.04968 | 0 |
| long_events 2, table | 122 | 121 | 60.06000 | 60.06000 | 5.04964 .. 5.05054 | 0 |
| long_events 3 | 122 | 121 | 59.94000 | 59.94000 | 5.04876 .. 5.04966 | 0 |

Frames sent count the power-up black frame and leave out the black frames that
follow the end of a sensor's stream. A port delivers exactly its sensor's rate,
60 frames/s scaled by the drift, and each live frame period lies within 20 ns of
the sensor's frame time. No row was lost: every sent frame outside the reset
window had 720 image lines and the status line, the frame numbers ran without a
gap, and no clean port substituted a row or inserted a tick.

The delay was measured on all 721 lines of every live frame, 87,241 lines a
port in the clean run. Within a frame it moves by 1.5 pix cycles (0.0009 row)
with the sampling of the sensor clock. The lowest line of each frame lies within
0.00002 row of the lowest line of the run, on every port, so the delay in rows is
the same on every frame, at 5.05 rows against the specification's limit of
eight. The drift does not show in it, because the flywheel takes every tick
from an S line.

Around the events the ports behaved as the specification gives them, and the
model comparison covers every frame:

- Stop and return (port 0). The clock stopped 7.8 ms into output frame 61,
  which carries sensor frame 60. Its rows 0 to 351 hold the image, rows 352 to
  719 are black, and its status line is flagged lost and black. Two black frames
  of the flywheel's own timing followed. The clock came back at 1,063.9 ms and
  the first live frame (sensor frame 61) started 8.85 ms later, 0.531 frames
  after the return, against the limit of two. That gap stretched one vertical
  blanking (a period of 23.33 ms). The other three ports were not disturbed.
- Channel reset (port 1). The frame in progress was cut at the reset, and the
  next frame, at its normal time, started the numbering again at 0. The first
  read after the release, with its address complete 62 sys cycles after the
  release write, was served, and the first write was taken. Only the cut frame
  was lost, which the rate over the live frames shows as one missing period.
- Table commit (port 2). The new table and knee applied from model frame 82,
  the first frame start after the commit, and both refused writes were
  refused.

## Checks of the driver

`long.py` adds its own checks to those of `check.py`: at least 120 frames sent,
frame numbers without a gap, a delay spread of at most six pix cycles and at
most eight rows, and on ports without a stop or reset every frame live, every
line counted, no substituted row or inserted tick and the sensor's rate within
1 ppm. A stopped sensor must send black frames and be live again within two
frames of its clock's return. We planted one fault for each in copies of the
ten-frame trial runs (the capture files changed, the RTL untouched) and checked
them with a script kept in the build folder. Each added its own failure line:

| Planted fault | Failure line |
|---|---|
| a live frame removed from port 2 | frame 5 numbered 6 after 4; live frame rate 53.38667 against the sensor's 60.06000 |
| the delay of one frame raised by 10 pix cycles | delay varies by 11.49 pix cycles over the run |
| the delay of one frame raised by 5,000 pix cycles | delay 8.0769 rows exceeds 8 |
| substituted-row count set to 1 in one status line | 1 substituted rows, 0 inserted ticks, 0 lines missing |
| one frame flagged black and lost | 1 frames after power-up are not live |
| one line left out of the delay count | a live frame has fewer than 721 lines in the delay measurement |
| the two live frames after the return removed | first live frame 2.531 frames after the clock returned |
| unplanted trial judged against 120 frames | 11 frames sent, fewer than 120 |

## Netlist smoke test on more runs

`flow/netlist_smoke.py` now runs CI runs ci_a, ci_c (channel and pix resets,
table write and commit) and ci_f (four clock stops and returns) on the
synthesized `spume_core`. It ran on the same RTL copy, with the testbench of
8d77815, two compile jobs for the netlist build and the three runs side by side.

The first synthesis came out with 146 DP16KD and 121 MULT18X18D instead of 152
and 124. Channel 1 had lost its Retinex stage and output buffer, and its `out_d`
was tied to zero in the netlist. All three runs failed on port 1 alone (every
pixel and status word 0), while ports 0, 2 and 3 matched. The RTL with the same
harness passed ci_a, ci_c and ci_f. We then ran the same Yosys command on the
same files several times:

| Synthesis of the same spume_core copy | Result |
|---|---|
| first run | 146 DP16KD, 121 MULT18X18D, channel 1 `out_d` constant |
| three more runs through the script | segmentation fault in OPT_CLEAN each time, after 15 to 25 s |
| four runs of the plain Yosys command | 152 and 124, 152 and 124, segmentation fault, 146 and 121 with channel 1 `out_d` constant |

Yosys 0.69 is therefore not deterministic on this design. The RTL of the four
channels is the same, so this is a tool fault and not a design fault. The
script now counts the block RAMs and multipliers of every channel by instance
name before it builds anything, fails when the channels differ, and never keeps
such a netlist as up to date. On the 146 netlist it fails at once:

```
netlist smoke: FAIL: the channels of the netlist differ: channel 0 38 DP16KD 31 MULT18X18D;
channel 1 32 DP16KD 28 MULT18X18D; channel 2 38 DP16KD 31 MULT18X18D; channel 3 38 DP16KD 31 MULT18X18D
```

On a good netlist (152 and 124, 38 DP16KD and 31 MULT18X18D per channel) all
three runs passed:

| Step | Figure |
|---|---|
| synthesis | 343 s |
| Verilator build of the netlist, two jobs | 1,121 s |
| ci_a on the netlist | PASS, 304 s of simulation |
| ci_c on the netlist | PASS, 360 s, first read and write after the channel reset as in the RTL run |
| ci_f on the netlist | PASS, 439 s, all four stops and returns |
| whole script after synthesis, build included | 1,564 s |

The synthesis of the whole design in the flow can meet the same fault. An
earlier synthesis found in the flow's `build/synth` folder has 146 DP16KD and
121 MULT18X18D, while the release place-and-route runs were built from
syntheses with 152 and 124. Nothing in the flow checks these counts, so a
bitstream with a dead port would still pack.

## Not run or not checked

- The first runs used the testbench of 8d77815, without the S ring probe. The
  runs on the release RTL had it bound in.
- No cut line, silent lane or lane failure was run at full length; those rules
  are checked in the CI runs on short frames.
- The rate is judged only on ports without a stop or reset. On the other two
  ports it is reported, and the frames around the events are judged by the model
  comparison and the return rule.
- One stop (in an L line, not in an S line), one channel reset and one table
  commit were run, each once. No pix reset or reg reset was run at full length.
- A single-threaded run of one run alone was not timed, so the figures above
  include two simulations sharing the machine with other jobs.
- The netlist smoke test was not run on ci_b, ci_d or ci_e, and the channel
  count check covers block RAMs and multipliers only.
