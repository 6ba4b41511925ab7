"""Lanes that drop out for less than a line: words of 0x000 or 0xFFF inside a line."""

import numpy as np
import pytest

import rules
from short_streams import Stream, assert_frames, code_counts, complete, first_missing, framed, good_words
from spume import link, scene

FRAME = 1
ROWS = {"L": 6, "M": 7, "S": 9}


def drop_lanes(stream, frame, row, exposure, lanes, first, last, level=0x000):
    """Replace line words first .. last of the lanes by `level`, the clock running on."""
    start = stream.start(frame, row, exposure)
    stream.words[start + first:start + last + 1, lanes] = level


def dropout_word(block):
    """First active word with a lane word of 0x000 or 0xFFF, 214 when there is none."""
    active = block[link.WORD_ACTIVE:link.WORD_END_PREAMBLE]
    dropped = ((active == 0x000) | (active == 0xFFF)).any(axis=1)
    return int(np.argmax(dropped)) if dropped.any() else link.ACTIVE_WORDS


def kept(block):
    """First pixel of a framed active line that the merge may not use: min(6 n, 6 k_d, 1280)."""
    return min(first_missing(block), 6 * dropout_word(block))


def check_failed(block):
    active = block[link.WORD_ACTIVE:link.WORD_END_PREAMBLE]
    return any(rules.check(int(total)) != int(word) for total, word in zip(active.sum(axis=0), block[link.WORD_CHECK]))


def s_ready(block):
    """The S ring count reaches 2 k_d words without a wait: every active word before k_d is good."""
    return bool(good_words(block)[:dropout_word(block)].all())


# line word of the first and last dropped word, the lanes, and the first missing pixel
DROPOUTS = {
    "one word time at active word 0": (5, 5, [3], 0),
    "one word time mid-line": (5 + 97, 5 + 97, [1], 582),
    "one word time at the last active word": (218, 218, [5], 1278),
    "two lanes for 40 words": (5 + 60, 5 + 99, [0, 4], 360),
    "into the end preamble": (5 + 180, 220, [2], 1080),
    "past the check word": (5 + 200, 230, [2], 1200),
}


@pytest.mark.parametrize("level", [0x000, 0xFFF], ids=["0x000", "0xFFF"])
@pytest.mark.parametrize("name", DROPOUTS)
@pytest.mark.parametrize("exposure", "LMS")
def test_dropout_substitutes_from_its_word_time(exposure, name, level):
    stream = Stream()
    row = ROWS[exposure]
    first, last, lanes, column = DROPOUTS[name]
    drop_lanes(stream, FRAME, row, exposure, lanes, first, last, level)

    # The line stays framed and complete, so only the dropout shortens it.
    block = stream.block(FRAME, row, exposure)
    assert framed(block) and complete(block)
    assert kept(block) == column
    if exposure == "S":
        assert s_ready(block)

    # The dropped lane fails its check word; the end code may carry the dropout too.
    corrected, detected = code_counts(block)
    plan = {"subst": {row: column}, "check": int(check_failed(block)), "corrected": corrected, "detected": detected}
    frames, metadata = stream.run()
    assert_frames(stream, frames, metadata, {FRAME: plan})


def test_l_and_m_of_one_row():
    stream = Stream()
    drop_lanes(stream, FRAME, 5, "L", [1], 5 + 120, 5 + 121)
    drop_lanes(stream, FRAME, 5, "M", [4], 5 + 80, 5 + 80, 0xFFF)
    drop_lanes(stream, FRAME, 5, "S", [0], 5 + 150, 5 + 150)

    columns = [kept(stream.block(FRAME, 5, exposure)) for exposure in "LMS"]
    assert columns == [720, 480, 900]
    checks = sum(check_failed(stream.block(FRAME, 5, exposure)) for exposure in "LMS")
    frames, metadata = stream.run()
    assert_frames(stream, frames, metadata, {FRAME: {"subst": {5: 480}, "check": checks}})


@pytest.mark.parametrize("exposure", "LMS")
def test_cut_after_a_dropout(exposure):
    # The words stop after line word 150, so n = 146 and 6 k_d = 300 is smaller.
    stream = Stream()
    row = ROWS[exposure]
    drop_lanes(stream, FRAME, row, exposure, [3], 5 + 50, 5 + 52)
    stream.stop_sending(FRAME, row, exposure, 151)
    block = stream.block(FRAME, row, exposure)
    assert framed(block) and not complete(block)
    assert (first_missing(block), kept(block)) == (876, 300)

    corrected, detected = code_counts(block)
    frames, metadata = stream.run()
    assert_frames(stream, frames, metadata,
                  {FRAME: {"subst": {row: 300}, "check": 1, "corrected": corrected, "detected": detected}})


@pytest.mark.parametrize("exposure", "LM")
def test_cut_after_a_dropout_that_follows_idle_pixels(exposure):
    # Active words 40 to 59 are pixels of 0x040 on every lane, which are not good, word 60 has a
    # dropout and the words stop after it. The last good word is 39, so n = 40 is smaller than
    # k_d = 60 and the row is substituted from pixel 240, not 360.
    stream = Stream()
    row = ROWS[exposure]
    stream.pixel_run(FRAME, row, exposure, 40, 59)
    drop_lanes(stream, FRAME, row, exposure, [2], 5 + 60, 5 + 60)
    stream.stop_sending(FRAME, row, exposure, 5 + 61)
    block = stream.block(FRAME, row, exposure)
    assert (dropout_word(block), first_missing(block), kept(block)) == (60, 240, 240)

    corrected, detected = code_counts(block)
    frames, metadata = stream.run()
    assert_frames(stream, frames, metadata,
                  {FRAME: {"subst": {row: 240}, "check": 1, "corrected": corrected, "detected": detected}})


def test_all_idle_word_time_next_to_a_dropout_is_kept():
    # A word time of 0x040 on all lanes before a dropout keeps its pixels, because only the
    # dropout shortens a complete line. The dropped pixel is 4,094, which is 0 mod 2047, so the
    # check word does not see it.
    stream = Stream()
    row = ROWS["L"]
    stream.pixel_run(FRAME, row, "L", 99, 99)
    assert stream.block(FRAME, row, "L")[5 + 100, 0] == 0xFFE
    drop_lanes(stream, FRAME, row, "L", [0], 5 + 100, 5 + 100)
    block = stream.block(FRAME, row, "L")
    assert kept(block) == 600 and not check_failed(block)

    frames, metadata = stream.run()
    assert_frames(stream, frames, metadata, {FRAME: {"subst": {row: 600}}})


@pytest.mark.parametrize("exposure", "LMS")
def test_dropout_in_a_blanking_line_changes_no_pixel(exposure):
    # Blanking row 17 of frame 1 is sent in slot 42 (L), 43 (M) and 45 (S), and the pass H of
    # frame 1 starts with the S line of slot 44, so the S line counts in frame 2. Lane 2 drops out
    # over the ratio packet and beyond, so the packet is voted from the other five lanes and the
    # line fails its check word.
    stream = Stream()
    drop_lanes(stream, FRAME, 17, exposure, [2], 5, 5 + 30)
    counted = FRAME if exposure != "S" else FRAME + 1
    frames, metadata = stream.run()
    assert_frames(stream, frames, metadata, {counted: {"check": 1}})


def test_one_miss_per_lane_is_no_failure():
    # Dropouts on lane 2 in two framed lines with a clean line between them are one miss each.
    stream = Stream()
    drop_lanes(stream, FRAME, 8, "L", [2], 5 + 10, 5 + 10)
    drop_lanes(stream, FRAME, 6, "S", [2], 5 + 20, 5 + 20)
    checks = check_failed(stream.block(FRAME, 8, "L")) + check_failed(stream.block(FRAME, 6, "S"))
    assert checks == 2
    frames, metadata = stream.run()
    assert_frames(stream, frames, metadata, {FRAME: {"subst": {8: 60, 6: 120}, "check": checks}})


def test_generator_refuses_a_dropout_that_makes_a_preamble():
    # Pixels 0x001 and 0xFFE before a dropout of two words put twelve ones and 25 zeros on the
    # lane, a preamble pattern one bit off the word grid, which the receiver would align on.
    stream = Stream()
    start = stream.start(FRAME, 6, "L")
    stream.words[start + 5 + 30, 4] = 0x001
    stream.words[start + 5 + 31, 4] = 0xFFE
    fault = {"kind": "lane_dropout", "frame": FRAME, "row": 6, "exposure": "L", "lanes": [4],
             "first_word": 5 + 32, "words": 2}
    with pytest.raises(scene.CaseError, match="preamble"):
        scene.FAULTS["lane_dropout"](stream.words, stream.starts, stream.order, fault, None)

    fault["lanes"] = [3]
    records = scene.FAULTS["lane_dropout"](stream.words, stream.starts, stream.order, fault, None)
    assert records[0]["lanes"] == [3] and (stream.block(FRAME, 6, "L")[37:39, 3] == 0).all()
