# Out-of-context runs: sensor_rx, exposure_rings, row_flywheel

Each unit was synthesized on its own with `synth_ecp5` (default options and
`-nowidelut`) and placed and routed out of context on the LFE5U-85F, speed grade
8, CABGA756. The sensor clock `sclk` was constrained to 148 MHz (6.76 ns) and
`sys_clk` to 132 MHz (7.58 ns) through `flow/ooc_clocks.py`, so the two clocks
of `exposure_rings` and `row_flywheel` are each timed on their own. Every unit
ran with the HeAP and the static placer on seeds 1 to 4, side by side with one
core each and a time limit of 25 minutes a run:

```
sim/unit/rx/ooc_rx.sh {sensor_rx,exposure_rings,row_flywheel,rings_loaded} SEED {heap,static} [-nowidelut]

OOC_CLOCKS="sclk=148 sys_clk=132" nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --out-of-context --pre-pack flow/ooc_clocks.py --seed SEED --placer PLACER --threads 1
```

These runs are of the units as they now follow the specification: the
receiver's end-of-line event, ratio range check and late end code, the
flywheel's anchored tick grid, and a register behind every ring EBR, which
makes a ring read take two cycles. `rings_loaded` is the rings with a 108-bit
register behind the three outputs, taken two cycles after the read as the
merge will take it; the script writes that wrapper into `build/rx2/ooc/`.

## Results

Fmax after routing in MHz, default synthesis:

| Unit                   | Clock   | Placer | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|------------------------|---------|--------|--------|--------|--------|--------|
| sensor_rx              | sclk    | heap   | 177.6  | 203.4  | 192.2  | 207.3  |
| sensor_rx              | sclk    | static | 209.9  | 205.0  | 197.6  | 192.1  |
| row_flywheel           | sys_clk | heap   | 167.4  | 178.7  | 179.7  | 185.1  |
| row_flywheel           | sys_clk | static | 179.8  | 178.8  | 164.5  | 179.0  |
| exposure_rings         | sys_clk | heap   | 187.6  | 189.1  | 181.3  | 187.2  |
| exposure_rings         | sys_clk | static | none   | none   | none   | none   |
| rings_loaded           | sys_clk | heap   | 187.6  | 189.4  | 185.8  | 183.5  |
| rings_loaded           | sys_clk | static | 185.1  | 192.0  | 190.7  | 190.6  |

With `-nowidelut`:

| Unit                   | Clock   | Placer | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|------------------------|---------|--------|--------|--------|--------|--------|
| sensor_rx              | sclk    | heap   | 186.6  | 200.2  | 174.4  | **173.9** |
| sensor_rx              | sclk    | static | 180.5  | 187.4  | 199.0  | 181.7  |
| row_flywheel           | sys_clk | heap   | 166.3  | 162.7  | 168.5  | 167.7  |
| row_flywheel           | sys_clk | static | 170.9  | **161.5** | 175.2  | 175.2  |
| exposure_rings         | sys_clk | heap   | 187.2  | 187.2  | 187.6  | 187.3  |
| exposure_rings         | sys_clk | static | none   | none   | none   | 194.6  |
| rings_loaded           | sys_clk | heap   | 183.8  | 187.6  | 187.7  | 186.8  |
| rings_loaded           | sys_clk | static | 189.1  | 192.9  | 192.4  | 189.1  |

Every run that finished passes its target. The lowest margins are 17% for
`sensor_rx` (173.9 MHz), 22% for `row_flywheel` (161.5 MHz) and 39% for the
loaded rings (183.5 MHz). The `sclk` side of `row_flywheel` is only the source
half of the event crossing (1,155 MHz), and the `sclk` side of
`exposure_rings` has no register-to-register path.

Use, from the synthesis statistics (the same netlist on every seed):

| Unit            | Synthesis    | LUT4 | CCU2C | DPR16X4 | PFUMX | L6MUX21 | TRELLIS_FF | DP16KD |
|-----------------|--------------|------|-------|---------|-------|---------|------------|--------|
| sensor_rx       | default      | 892  | 51    | 24      | 180   | 32      | 1,162      | 0      |
| sensor_rx       | `-nowidelut` | 785  | 51    | 24      | 0     | 0       | 1,162      | 0      |
| exposure_rings  | default      | 200  | 0     | 0       | 79    | 4       | 434        | 11     |
| exposure_rings  | `-nowidelut` | 188  | 0     | 0       | 0     | 0       | 434        | 11     |
| row_flywheel    | default      | 622  | 217   | 0       | 67    | 20      | 740        | 0      |
| row_flywheel    | `-nowidelut` | 581  | 216   | 0       | 0     | 0       | 740        | 0      |

The rings gained 396 flip-flops (a 36-bit register behind each of the 11
EBRs) and lost about 500 LUT4 of slot multiplexer, which is now an OR of five
registers per exposure. The statement of work estimates 700 LUTs for the
receiver, which `sensor_rx` exceeds by 85 LUT4 with `-nowidelut` before its 51
carry cells and 24 distributed-RAM cells are counted.

## Worst paths

`sensor_rx` (173.9 MHz, `-nowidelut`, HeAP seed 4): the corrected-word count
of the end event, from the group's running flag through the step gate and the
saturating 5-bit sum into the event payload.

```
clk-to-q  0.40  0.40 Source running_TRELLIS_FF_Q.Q
routing   0.73  2.51 Net mark_count_LUT4_B_D[1] (51,7) -> (57,7)
logic     0.29  4.05 Source corrected_sat_LUT4_Z_3_C_CCU2C_S0$CCU2_COMB1.F
setup     0.00  5.75 Source line_info_TRELLIS_FF_Q_26.DI
1.82 ns logic, 3.93 ns routing
```

`row_flywheel` (161.5 MHz, `-nowidelut`, static seed 2): the tick decision,
from the window flag through six LUT levels into the enable of the pass
registers.

```
clk-to-q  0.40  0.40 Source window_open_TRELLIS_FF_Q.Q
routing   0.61  4.91 Net issue_LUT4_Z_D_LUT4_D_Z[1] (66,57) -> (65,60)
routing   1.10  6.19 Net long_gap_LUT4_C_D_LUT4_D_Z (65,60) -> (72,64)
setup     0.00  6.19 Source pend_s_TRELLIS_FF_Q_8.CE
1.65 ns logic, 4.54 ns routing
```

`rings_loaded` (183.5 MHz, HeAP seed 4): the EBR read straight into its output
register, with the slot select on the flip-flop's reset.

```
clk-to-q  4.26  4.26 Source u_rings.g_slot[4].u_l.mem.0.0.DOB13
routing   1.19  5.45 Net u_rings.l_line[4][31] (17,22) -> (17,21)
setup     0.00  5.45 Source u_rings.l_held_TRELLIS_FF_Q_154.M
4.26 ns logic, 1.19 ns routing
```

## Changes made

The ring read path missed 132 MHz in the earlier runs (125.3 MHz on the
static placer, seed 4): 4.26 ns of EBR clock-to-output, a one-hot slot
multiplexer of two LUT levels and the merge's capture register. A register now
sits straight behind every EBR and loads zero when its slot is not picked,
which yosys maps to the flip-flop's synchronous reset, so nothing but routing
lies between the EBR and its register. The word addressed while `ring_rd_en`
is high is on `ring_*_data` two cycles later instead of one, and stays there
until the next read.

The first version of the new flywheel reached 137.3 MHz (HeAP seed 1,
`-nowidelut`): the synchronized clock-lost bit went through the tick decision
into the saturating count of inserted ticks. The tick and loss counts are now
taken a cycle late, and the grid reload after an inserted tick is worked out a
cycle ahead. The next worst paths ended in the ratio registers, whose zeroing
for frames without a packet moved to the pass issue, and in the clear of the
packet and frame-start flags at a frame start or loss, which now happens a
cycle after the tick. An event of that cycle belongs to a line that began
before the tick, so the clear keeps priority over it.

| Unit           | Step                                          | Worst Fmax (MHz) | Target |
|----------------|-----------------------------------------------|------------------|--------|
| rings_loaded   | one-cycle read, slot multiplexer before capture | 125.3          | 132    |
| rings_loaded   | register behind every EBR, two-cycle read     | 183.5            | 132    |
| row_flywheel   | anchored grid, first version                  | 137.3            | 132    |
| row_flywheel   | counts a cycle late, reload worked out ahead  | 144.3            | 132    |
| row_flywheel   | ratio zeroing at the pass issue               | 149.2            | 132    |
| row_flywheel   | packet and ring-tag clears a cycle late       | 157.8            | 132    |
| row_flywheel   | no substituted row in a black frame           | 161.5            | 132    |
| sensor_rx      | end event, ratio range check, late end code   | 173.9            | 148    |

The first flywheel figure is from one run; the other flywheel steps are the
worst of the sixteen runs of a sweep, and the last row of each unit is the
worst of the full sweep above. The last flywheel step is a functional fix
(the row 0 tick that declares a loss starts a black frame and no longer marks
its pass substituted), so the change from 157.8 to 161.5 MHz is placement
noise rather than a gain.

## Cut lines and lane failure

The receiver gained the line-end rules, the lane-down counters and the miss
history, the flywheel the pixel count of each ring slot, and the merge the
limit of a short L or M line (*spume-hdr specification*, "Line ends" and "Lane
failure"). The runs below were made on the working tree that became commit
c3cd478, with `make ooc UNIT=<unit> FREQ=... SEED=<n> OUT=<folder>`, HeAP placer.

| Unit | Synthesis | Target MHz | Fmax MHz, seeds 1 to 4 | LUT4 + CCU2C | Before |
|---|---|---|---|---|---|
| sensor_rx | `-nowidelut` | sclk 148 | 155.55, 176.46, 165.84, 156.10 | 970 + 118 | 785 + 51 |
| sensor_rx | default | sclk 148 | 160.4, 168.6, 170.1 (seeds 1 to 3) | 1,030 + 118 | |
| row_flywheel | default | sys 132 | 170.56 (seed 1) | 668 + 226, 4 DPR16X4 | 640 + 222 |
| merge | default | sys 132 | 160.31 (seed 1) | 754 + 150 | |

The receiver first reached only 144.3 MHz. Its failure and early-end decisions
are now worked out a cycle ahead of the step that uses them, which gave the
figures above. Most of the growth is the six lane-down counters (about 48 LUT4
and 30 carry cells) and the line-end logic. The flywheel run was first reported
as failed, because `flow/report.py` did not read nextpnr's clock lines when the
names are padded; the script now reads them, and the run passes.

## Not met or not checked

- The static placer did not finish `exposure_rings` alone on seven of its
  eight runs; each was stopped at 25 minutes, after about 22,000 analytic
  iterations. The earlier record saw the same on three seeds. The loaded rings,
  which are the rings as the merge uses them, finished on all eight static
  runs.
- `sensor_rx` is over the 700-LUT estimate (970 LUT4 and 118 carry cells).
- The path from the L and M output registers through the five-way OR into the
  merge's register is timed only in `rings_loaded`, where it is far from
  critical; the merge's own placement is seen only in the top-level run.
- The Gray crossing of the S written-word count (one sclk period, 8.9 ns, in
  the crossing table) starts in `sensor_rx` and ends in `exposure_rings`, and
  the line event crossing starts in `sensor_rx` and ends in `row_flywheel`, so
  no out-of-context run sees either; both must be read from the top-level run.
- Hold was not reported separately out of context.

## Lane dropout

The receiver now keeps no pixel of an active line from the first active word
in which a lane carries `0x000` or `0xFFF` (*spume-hdr specification*, "Line
ends"). This adds a flag and an 8-bit word register that are set at that word,
and a multiplexer in front of the good-word count and the S ring target, all on
`sclk`. We ran `sensor_rx` out of context at 148 MHz on the working tree of
commit 84d3a0d with the change ("after") and on the receiver files of that
commit ("before"), with Yosys 0.69 and nextpnr 0.11.1:

```
make ooc UNIT=sensor_rx FREQ="sclk=148" SEED=<n> SYNTH_FLAGS=<flags> \
    RTL="rtl/sensor_rx.v rtl/sensor_rx_lane.v rtl/sensor_rx_decode.v" OUT=<folder>
```

| Synthesis | Version | Fmax MHz, seeds 1 to 4 | LUT4 + CCU2C | PFUMX, L6MUX21 | TRELLIS_FF |
|---|---|---|---|---|---|
| `-nowidelut` | before | 176.80, 177.59, 157.83, 156.84 | 959 + 118 | | 1,343 |
| `-nowidelut` | after | 165.81, 180.64, 171.32, 177.75 | 959 + 118 | | 1,354 |
| default | before | 157.23 (seed 1) | 1,027 + 118 | 157, 21 | 1,343 |
| default | after | 180.02, 168.58, 169.69, 162.95 | 1,123 + 118 | 219, 63 | 1,354 |

Every run met 148 MHz and reported no hold violation. The worst margin after
the change is 10% (162.95 MHz, default synthesis, seed 4), on the path from the
pop phase through the end-event decision into the event payload, which the
change does not touch. A first version selected the new count on `completes`,
and seed 2 then had its worst path through that select (172.29 MHz); the select
now uses the registered `voted_code`. With `-nowidelut` the LUT4 count did not
move and the eleven new flip-flops are the only growth. The default synthesis
grew by 96 LUT4 and 104 wide-function multiplexers, which we take to be the
mapper's packing rather than logic, since the same netlist without wide LUTs is
unchanged. The section above gives 970 LUT4 for the same receiver files,
where this run gave 959, so we compare only runs made side by side.

Not run: the default synthesis of the old receiver on seeds 2 to 4, and the
static placer.

## Receiver out of context and the S count hold

Release 2.1 changes four things in `sensor_rx` (*spume-hdr specification*,
"Receiver", "Line ends" and "Lane failure"). A line that is open when the group
stops gets its end event two word times after the stop, with the good count of
the words popped, the check failure of a framed line, no error counts and no
packet. The FIFOs are flushed only when a pop finds one of them empty. The group
may now start for the pop of the current word time when its heads have been
ready since phase 0, so that a restart pops its preamble where a running group
would have. The first version waited for the next pop as at power-up, and a lane
six words ahead then overflowed its 8-word FIFO before the restart, which the
unit case `test_restart_on_the_next_preamble[failure-1-6]` showed. Finally, the S
ring count holds once the virtual reader reaches its target, and `s_count_held`
shows the hold. The new state is 23 flip-flops: the reader (9 bits and a 6-bit
phase), the held flag, the stop flag and its 5-cycle delay, and the flag of
heads ready in the cycle before.

We ran both versions side by side with Yosys 0.69 and nextpnr 0.11.1, the new
one on the working tree of commit 219e691 with the change and the old one on the
receiver files of that commit:

```
make ooc UNIT=sensor_rx FREQ=148.5 SEED=<n> SYNTH_FLAGS=<flags> OUT=<folder> \
    [RTL="<sensor_rx.v sensor_rx_lane.v sensor_rx_decode.v of 219e691>"]
```

| Synthesis | Version | Fmax MHz, seeds 1 to 4 | LUT4 + CCU2C | PFUMX, L6MUX21 | TRELLIS_FF |
|---|---|---|---|---|---|
| default | 2.0 | 180.02, 168.58 | 1,123 + 118 | 219, 63 | 1,354 |
| default | 2.1 | 155.18, 168.35, 162.02, 179.40 | 1,043 + 130 | 162, 20 | 1,377 |
| `-nowidelut` | 2.0 | 165.81, 180.64 | 959 + 118 | | 1,354 |
| `-nowidelut` | 2.1 | 176.80, 169.78 | 996 + 130 | | 1,377 |

Every run met 148.5 MHz, a third above 111.375 MHz, and reported no hold
violation. The release 2.0 figures equal those of the section above. Without
wide LUTs the receiver grew by 37 LUT4, 12 carry cells and 23 flip-flops. The
default synthesis lost 80 LUT4 and 100 wide multiplexers, which is the mapper's
packing of the same logic. The worst run (seed 1, default synthesis, 4.5%
margin) is limited by the path that limited release 2.0, from the group's running
flag through the pop gate and the saturating error count, which the change does
not touch:

```
clk-to-q  0.40  0.40 Source running_TRELLIS_FF_Q.Q
routing   0.99  2.36 Net pop_all (39,7) -> (27,6)
logic     0.35  4.89 Source detected_sat_LUT4_Z_2_C_CCU2C_S0_S1_CCU2C_S0$CCU2_COMB1.FCO
setup     0.00  6.44 Source detected_count_TRELLIS_FF_Q_4.DI
2.25 ns logic, 4.20 ns routing
```

### Margin of the virtual reader

The merge compares ring word `j` with the S count that it sampled three `sys`
cycles before the compare (two synchronizer flops and the count register). A
target raise in `sclk` cycle `c` reaches `s_wr_gray` at the start of cycle
`c + 3` for an even word and `c + 4` for an odd one, since the count steps one
word a cycle. For every ring word we took the last cycle at which the rule still
lets the target rise past `j` (`v(c) + 2` below the largest even target up to
`j`), and the last cycle at which a raise still reaches the compare, and call
their difference the margin. We measured it with a temporary probe in a copy of
`hdr_channel`, which records the `sys` edge count at every `sclk` edge from each
S start event and at every pass start, on the top-level testbench with
`top_long_clean.json` and the ci_f cases:

| Drift ppm | S lines | Pass start after S event, sys cycles | Smallest margin (word 0) | Word 1 | Word 426 |
|---|---|---|---|---|---|
| -9,500 | 149 | 20, 21 | 7 | 10 | 26 |
| -7,500 | 149 | 20, 21 | 8 | 10 | 28 |
| -5,000 | 155 | 20, 21 | 8 | 10 | 32 |
| -2,000, -500, +500, +2,000 | 124 to 156 | 20, 21 | 8 | 10 | 36 to 42 |
| 0 (two phases) | 149 each | 21 | 8, 9 | 11 | 40 |
| +5,000 | 149 | 20, 21 | 8 | 10 | 47 |
| +7,500 | 155 | 20, 21 | 8 | 10 | 50 |
| +9,500 | 149 | 20, 21 | 8 | 10 | 53 |
| +9,800 | 149 | 20, 21 | 8 | 10 | 54 |

All figures are in `sclk` cycles for the offset of 17 cycles, and each cycle of
offset takes one cycle off every margin. The margin is smallest at word 0, where
the reader's lead depends on the event crossing and not yet on its slope, so the
drift moves it by less than a tenth of a cycle between 0.95% and 1%. The
simulation samples the Gray count at the first `sys` edge after it changes. In
the device the synchronizer may take it a `sys` cycle later (1.1 `sclk` cycles)
and the crossing's routed bound is one `sclk` period, so we keep the offset at 17
cycles (`v(c) = floor((10 c - 170) / 33)`) with at least 7 cycles in simulation,
rather than the 22 that the simulation alone would allow with 2 cycles left.

The hold itself was checked in the receiver's unit bench with a temporary
script. Runs of idle words followed the last good words -1, 0, 3, 10, 20, 30, 45
and 60 of complete S lines, one word short of the rule's threshold and at it,
at 0 and ±9,500 ppm, and on 48 S lines with random runs. The merge overtook every
line at the word that the rule gives, and the same script with an offset of 21
in its rule reported 8 mismatches.

### Clock return

In the ci_f run (drift +2,000, -2,000, +500 and -500 ppm) the `sclk` domain left
reset 13,844, 13,849, 13,856 and 13,847 `sclk` cycles after the first rising
edge of the returning clock, which is 4,614.7 to 4,618.7 word times. That is 2 to
14 cycles later than the specification's latest release (13,840 cycles and the
two synchronizer flops). The likely cause is that the monitor counts its windows
on the divider bit as sampled in the register clock and releases the hold from a
register clock flop, which the range leaves out. The model's boundary at word
4,612 stays within the 20 words that the cases keep clear.

### Not run or not met

- The sensors at -10,000, +10,000 and -9,800 ppm never went live, with release
  2.0 as well. The clock monitor accepts a window of 1,014 to 1,034 register
  cycles against 1,024 at the nominal clock, which a sensor 1% slow (1,034.3) or
  1% fast (1,013.9) misses, so the margins above stop at -0.95% and +0.98%.
- The `-nowidelut` synthesis ran on seeds 1 and 2 only, release 2.0 on seeds 1
  and 2 only, and the static placer not at all.
- The margin is a simulation figure. The probe is not part of the testbench.
