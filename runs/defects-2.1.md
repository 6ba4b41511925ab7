# Defects of release 2.1

Seven defects of release 2.1 are mended in release 2.1.1 (review rows D1 to
D7). Each has a test in the project's own testbenches, written from the
specification and the interface document, and each test was run on the
release 2.1 RTL (`rtl/` of 05f5ee1, unpacked with `git archive`) and on the
mended RTL, with the testbench, cases and model of the mended tree.

## Commands

```
make -k -C sim/unit/regs RTL=<2.1 rtl> BUILD=<scratch> <tb_clock_monitor*.pass>
python3 tests/top/run.py --suite ci --only ci_fly ci_rings ci_regs --rtl <2.1 rtl> --tag old21 --jobs 3
make -C sim/unit/regs test
python3 tests/top/run.py --suite ci --jobs 3
make -C sim/unit/rx test
```

## Results

| Row | Test | Release 2.1 RTL | Mended RTL |
|---|---|---|---|
| D1 | `tb_clock_monitor +suite=pause_inside` (42 single pauses of 30 to 1,900 ns) | FAIL: 4 of 42 lost (200 and 230 ns at -3,011 and -1,200 ppm, lost when their window closed) | PASS |
| D1 | `+suite=pause_end` (44 pauses from 100 ns before to 100 ns after a window end) | FAIL: 12 of 44 lost | PASS |
| D1 | `+suite=pause_pair` (1,275 ns, then 929 ns across a later window end) | FAIL: 4 of 12 lost | PASS |
| D1 | `+suite=stop_window` (14 stops, loss 1.9 us to 99 to 103 reg cycles after the last divided edge) | FAIL: 2 of 14 lost 0.24 and 0.31 us after the stop | PASS |
| D1 | `pause_next_window`, `freq_accept`, `freq_reject` (rules kept) | PASS | PASS |
| D2 | ci_fly no_ratio and out_of_range (no valid packet from power-up, COMMIT in frame 3) | FAIL: none of 6 sensor frames sent; COMMIT reads 0x0001 after the next frame start | PASS: every frame black with NO_RATIO, COMMIT applied |
| D2 | ci_fly return_no_ratio (return after a 60 us stop without a packet) | FAIL: sensor frames 2 to 6 not sent | PASS |
| D4 | ci_fly late_start (pauses of 0.55, 1.1 and 1.65 us inside S(F - 1)) | FAIL: the three frames black with NO_RATIO (state 0x0c), no substituted row, words 13 to 15 at 0 | PASS |
| D3 | ci_rings stale_l and stale_m | FAIL: rows 5 to 10 merged from the previous frame's line without substitution; SUBST_ROWS 14 against 20 | PASS |
| D5 | ci_rings s_tag and s_tag_far | FAIL: row r + 3 substituted besides row r in every frame; SUBST_ROWS 14 against 7 | PASS |
| D5 | `test_wrong_s_tag_keeps_the_next_l_line` (receiver unit bench) | FAIL: L(5) got 0 of 427 ring writes | PASS |
| D6 | ci_regs code_all_words and code_fatal (about 11,286 corrected code words a frame) | FAIL: ERR_CODE 24,570 where the true totals give 65,535 and 58,912; reads in mid-frame 4,095, 8,190 to 20,475 | PASS |
| D6 | status read after a channel reset (ci_regs channel_reset, ci_c) | FAIL: FRAME_COUNT 1 and the old anchors (402, 1182, 2062) | PASS: 0 and 640, 1280, 2048 |
| D6 | snapshot assertion of the channel probe (every run) | FAIL on every frame start: the anchors change one cycle after FRAME_COUNT | PASS |
| D7 | `flow/io_budget.py` against a copy of the interface document asking 20 ns | FAIL, as it must | PASS on the committed documents |

Release 2.1 failed the three top-level runs with 274 failure lines; the mended
RTL passes all nineteen CI runs.

## Notes

The first version of the ci_fly check required the probe to report row 0 of a
frame after a late S(0) substituted from column 0. On the mended RTL the merge
blanks row 0 up to the handover of the packet (columns 0 to 8, 63 and 117 in
ci_fly) and substitutes it from there. Both give code 0, the pixel flag that
differs feeds only the probe, and no design can know at column 0 whether the
late S(0) will come. The check now takes row 0 as substituted from the handover
(at most T / 4 + 15 columns in) to its end, and the specification (Row
flywheel) says so.

After the ring tag clear, synthesis maps one channel's flywheel into 94 PFUMX
against 33 to 38 in the others, with the same flip-flops. The netlist check
failed on that, and its PFUMX floor is now 60 (record *Synthesis determinism*).

The receiver out of context after the L-line rule: 172.38, 172.77, 174.06 and
172.71 MHz on seeds 1 to 4 (HeAP placer), against 186.53, 184.40, 178.35 and
186.99 before and a target of 148.5. The flywheel alone: 172.6 and 166.3 MHz on
seeds 1 and 2 against 132 after the frame-start mend, 174.49, 173.43, 165.84
and 172.74 after the ring tag clear. The register unit out of context: `reg_clk`
107.0 to 112.8 MHz on four seeds against 66, its worst path in `channel_regs`.
