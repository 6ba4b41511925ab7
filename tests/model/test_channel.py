"""Channel model on short-frame streams, one case for each kind of link fault."""

import numpy as np
import pytest

import rules
from conftest import case_names
from spume import fixed, link, scene

try:
    from spume.fixed import Channel
except ImportError:
    from spume.channel import Channel

LIVE, LOST, BLACK, NO_RATIO, CHECK = 1, 2, 4, 8, 16

# What the specification makes of each case, by frame:
#   subst     rows substituted, from a column
#   ring      lines that the ring holds in place of their own row, (exposure, row): source row
#   overtake  S ring overtakes, (row: column), which only the testbench can time
#   inserted  ticks inserted in the frame, where timing or a loss decides them
#   no_ratio  a frame without a valid packet
#   loss      the first pass at or after the sensor loss; output lines from pass loss + 5 are black
#   timer     a black frame of the flywheel's own timing, without ratios
#   corrected, detected, check
#             status words 5 to 7 where a stopped receiver drops lines
#
# A lane failure or a down lane stops the receiver, and a line without an end event brings no
# counts. The helpers below cannot tell that from the words, so those frames give the counts.
# In short_stop_s the clock stops at line word 120 of S(7), and the S ring count holds the good
# words up to line word 108, so row 7 is substituted from pixel 624. No output pixel shows the
# column, because the loss comes before pass 8 and every output line that row 7 feeds is black.
# LANE_STATUS of the lane cases is read by the top-level testbench only.
EXPECT = {
    "short_clean": {},
    "short_code_one_lane": {},
    "short_code_several_lanes": {1: {"subst": {6: 0}}},
    "short_code_all_lanes": {1: {"subst": {8: 0}}},
    "short_miscorrect": {1: {"subst": {9: 0, 12: 0}}, 2: {"subst": {6: 0}, "ring": {(1, 4): 6}}},
    "short_pixel_bits": {},
    "short_line_missing": {1: {"subst": {5: 0, 9: 0}}, 2: {"subst": {3: 0}}},
    "short_line_truncated": {1: {"subst": {6: 690, 10: 1170}}},
    "short_start_lost": {1: {"subst": {4: 0, 11: 0}}},
    "short_packet_bits": {2: {"no_ratio": True}},
    "short_ratios": {},
    "short_skew": {},
    "short_skew_s": {},
    "short_frame_start_lost": {1: {"no_ratio": True}, 2: {"no_ratio": True}},
    "short_silent_lanes": {1: {"subst": {6: 0, 7: 0}, "loss": 7, "inserted": 2},
                           3: {"loss": 0, "timer": True, "inserted": 2, "check": 1}},
    "short_clock_stop": {1: {"loss": 3, "inserted": 0}},
    "short_pause": {1: {"subst": {6: 6}, "overtake": {6: 6}}},
    "short_pause_long": {1: {"subst": {6: 210, 7: 0}, "overtake": {6: 210}, "inserted": 1}},
    "short_cut_lm": {1: {"subst": {3: 0, 5: 600, 11: 0, 13: 432}},
                     2: {"subst": {1: 258, 6: 690, 15: 1278}}},
    "short_cut_s": {1: {"subst": {2: 0, 13: 342}},
                    2: {"subst": {0: 810, 4: 1278, 9: 570, 14: 0}}},
    "short_dead_lane": {0: {"loss": 0, "timer": True, "check": 0, "inserted": 0},
                        1: {"timer": True, "check": 0, "inserted": 0},
                        2: {"timer": True, "check": 0, "inserted": 0}},
    "short_lane_failed": {1: {"subst": {5: 0}, "detected": 1}},
    "short_silent_one": {1: {"subst": {2: 0, 3: 0}, "loss": 3, "inserted": 2, "check": 1}},
    "short_silent_two": {1: {"subst": {8: 0, 9: 0, 10: 0}, "loss": 10, "inserted": 2, "check": 1}},
    "short_silent_six": {1: {"subst": {2: 0, 3: 0}, "loss": 3, "inserted": 2}},
    "short_stop_s": {1: {"subst": {7: 624}, "loss": 8, "inserted": 0}},
    "short_dropout_lm": {1: {"subst": {2: 582, 4: 360, 7: 0, 9: 1278, 12: 480}}, 2: {"subst": {1: 900, 14: 180}}},
    "short_dropout_s": {1: {"subst": {1: 0, 4: 600, 8: 240, 13: 1278}}, 2: {"subst": {0: 420, 6: 1080}}},
    "short_dropout_high": {1: {"subst": {3: 60, 6: 1200, 10: 300}}, 2: {"subst": {5: 360, 11: 30}}},
    "short_dropout_edges": {1: {"subst": {4: 1200, 7: 1140, 10: 1080}}, 2: {"subst": {9: 0}}},
}

CHANNEL_CASES = [name for name in case_names("short_")]


def test_every_short_case_has_an_expectation():
    assert sorted(EXPECT) == sorted(CHANNEL_CASES)


# stream reading by the specification's rules
def received(case, words):
    """Return a dict (frame, exposure, row) -> the 1280 pixels of that line as they arrive."""
    starts = case.lines[:, 0].copy()
    for applied in case.meta["faults"]:
        if applied["fault"]["kind"] == "line_cut_early":
            for change in applied["changes"]:
                starts[change["line"] + 1] = change["time"] + change["after_word"]
    pixels = {}
    for start, (_, _, exposure, frame, row) in zip(starts, case.lines):
        if 0 <= frame and row < case.meta["height"]:
            pixels[frame, exposure, row] = link.line_pixels(words[start:start + link.LINE_WORDS]).astype(np.int64)
    return pixels


def voted_word(block, index):
    results = [rules.decode(int(w)) for w in block[index]]
    valid = [data for data, result in results if result != "detected"]
    return next((value for value in set(valid) if valid.count(value) >= 4), None), results


def preamble_at(block, index):
    return ((block[index] == 0xFFF) & (block[index + 1] == 0) & (block[index + 2] == 0)).sum() >= 4


def usable(code, eav):
    return code is not None and (code & 0x43) == (0x40 | eav << 1) and (code >> 4 & 3) != 3


def line_counts(block):
    """Return (seen, corrected, detected, check failure, voted start code) of one line's words."""
    block = np.asarray(block, np.int64)
    seen = preamble_at(block, 0)
    start, sav = voted_word(block, link.WORD_SAV)
    tag, row_tag = voted_word(block, link.WORD_TAG)
    end, eav = voted_word(block, link.WORD_EAV)
    results = [sav, row_tag, eav]
    framed = usable(start, 0) and tag is not None and 1 <= tag <= 120

    # A preamble that ends on line word 5 to 220 ends the line there, before its end code.
    early = any(preamble_at(block, index) for index in range(link.WORD_SAV, link.WORD_END_PREAMBLE))
    if early:
        results.pop()
    if start is not None and start >> 3 & 1:
        results.append([rules.decode(int(w)) for w in block[link.WORD_ACTIVE + link.PACKET_TAG]])
    corrected = sum(result == "corrected" for word in results for _, result in word)
    detected = sum(result == "detected" for word in results for _, result in word)

    # A framed line that is cut or ends early counts as a check failure whatever its check word.
    complete = framed and not early and usable(end, 1) and (end >> 4 & 3) == (start >> 4 & 3)
    check = rules.check(block[link.WORD_ACTIVE:link.WORD_END_PREAMBLE].sum(axis=0))
    failed = framed and (not complete or bool((check != block[link.WORD_CHECK]).any()))
    return seen, corrected, detected, failed, start


def clean_words(case):
    clean = dict(case.case, faults=[])
    codes, _ = scene.render(clean)
    words, _ = scene.render_lines(clean, codes, scene.schedule(clean))
    return words


def expected_counters(case, words):
    """Return per status frame the corrected, detected, check-failure and inserted-tick counts.

    Only lines that differ from the fault-free stream can count. A line counts in the status
    of frame f when it starts after S(f - 1, H) and before S(f, H), the tick that latches it.
    """
    height, frames = case.meta["height"], case.meta["frames"]
    lines = case.lines
    reference = clean_words(case)
    latch = [lines[case.line(f, height, 2), 0] for f in range(frames)]
    counts = np.zeros((frames, 4), np.int64)
    for start, _, exposure, frame, row in lines:
        block = words[start:start + link.LINE_WORDS]
        if np.array_equal(block, reference[start:start + link.LINE_WORDS]):
            continue
        status_frame = int(np.searchsorted(latch, start, side="right"))
        if status_frame >= frames:
            continue
        seen, corrected, detected, check, code = line_counts(block)
        if seen:
            counts[status_frame] += (corrected, detected, int(check), 0)
        if exposure == 2 and code != rules.code_data(2, int(row >= height), int(row == 0), 0):
            counts[status_frame, 3] += 1
    return counts


# expected pictures
def substitute(exposures, row, column):
    for pixels in exposures:
        if row >= 2:
            pixels[row, column:] = pixels[row - 2, column:]
        else:
            pixels[row, column:] = 1


def expected_frames(case, words, expect):
    """Return per frame the expected picture and the curve state in use."""
    height, frames = case.meta["height"], case.meta["frames"]
    params = fixed.default_params()
    limits = (params["out_lo"], params["out_mid"], params["out_hi"])
    pixels = received(case, words)
    state = fixed.INITIAL_STATE.copy()
    result = []
    for frame in range(frames):
        plan = expect.get(frame, {})
        rho_m, rho_s = case.meta["ratios"][frame]
        nodes = fixed.curve_nodes(state, *limits)
        if plan.get("no_ratio") or plan.get("timer"):
            result.append((np.zeros((height, link.WIDTH), np.int64), state.copy()))
            continue
        exposures = [np.array([pixels[frame, e, r] for r in range(height)]) for e in range(3)]
        for (exposure, row), source in plan.get("ring", {}).items():
            exposures[exposure][row] = pixels[frame, exposure, source]
        for row, column in sorted(plan.get("subst", {}).items()):
            substitute(exposures, row, column)
        out, illumination, _ = fixed.process_frame(*exposures, rho_m, rho_s, params, nodes)

        # Output lines that start at or after a loss are black, and the frame is not live.
        if "loss" in plan:
            out[max(plan["loss"] - 5, 0):] = 0
        result.append((out, state.copy()))
        if "loss" not in plan:
            state = fixed.stats_update(state, fixed.histogram(illumination), rules.samples(height),
                                       params["leak_shift"])
    return result


# the checks
@pytest.fixture(scope="module")
def runs(generated):
    cache = {}

    def get(name):
        if name not in cache:
            case = generated(name)
            overtakes = {(frame, row): column for frame, plan in EXPECT[name].items()
                         for row, column in plan.get("overtake", {}).items()}
            channel = Channel({"active_rows": case.meta["height"], "frame_rows": case.meta["frame_rows"]},
                              substitute_from=overtakes)
            frames, metadata = channel.run(case.words, case.meta)
            cache[name] = case, frames, metadata
        return cache[name]
    return get


@pytest.mark.parametrize("name", CHANNEL_CASES)
def test_lines_per_frame(runs, name):
    case, frames, _ = runs(name)
    height = case.meta["height"]
    assert len(frames) == case.meta["frames"], f"{len(frames)} output frames for {case.meta['frames']} sensor frames"
    for number, frame in enumerate(frames):
        assert np.asarray(frame).shape == (height + 1, link.WIDTH), number
        status = np.asarray(frame)[height].astype(np.int64)
        assert status[0] | status[1] << 12 == number
        assert (status[16:] == 0).all()


@pytest.mark.parametrize("name", CHANNEL_CASES)
def test_status_and_pictures(runs, name):
    case, frames, _ = runs(name)
    expect = EXPECT[name]
    height = case.meta["height"]
    words = case.words
    counters = expected_counters(case, words)
    pictures = expected_frames(case, words, expect)
    losses = 0
    for number, frame in enumerate(frames):
        frame = np.asarray(frame).astype(np.int64)
        status = frame[height]
        plan = expect.get(number, {})
        subst = sorted(plan.get("subst", {}))
        where = f"{name} frame {number}"

        assert status[2] == len(subst) and status[3] == (subst[0] if subst else 0xFFF), \
            f"{where}: substituted rows {status[2]} from {status[3]}, expected {subst}"
        expected = counters[number].copy()
        for index, key in enumerate(("corrected", "detected", "check", "inserted")):
            expected[index] = plan.get(key, expected[index])
        assert list(status[5:9]) == list(np.minimum(expected, 4095)), \
            f"{where}: counters {list(status[5:9])}, expected {list(expected)}"
        losses += "loss" in plan
        assert status[9] == losses, f"{where}: {status[9]} loss events, expected {losses}"

        if "loss" in plan or plan.get("timer"):
            flags = LOST | BLACK
        elif plan.get("no_ratio"):
            flags = BLACK | NO_RATIO
        else:
            flags = LIVE
        if status[7]:
            flags |= CHECK
        assert status[4] == flags, f"{where}: state {status[4]:#x}, expected {flags:#x}"
        if plan.get("no_ratio") or plan.get("timer"):
            assert list(status[13:16]) == [0, 0, 0], where
        else:
            rho_m, rho_s = case.meta["ratios"][number]
            assert list(status[13:16]) == [rho_m, rho_s, case.meta["frame_tags"][number]], where

        out, state = pictures[number]
        assert list(status[10:13]) == list(rules.anchors(state)), f"{where}: anchors"
        mismatch = np.argwhere(frame[:height] != out)
        assert mismatch.size == 0, \
            f"{where}: {len(mismatch)} pixels differ, first at row {mismatch[0][0]} column {mismatch[0][1]}"
