"""Receiver link events of release 2.1: stops, restarts, the S count hold and clock returns."""

import numpy as np
import pytest

import link_events as events
from link_events import expect
from short_streams import BLACK, CHECK, LIVE, LOST, NO_RATIO, Stream, code_counts, complete, good_words
from spume import link

FRAME = 1
ROWS = {"L": 6, "M": 7, "S": 9}
EXPOSURES = "LMS"


def lines_before(stream, frame, row, exposure):
    number = stream.index(frame, row, exposure)
    return number - 1, number


# open line at a stop
@pytest.mark.parametrize("exposure", EXPOSURES)
def test_down_lane_ends_the_open_line(exposure):
    stream = Stream()
    row = ROWS[exposure]
    before, number = lines_before(stream, FRAME, row, exposure)

    # Lane 2 loses the end preamble of the line before and the start preamble of this one, so
    # it is down 341 pops after the start preamble of the line before, 68 words into this line.
    events.erase_preamble(stream, before, 2, end=True)
    events.erase_preamble(stream, number, 2)
    stop = int(stream.starts[before]) + 2 + events.DOWN_WORDS
    start = stream.start(FRAME, row, exposure)
    assert stop - start == 68

    # The corrected row tag lane is not counted, because the stopped line brings no counts.
    events.damage(stream, number, link.WORD_TAG, 4, (2,))
    column = events.kept_before_stop(stream.block(FRAME, row, exposure), start, stop)
    assert column == 372

    frames, metadata = stream.run()
    expect(stream, frames, metadata, {FRAME: {"subst": {row: column}, "check": 1}})


# last word of a preamble on lane 0 and the first missing pixel that follows
END_STOPS = {"after the end code": (224, 1280), "before the end code": (223, 1200)}


@pytest.mark.parametrize("stop", END_STOPS)
@pytest.mark.parametrize("exposure", EXPOSURES)
def test_stop_between_end_code_and_check_word(exposure, stop):
    stream = Stream()
    row = ROWS[exposure]
    last_word, column = END_STOPS[stop]

    # Active words 200 to 213 are pixels of 0x040, so a line that misses its end code keeps only
    # the good words up to 199.
    stream.pixel_run(FRAME, row, exposure, 200, 213)
    events.lone_preamble(stream, FRAME, row, exposure, last_word, [0])
    block = stream.block(FRAME, row, exposure)
    assert complete(block)
    if last_word < link.WORD_EAV + 2:
        start = stream.start(FRAME, row, exposure)
        assert events.kept_before_stop(block, start, start + last_word) == column

    subst = {row: column} if column < link.WIDTH else {}
    frames, metadata = stream.run()
    expect(stream, frames, metadata, {FRAME: {"subst": subst, "check": 1}})


def test_stopped_blanking_line_brings_no_packet():
    stream = Stream()
    height = stream.height

    # Frame 2's packet travels in the blanking lines of frame 1. Only L(22) keeps a valid one.
    keep = (FRAME, 22, "L")
    for row in range(height, stream.frame_rows):
        for exposure in EXPOSURES:
            if (FRAME, row, exposure) != keep:
                events.spoil_packet(stream, FRAME, row, exposure)
    frames, _ = stream.run()
    line = frames[2][height]
    assert line[4] == LIVE and line[15] == link.frame_tag(2), "the packet of L(22) is not taken"

    events.lone_preamble(stream, *keep, link.WORD_ACTIVE + 52, [0])
    frames, _ = stream.run()
    assert len(frames) == 4
    line = frames[2][height]
    assert line[4] == BLACK | NO_RATIO | CHECK, f"state {line[4]:#x}"
    assert list(line[13:16]) == [0, 0, 0] and line[7] == 1
    assert (frames[2][:height] == 0).all()
    for number in (0, 1, 3):
        assert frames[number][height][4] == LIVE, f"frame {number}: state {frames[number][height][4]:#x}"


# restart after a stop
@pytest.mark.parametrize("distance", range(1, 9))
def test_restart_at_a_preamble_just_after_the_stop(distance):
    stream = Stream()
    row = ROWS["L"]
    before, number = lines_before(stream, FRAME, row, "L")

    # Lane 2 goes down 68 words into L(6), and M(5) is moved so that its start preamble ends
    # `distance` words after that last pop. The FIFOs keep their words, so M(5) is received.
    events.erase_preamble(stream, before, 2, end=True)
    events.erase_preamble(stream, number, 2)
    stop = int(stream.starts[before]) + 2 + events.DOWN_WORDS
    start = stream.start(FRAME, row, "L")
    stream.start_early(FRAME, row, "L", stop - start + distance - 2)
    assert stream.start(FRAME, 5, "M") + 2 == stop + distance

    frames, metadata = stream.run()
    expect(stream, frames, metadata, {FRAME: {"subst": {row: 372}, "check": 1}})


# S ring count hold: runs of 0x040 pixels in a complete S line, first and last word, and the column.
# After good words 11 and 12 the threshold falls within a third of a word of the bound, so these
# pairs also pin the reader's offset.
HOLD_RUNS = {
    "from word 0, two words": (0, 1, 1280),
    "from word 0, three words": (0, 2, 0),
    "from word 0, four words": (0, 3, 0),
    "after word 0, three words": (1, 3, 1280),
    "after word 0, four words": (1, 4, 6),
    "after word 0, five words": (1, 5, 6),
    "after word 11, 16 words": (12, 27, 1280),
    "after word 11, 17 words": (12, 28, 72),
    "after word 12, 18 words": (13, 30, 1280),
    "after word 12, 19 words": (13, 31, 78),
    "after word 50, 63 words": (51, 113, 1280),
    "after word 50, 64 words": (51, 114, 306),
    "after word 50, 65 words": (51, 115, 306),
    "to the end after word 95": (96, 213, 576),
    "to the end after word 96": (97, 213, 582),
    "to the end after word 97": (98, 213, 1280),
}


@pytest.mark.parametrize("name", HOLD_RUNS)
def test_s_count_hold_threshold(name):
    stream = Stream()
    row = ROWS["S"]
    first, last, column = HOLD_RUNS[name]
    stream.pixel_run(FRAME, row, "S", first, last)
    block = stream.block(FRAME, row, "S")
    assert complete(block)
    assert events.held_column(good_words(block)) == column

    subst = {row: column} if column < link.WIDTH else {}
    frames, metadata = stream.run()
    expect(stream, frames, metadata, {FRAME: {"subst": subst}})


# S lines with a dropout on lane 3: run of 0x040 pixels or None, dropped active words, column
S_DROPOUTS = {
    "one word": (None, (100, 100), 600),
    "ten words": (None, (20, 29), 120),
    "ten words after a held run": ((10, 19), (20, 29), 60),
}


@pytest.mark.parametrize("name", S_DROPOUTS)
def test_s_count_with_a_dropout(name):
    stream = Stream()
    row = ROWS["S"]
    run, (first, last), column = S_DROPOUTS[name]
    if run:
        stream.pixel_run(FRAME, row, "S", *run)
    start = stream.start(FRAME, row, "S")
    stream.words[start + link.WORD_ACTIVE + first:start + link.WORD_ACTIVE + last + 1, 3] = 0x000
    block = stream.block(FRAME, row, "S")
    assert events.held_column(good_words(block), events.dropout_word(block)) == column

    frames, metadata = stream.run()
    expect(stream, frames, metadata,
           {FRAME: {"subst": {row: column}, "check": int(events.check_failed(block))}})


# cut S lines: run of 0x040 pixels or None, line word from which the words stop, column
S_CUTS = {
    "mid-line": (None, 125, 720),
    "after a held run": ((10, 29), 125, 60),
}


@pytest.mark.parametrize("name", S_CUTS)
def test_s_count_of_a_cut_line(name):
    stream = Stream()
    row = ROWS["S"]
    run, word, column = S_CUTS[name]
    if run:
        stream.pixel_run(FRAME, row, "S", *run)
    stream.stop_sending(FRAME, row, "S", word)
    block = stream.block(FRAME, row, "S")
    assert events.held_column(good_words(block), complete=False) == column

    corrected, detected = code_counts(block)
    frames, metadata = stream.run()
    expect(stream, frames, metadata,
           {FRAME: {"subst": {row: column}, "check": 1, "corrected": corrected, "detected": detected}})


# clock qualification
@pytest.mark.parametrize("offset", [-30, 30], ids=["before", "after"])
def test_qualification_boundary(offset):
    stream = Stream()
    number = stream.index(FRAME, 22, "L")
    start = int(stream.starts[number])
    at = start - events.QUALIFY_WORDS - offset

    # A corrected start code lane counts only if its line is received.
    events.damage(stream, number, link.WORD_SAV, 1, (4,))
    nearest = np.abs(stream.starts - (at + events.QUALIFY_WORDS)).min()
    assert nearest == abs(offset)

    frames, _ = events.run_paused(stream, [(at, 20.0)])
    height = stream.height
    corrected = sum(int(frame[height][5]) for frame in frames)
    assert corrected == (1 if offset > 0 else 0)
    assert frames[-1][height][9] == 1 and frames[-1][height][4] == LIVE


@pytest.mark.parametrize("gap", [3850, 4300, 4580])
def test_second_stop_while_qualifying(gap):
    stream = Stream(frames=5)
    first = int(stream.starts[stream.index(FRAME, 22, "L")]) - 3750
    second = first + gap
    assert 100 * events.WORD_TIMES_PER_US < gap < events.QUALIFY_WORDS
    assert np.abs(stream.starts - (second + events.QUALIFY_WORDS)).min() >= 20

    frames, _ = events.run_paused(stream, [(first, 20.0), (second, 20.0)])
    height = stream.height
    losses = [int(frame[height][9]) for frame in frames]
    assert max(losses) == 1, f"loss counts {losses}"
    assert frames[-1][height][4] == LIVE


# clock stop inside an S line: line word of the stop, run of 0x040 pixels or None, column
CLOCK_STOPS = {
    "no run": (120, None, 624),
    "run over the last words": (150, (120, 144), 720),
    "held run from word 0": (150, (0, 3), 0),
    "held run after word 10": (150, (11, 30), 66),
}


@pytest.mark.parametrize("name", CLOCK_STOPS)
def test_clock_stop_in_an_s_line(name):
    stream = Stream()
    row = 7
    word, run, column = CLOCK_STOPS[name]
    if run:
        stream.pixel_run(FRAME, row, "S", *run)
    block = stream.block(FRAME, row, "S")
    last = word - events.IN_FLIGHT_WORDS - link.WORD_ACTIVE
    assert events.held_column(good_words(block), last=last, complete=False) == column

    frames, metadata = events.run_paused(stream, [(stream.start(FRAME, row, "S") + word, 20.0)])
    line = frames[FRAME][stream.height]
    assert line[4] & LOST, f"frame {FRAME}: state {line[4]:#x}"
    assert (line[2], line[3]) == (1, row)
    assert metadata[FRAME].get("first_missing") == {row: column}


# false preambles, on lane 2
@pytest.mark.parametrize("exposure, lost", [("L", (FRAME, 7, "M")), ("S", (FRAME, 9, "L"))], ids=["L", "S"])
def test_false_preamble_twice_realigns_the_lane(exposure, lost):
    stream = Stream()
    row = {"L": 8, "S": 5}[exposure]
    events.false_preamble(stream, FRAME, row, exposure, 2, 45, 6)
    events.false_preamble(stream, FRAME, row, exposure, 2, 125, 3)
    assert stream.following(FRAME, row, exposure, lost[2]) == lost[:2]

    # The line ends at the stop, cut at its dropout anyway. The next line is lost while the lane
    # finds its place again, and the group starts at that line's end preamble.
    column = 6 * 42
    if exposure == "S":
        assert events.held_column(good_words(stream.block(FRAME, row, "S")), drop=42, complete=False) == column
    frames, metadata = stream.run()
    expect(stream, frames, metadata, {FRAME: {"subst": {row: column, lost[1]: 0}, "check": 1}})


@pytest.mark.parametrize("exposure", "LS")
def test_false_preamble_once_is_a_miss_only(exposure):
    stream = Stream()
    row = {"L": 8, "S": 5}[exposure]
    events.false_preamble(stream, FRAME, row, exposure, 2, 45, 6)
    assert events.check_failed(stream.block(FRAME, row, exposure))

    frames, metadata = stream.run()
    expect(stream, frames, metadata, {FRAME: {"subst": {row: 6 * 42}, "check": 1}})


def test_false_preambles_with_a_real_one_between():
    stream = Stream()
    events.false_preamble(stream, FRAME, 8, "L", 2, 45, 6)
    events.false_preamble(stream, FRAME, 5, "S", 2, 125, 3)

    # M(7) between the two lines is clean, so each lane miss stands alone.
    frames, metadata = stream.run()
    expect(stream, frames, metadata, {FRAME: {"subst": {8: 6 * 42, 5: 6 * 122}, "check": 2}})


def test_false_preambles_after_the_check_word():
    stream = Stream()
    events.false_preamble(stream, FRAME, 8, "L", 2, 230, 6)
    events.false_preamble(stream, FRAME, 8, "L", 2, 250, 4)

    # No line is open at the stop. Lane 2 misses the start preamble of M(7) and moves back at its
    # end preamble, so the group starts at the start preamble of S(5), the third after the move.
    frames, metadata = stream.run()
    expect(stream, frames, metadata, {FRAME: {"subst": {7: 0}}})


# dropouts over pixels of 4,094
@pytest.mark.parametrize("exposure", EXPOSURES)
def test_dropout_over_4094_is_no_check_failure(exposure):
    stream = Stream()
    row = ROWS[exposure]
    events.drop_over_4094(stream, FRAME, row, exposure, 3, 40, 41)
    assert not events.check_failed(stream.block(FRAME, row, exposure))

    # A start code miss on the same lane in the next line is the lane's first miss, so the
    # group runs on.
    following = stream.index(FRAME, row, exposure) + 1
    events.damage(stream, following, link.WORD_SAV, 3, (0, 5))
    frames, metadata = stream.run()
    expect(stream, frames, metadata, {FRAME: {"subst": {row: 240}, "detected": 1}})


def test_dropout_over_other_pixels_is_a_lane_miss():
    stream = Stream()
    row = ROWS["L"]
    start = stream.start(FRAME, row, "L")
    stream.words[start + link.WORD_ACTIVE + 40:start + link.WORD_ACTIVE + 42, 3] = 0x000
    assert events.check_failed(stream.block(FRAME, row, "L"))

    # The second miss is found at the row tag of M(5), which raises no start event.
    following = stream.index(FRAME, row, "L") + 1
    events.damage(stream, following, link.WORD_SAV, 3, (0, 5))
    frames, metadata = stream.run()
    expect(stream, frames, metadata, {FRAME: {"subst": {row: 240, 5: 0}, "check": 1}})
