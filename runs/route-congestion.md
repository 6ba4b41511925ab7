# Routing that stalled on shared DSP control inputs

About one seed in four never finished routing. router1 came down to about 50
arcs and then spent longer on every batch. The arcs it could not settle were
connections of the constant nets to the reset and clock enable inputs that the
multipliers of a DSP block share. `flow/dsp_controls.py` now drops the
duplicate connections before routing. Seed 4, which had stopped with 54 arcs
left, routes in under ten minutes with the same placement, and every seed run
since has finished.

All runs used Yosys 0.69 and nextpnr-ecp5 0.11.1 with the HeAP placer, router1,
one thread per seed and the channel floorplan, on the netlist of commit 776e24b
(a synthesis of that commit's `rtl/` gives the same cells). The RTL was not
changed. The runs after the fix were made through the Makefile with the same
netlist file as the runs before it, so that the placements are the same:

```
cp build/timing/head/synth/spume.json build/route/fix/synth/
make -j4 OUT=build/route/fix RTL="<copy>/*.v" build/route/fix/pnr/seed-{1,2,3,4}/spume.config
python3 flow/report.py --release build/route/fix/pnr/seed-{1,2,3,4} --lpf constraints/spume.lpf ...
```

After these runs the scripts changed only in their comments, in the report
mode and capacity checks of `flow/floorplan.py` (the constraints it writes are
the same) and in how `flow/route_limit.py` reads the log. The last release run
below used the committed versions of all of them.

## What the router was doing

Seed 4 was run again with `--debug-router`. Its placement and its router table
match the failed run line by line up to iteration 280,000, where we stopped it.
Near the end almost every arc that router1 routes again belongs to
`$PACKER_GND_NET`, and each search visits more nodes than the one before:

| Iterations | GND arcs routed | Nodes visited per GND arc | VCC arcs routed |
|---|---|---|---|
| 275,000 to 277,292 | 349 | 4,309 | 152 |
| 278,000 to 278,935 | 289 | 32,490 | 54 |
| 280,000 to 280,669 | 404 | 123,733 | 16 |

The sinks are the RST0 pins of the filter multipliers in the right halves of
rows 10 and 58 (columns 70 to 109), and the wires ripped up most often are CIB
inputs of DSP tiles, such as `X81/Y58/JLSR0`, `X99/Y10/JLSR0` and
`X106/Y34/JCE0`. In an ECP5 DSP block, RST0 of all four multipliers comes from
one `JLSR0` input and CE0 of each pair from one `JCE0` input. `rtl/dsp_mult.v`
ties RST0 to 0 and CE0 to 1, and nextpnr drives every constant pin of the
design from one LUT (here at X20/Y50), so four arcs of the ground net end in
each block's `JLSR0`. router1 routes every arc on its own. When a second arc of
the same net reaches the shared input through another pip, it rips up the
first one's route, and the first one does the same on its next turn:

```
Routing arc 355 on net $PACKER_GND_NET (1731 arcs total):
  sink ..... X82/Y58/JRST0_MULT18
  node X81/Y58/JLSR0 (+0.00 -0.50)
  node X81/Y58/V00T0000 (+0.27 +0.27)
Routing arc 346 on net $PACKER_GND_NET (1731 arcs total):
  sink ..... X79/Y58/JRST0_MULT18
  node X81/Y58/JLSR0 (+0.00 -0.62)
    ripup wire X81/Y58/JLSR0
    bind pip X81/Y58/0_0_H02E0501->0_0_JLSR0
Routing arc 355 on net $PACKER_GND_NET (1731 arcs total):
  total number of visited nodes: 12245
  node X81/Y58/JLSR0 (+0.00 -0.50)
    ripup wire X81/Y58/JLSR0
    bind pip X81/Y58/0_0_V00B0000->0_0_JLSR0
```

Every rip-up raises the penalty on the wire, so each later search looks further
before it gives up the short paths. The wires around a DSP tile of a full row
are busy with the multiplier operands, whose arcs are critical and pay a
twentieth of the rip-up penalty, so the ground net is pushed off a common
approach again and again. The other seeds happen to settle these arcs before
the penalties grow. The release run without the floorplan also left one seed
unrouted (seed 3), but its log was not kept, so we do not know its nets.

The placement PNG (`route-congestion.png`, seed 4) rings the constant LUT at
X20/Y50 and four of the shared inputs that were ripped up most often.

## Fix

The pins behind a shared input take no configuration. The textual
configuration of a routed seed sets pips into `JLSR0` and `JCE0` but none into
a `JRST0_MULT18` or `JCE0_MULT18` pin, so one routed arc drives the input for
every multiplier behind it. `flow/dsp_controls.py` runs before routing
(`--pre-route` in the Makefile). For every DSP input tied to a constant it
follows the wires with a single driver back to the CIB input, keeps one
connection per input and disconnects the others. It stops with an error when
one input would carry both constants. On this netlist it keeps 598 to 601 of
the 744 constant DSP connections, depending on the placement.

We checked what the script changes in three ways.

- A pair of registered multipliers locked into one DSP block routes with the
  script, and its configuration drives the same control inputs as without it.
  With CE0 of the second multiplier moved to ground by a pre-route script, the
  check stops the run: `DSP input X5/Y10/JCE0 is tied to both constants`.
- Seeds 1 to 3 put every cell on the same site before and after the fix. In their
  configurations the set of driven `JCE` and `JLSR` inputs of the DSP tiles is
  the same (600, 601 and 598 inputs), and every setting of every DSP tile is
  the same (8,181 to 8,186 settings). Both comparisons fail on a copy with one
  `JLSR0` arc or one multiplier register setting changed.
- `flow/cdc_bounds.py` passes on seeds 1 and 4 after the fix.

router2 also finishes seed 4, in 5 minutes of routing with every clock met,
but `sys_clk` reaches only 107.15 MHz there against 128 to 132 MHz with router1,
so we kept router1. Rerouting the placement of seed 4 from a written JSON
(`--no-pack --no-place`) did not reproduce the stall, with or without the fix,
because the router's random state differs from the one in the full run.

## Results

Routing time is nextpnr's `Router1 time`. The runs after the fix shared the
machine with more jobs (load 21 to 25 on 15 cores), and their routing still
took less time. The slowest batch of 1,000 iterations after the first one shows
the tail. Before the fix it was the last batch of every seed, after it never.
Clocks are in MHz.

| Build | Seed | Routed | Routing | Slowest batch | sys_clk | pix_clk | reg_clk | sclk[0..3] |
|---|---|---|---|---|---|---|---|---|
| before | 1 | yes | 12.9 min | 23.3 s | 127.55 | 103.64 | 111.47 | 193.69, 175.69, 177.05, 182.82 |
| before | 2 | yes | 12.4 min | 13.8 s | 130.04 | 124.83 | 115.90 | 167.76, 180.60, 179.47, 176.71 |
| before | 3 | yes | 15.1 min | 51.5 s | 129.37 | 121.83 | 112.47 | 186.88, 175.01, 168.07, 180.25 |
| before | 4 | no, 54 arcs left | stopped after more than 55 min | 999 s | - | - | - | - |
| after | 1 | yes | 9.9 min | 5.1 s | 128.39 | 106.77 | 113.68 | 193.20, 173.58, 176.40, 181.59 |
| after | 2 | yes | 9.6 min | 4.5 s | 128.02 | 125.31 | 116.47 | 167.39, 182.98, 175.87, 175.56 |
| after | 3 | yes | 11.3 min | 5.3 s | 129.74 | 121.37 | 108.80 | 186.50, 173.07, 163.53, 186.43 |
| after | 4 | yes | 9.6 min | 4.7 s | 132.00 | 106.77 | 113.97 | 157.06, 178.06, 171.53, 184.81 |
| after | 5 | yes | 12.0 min | 5.4 s | 128.39 | 114.72 | 110.16 | 171.70, 186.88, 183.08, 182.05 |
| after | 6 | yes | 12.0 min | 5.2 s | 133.19 | 109.70 | 112.31 | 183.69, 190.80, 179.79, 176.77 |
| after | 7 | yes | 11.2 min | 5.3 s | 130.46 | 109.29 | 115.59 | 178.54, 176.80, 184.67, 182.52 |

Targets are 99, 74.25, 49.5 and 111.375 MHz. `flow/report.py --release` passes
on seeds 1 to 7 after the fix, with no hold violation and no warning on any
seed. If one seed in four still stalled, seven seeds in a row would finish about
one time in eight, so the debug run above is the stronger evidence. The
worst `sys_clk` path of seed 4 is a kernel table read into a filter multiplier,
4.26 ns from the EBR and 3.27 ns of routing:

```
clk-to-q  4.26  4.26 Source ch3.u_detect_filter.kernel_rom.0.0.DOB7
routing   3.27  7.53 Net ch3.u_detect_filter.coeffs[32] (62,70) -> (115,58)
setup     0.04  7.58 Source ch3.u_detect_filter.u_mac.g_mult[3].u_mult.u_mult.B2
```

A netlist with a stand-in for the merge growth of the next image (280
flip-flops behind one LUT4 each, two EBRs and one multiplier added to every
merge unit in a copy of `rtl/merge.v`, see the specification, section
"Floorplan") went through the same flow on seed 1. The floorplan put the extra
cells into the merge regions, and routing took 10.9 minutes with every clock
met: `sys_clk` 130.75 MHz, `pix_clk` 111.78, `reg_clk` 107.89, the sensor clocks
173.49 to 183.99, no hold violation.

## Routing limit

`make release` now runs every seed through `flow/route_limit.py`, which stops
nextpnr once it has spent `ROUTE_MINUTES` (90 by default) in routing and leaves
`route_stopped.txt` in the seed's folder. `flow/report.py` reports such a seed
as not finished, and the release verdict counts it as a failed seed. A release
of seed 9 alone with half a minute of routing:

```
make release OUT=build/route/limit2 SEED=9 OTHER_SEEDS= ROUTE_MINUTES=0.5
route_limit: routing stopped after 0.5 minutes, limit 0.5
Release runs
  build/route/limit2/pnr/seed-9  committed NOT FINISHED (routing stopped after 0.5 minutes (limit 0.5), 202212 arcs remaining at the last report)
Release: FAIL (committed seed fails, 0 of 0 other seeds pass, not finished: 1)
```

With that seed in place of seed 4, the report of seeds 1 to 3 after the fix
passes and says `not finished: 1`.

## Not checked

- No bitstream ran on a board. That the pins behind a shared DSP input need no
  configuration rests on nextpnr's device database and on the configurations
  compared above.
- The release run without the floorplan was not repeated with the fix.
- Each configuration was generated on a loaded machine, so routing times are
  only a rough guide.
- The tails of seeds 1 to 3 before the fix (14 to 52 s in their last batch)
  were not traced with the debug router.
- router2 was run on seed 4 only.
- Two ways to shorten the kernel table path (the EBR output register, or the
  multipliers placed under their coefficient group's EBR) were not tried,
  because the stall had another cause. The worst `sys_clk` path of every seed
  is still an unregistered EBR read, the kernel table on five seeds and the log
  table of `lum_log` on two, 7.5 to 7.8 ns of the 10.1 ns period.
- The growth stand-in was routed on one seed, and it does not model the
  timing of the motion check.
