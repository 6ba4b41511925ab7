# Return phase sweep

When a stopped sensor clock comes back, the port keeps sending black frames
until a sensor frame can go live. A sensor frame is taken only if its L(0),
M(0), S(0) and ratio packet all came after the receiver aligned, and only once
the black frame in progress has run its pass H + 5 (*spume-hdr specification*,
"Sensor loss and return"). The statement of work allows two frames, 1,500 row
slots at F = 750, from the clock's return to the first live line. This run
measured in the channel model how late that line can come, over a whole
full-size frame of return times.

## Method

`tests/model/return_sweep.py` builds one full-size stream (H = 720, F = 750,
flat pixels, three frames), stops the sensor clock in frame 0 and picks the
pause so that the clock returns at the wanted phase. Two phases decide the
result. The return phase is the time from the start of the black frame that
runs at the return to the return. The sensor phase is the time from the return
to the sensor's next S(0). For each of 50 return phases, 15 slots apart, the
script tries 17 sensor phases, finds the step where the first live line drops
by a whole frame and closes in on the high side of that step with 13
bisections. Three more rounds of 8 return phases go between the latest phase
and its earlier neighbour. The first live line is the tick of pass 5 of the
first live frame, in nominal slots after the clock's return. LINE_OFFSET can
add up to 600 `pix` cycles (0.36 slot), so the two-frame check uses 1,499.64.

We take q as the monitor's qualification at its latest measured figure, 125 us
(*spume-hdr interface*, "Sensor clock monitor"), plus alignment of up to two lines
(14.8 us). That gives q = 139.8 us = 6.29 slots and the specification's bound
q + 1,480 = 1,486.29 slots. The model drops every line that starts inside its
qualification time after the return and aligns on the first line after that,
so it was given 132.4 us, one line less.

```
python3 tests/model/return_sweep.py --drift 300 -300 -10000 10000
```

The run used four processes and took 857 s on the shared machine. It ran on a
copy of `model/` from the working tree of commit 8d77815 with the uncommitted
receiver changes for cut lines and lane failure (`channel.py` sha256
193b59db...). `tests/model/test_return_sweep.py` repeats the latest return
phase in CI with a coarser search (8 sensor phases, 8 bisections, about 17 s).

## Result

```
latest: return phase 744.06 slots, sensor phase 730.94, first line 1485.94 slots after the return; q = 6.29, limits 1500 - 0.36 and 1486.29; 857 s
```

The latest first live line comes 1,485.94 slots after the clock's return, at
return phase 744.06 and sensor phase 730.94. That is 13.70 slots inside the
two-frame limit and 0.35 slot inside q + 1,480.

The worst case is the one the derivation describes. The clock returns just
under 6 slots before the next black frame would start. That frame still starts,
because the receiver has not aligned yet, and the sensor's next S(0), whose L(0)
came after alignment, arrives just before that frame's pass H + 5. The black
frame runs on and the channel waits one more sensor frame. Below return phase
744 the black frame already running at the return is the one that counts, so the
latest first line falls by a slot for every slot of return phase. From about 715
slots on, no sensor frame can be held off at all, and the latest case is a
sensor whose L(0) came during qualification.

Margins are given against 1,499.64 (two frames less the largest line offset)
and against q + 1,480 = 1,486.29. All figures are in slots.

| Return phase | Sensor phase | First live line | Margin to two frames | Margin to q + 1,480 |
|---|---|---|---|---|
| 14.99 | 710.01 | 1,465.01 | 34.63 | 21.28 |
| 29.99 | 695.01 | 1,450.01 | 49.62 | 36.28 |
| 44.99 | 680.01 | 1,435.01 | 64.63 | 51.28 |
| 59.99 | 665.01 | 1,420.01 | 79.62 | 66.28 |
| 74.99 | 650.01 | 1,405.01 | 94.62 | 81.28 |
| 89.99 | 635.01 | 1,390.01 | 109.63 | 96.28 |
| 104.99 | 620.01 | 1,375.01 | 124.62 | 111.28 |
| 119.99 | 605.01 | 1,360.01 | 139.63 | 126.28 |
| 134.99 | 590.01 | 1,345.01 | 154.62 | 141.28 |
| 149.99 | 575.01 | 1,330.01 | 169.62 | 156.28 |
| 164.99 | 560.01 | 1,315.01 | 184.63 | 171.28 |
| 179.99 | 545.01 | 1,300.01 | 199.62 | 186.28 |
| 194.99 | 530.01 | 1,285.01 | 214.63 | 201.28 |
| 209.99 | 515.01 | 1,270.01 | 229.62 | 216.28 |
| 224.99 | 500.01 | 1,255.01 | 244.62 | 231.28 |
| 239.99 | 485.01 | 1,240.01 | 259.63 | 246.28 |
| 254.99 | 470.01 | 1,225.01 | 274.62 | 261.28 |
| 269.99 | 455.01 | 1,210.01 | 289.63 | 276.28 |
| 284.99 | 440.01 | 1,195.01 | 304.62 | 291.28 |
| 299.99 | 425.01 | 1,180.01 | 319.62 | 306.28 |
| 314.99 | 410.01 | 1,165.01 | 334.63 | 321.28 |
| 329.99 | 395.01 | 1,150.01 | 349.62 | 336.28 |
| 344.99 | 380.01 | 1,135.01 | 364.63 | 351.28 |
| 359.99 | 365.01 | 1,120.01 | 379.62 | 366.28 |
| 374.99 | 350.01 | 1,105.01 | 394.62 | 381.28 |
| 389.99 | 335.01 | 1,090.01 | 409.63 | 396.28 |
| 404.99 | 320.01 | 1,075.01 | 424.62 | 411.28 |
| 419.99 | 305.01 | 1,060.01 | 439.63 | 426.28 |
| 434.99 | 290.01 | 1,045.01 | 454.62 | 441.28 |
| 449.99 | 275.01 | 1,030.01 | 469.62 | 456.28 |
| 464.99 | 260.01 | 1,015.01 | 484.63 | 471.28 |
| 479.99 | 245.01 | 1,000.01 | 499.62 | 486.28 |
| 494.99 | 230.01 | 985.01 | 514.63 | 501.28 |
| 509.99 | 215.01 | 970.01 | 529.62 | 516.28 |
| 524.99 | 200.01 | 955.01 | 544.62 | 531.28 |
| 539.99 | 185.01 | 940.01 | 559.63 | 546.28 |
| 554.99 | 170.01 | 925.01 | 574.62 | 561.28 |
| 569.99 | 155.01 | 910.01 | 589.63 | 576.28 |
| 584.99 | 140.01 | 895.01 | 604.62 | 591.28 |
| 599.99 | 125.01 | 880.01 | 619.62 | 606.28 |
| 614.99 | 110.01 | 865.01 | 634.63 | 621.28 |
| 629.99 | 95.01 | 850.01 | 649.62 | 636.28 |
| 644.99 | 80.01 | 835.01 | 664.63 | 651.28 |
| 659.99 | 65.01 | 820.01 | 679.62 | 666.28 |
| 674.99 | 50.01 | 805.01 | 694.62 | 681.28 |
| 689.99 | 35.01 | 790.01 | 709.63 | 696.28 |
| 704.99 | 20.01 | 775.01 | 724.62 | 711.28 |
| 720.00 | 9.62 | 764.62 | 735.01 | 721.67 |
| 735.00 | 9.62 | 764.62 | 735.01 | 721.67 |
| 744.00 | 9.62 | 764.62 | 735.01 | 721.67 |
| 744.02 | 730.62 | 1,485.62 | 14.01 | 0.67 |
| **744.06** | **730.94** | **1,485.94** | **13.70** | **0.35** |
| 744.24 | 730.76 | 1,485.76 | 13.88 | 0.54 |
| 744.98 | 730.02 | 1,485.02 | 14.61 | 1.27 |
| 746.66 | 728.34 | 1,483.34 | 16.29 | 2.95 |
| 748.32 | 726.68 | 1,481.68 | 17.96 | 4.61 |
| 749.99 | 725.01 | 1,480.01 | 19.62 | 6.28 |

The phase at 0 slots is listed as 749.99, because the black frames of the model
start 12 word times (the tick window) after the nominal frame grid. The
refinement added 24 phases between 735 and 750, of which the table shows seven.
The others gave 764.62 below 744.02 and values between their neighbours above
it. The script writes every phase to `build/return-sweep/sweep.json`.

The latest phase was run again with the sensor clock off nominal:

| Sensor clock | First live line | Margin to two frames | Against q + 1,480 |
|---|---|---|---|
| +300 ppm | 1,485.71 | 13.93 | 0.59 inside |
| -300 ppm | 1,486.17 | 13.47 | 0.12 inside |
| +1 % | 1,478.46 | 21.18 | 7.83 inside |
| -1 % | 1,493.57 | 6.07 | 7.28 beyond |

A slow sensor's frames are longer, while the derivation counts nominal slots, so
at -1 % the first live line passes q + 1,480 by 7.28 slots. It stays within two
frames. The script checks the drifted runs against the two-frame limit only.

## Release 2.1

The sweep ran again on the release 2.1 model, from the tree of commit 790fc72
(the model of 6291f8d), with the same command and four processes, in 494 s:

```
latest: return phase 744.06 slots, sensor phase 730.94, first line 1485.94 slots after the return; q = 6.29, limits 1500 - 0.36 and 1486.29; 494 s
drift +300 ppm: return phase 744.06, first line 1485.71
drift -300 ppm: return phase 744.05, first line 1486.17
drift -10000 ppm: return phase 744.06, first line 1493.57
drift +10000 ppm: return phase 744.06, first line 1478.46
```

Every phase of the table above came out the same to the hundredth of a slot.
The release 2.1 model counts the qualification in sensor words (4,617 word
times, 124.4 us at the nominal rate), but the sweep still sets it itself, to
4,916 word times (125 us and one line), so its first lines are up to 0.6 us
(0.03 slot) later than the model's own figure would give. The link rules of release 2.1 change what happens to faulty lines, and the sweep's
stream has none, so the same figures are what we expected.

## The check on a bad input

The check was run once on a copy of the model with the rule that the plan had
before the fix of review row P2: a sensor frame goes live only after the black
frame in progress has run to its end (`black_end` set F slots after the black
frame's start instead of H + 5). Both the sweep script, with `--phases 10
--model` on that copy, and `test_return_sweep` failed:

```
FAIL: return phase 744.08, sensor phase 749.00, drift +0 ppm: first live line 1504.00 + 0.36 slots after the return, limit 1500
```

| Live rule | Latest first live line | Return phase | Result |
|---|---|---|---|
| black frame has run its pass H + 5 (specification) | 1,485.94 | 744.06 | passes |
| black frame has run to its end (planted) | 1,504.00 | 745.11 | fails both limits |

The planted figure is a lower bound, because the search stops at a sensor
phase of 749 slots (see below). The test also fails its own result against a
two-frame limit lowered to the measured figure.

## Not checked

The RTL was not swept. The top-level run ci_f places four returns.

The clock always stops at least one slot after frame 0's S(0), so sensor phases
above 749 slots are not tried. They can only matter for a rule that holds a
frame past its last slot, like the planted one.

The alignment of the model is not the receiver's. The model aligns on the first
line that starts after its qualification time, and the second line of q covers
the receiver's two preamble matches. At release 2.0 the model's default
qualification time was 100 us, while the clock monitor took 122 to 125 us, so
the sweep set the time itself. Release 2.1 gives the model the monitor's figure
in sensor words, and the sweep still sets its own, later one.

Drift was tried only at the latest return phase.

## Release 2.1.1

Release 2.1.1 takes a returning sensor's first frame start after the black
frame's pass H + 5 even without L(0), M(0) or a valid packet, and sends that
frame black with NO_RATIO. The sweep ran again on the model of a clean clone of
b1b9575 (`python3 tests/model/return_sweep.py --drift 300 -300 -10000 10000
--jobs 3`, 1,036 s on the shared machine):

| Figure | Release 2.1 | Release 2.1.1 |
|---|---|---|
| latest first live line, nominal clocks | 1,485.94 (phase 744.06) | 1,485.95 (phase 744.04) |
| +300 ppm | 1,485.71 | 1,485.72 |
| -300 ppm | 1,486.17 | 1,486.19 |
| -10,000 ppm | 1,493.57 | 1,493.58 |
| +10,000 ppm | 1,478.46 | 1,478.48 |

A frame taken black before the first live one does not move the first live
line, because that line still needs L(0), M(0), S(0) and a packet after the
alignment. The figures differ from release 2.1 by 0.01 to 0.02 slot, and the
latest return phase moved from 744.06 to 744.04; that shift was not traced.
The planted rule was not run again.
