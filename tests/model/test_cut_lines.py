"""Cut lines: words that stop early in a line while the sensor clock keeps running."""

import pytest

from short_streams import Stream, assert_frames, code_counts, complete, first_missing, framed

FRAME = 1
ROWS = {"L": 6, "M": 7, "S": 9}

# line word at which the words stop, and the first missing pixel that follows
CUTS = {"pixel 0": (5, 0), "mid-line": (120, 690), "before the check word": (222, 1280)}


@pytest.mark.parametrize("cut", CUTS)
@pytest.mark.parametrize("exposure", "LMS")
def test_cut_line(exposure, cut):
    stream = Stream()
    row = ROWS[exposure]
    word, column = CUTS[cut]
    stream.stop_sending(FRAME, row, exposure, word)

    block = stream.block(FRAME, row, exposure)
    assert framed(block) and not complete(block)
    assert first_missing(block) == column

    # The end place holds idle words, which decode as corrected code words.
    corrected, detected = code_counts(block)
    subst = {row: column} if column < 1280 else {}
    frames, metadata = stream.run()
    assert_frames(stream, frames, metadata,
                  {FRAME: {"subst": subst, "check": 1, "corrected": corrected, "detected": detected}})


@pytest.mark.parametrize("exposure", "LMS")
def test_words_stop_at_the_check_word(exposure):
    stream = Stream()
    row = ROWS[exposure]
    stream.stop_sending(FRAME, row, exposure, 223)
    assert complete(stream.block(FRAME, row, exposure))

    frames, metadata = stream.run()
    assert_frames(stream, frames, metadata, {FRAME: {"check": 1}})


@pytest.mark.parametrize("exposure", "LMS")
def test_end_preamble_lost_alone_does_not_cut(exposure):
    stream = Stream()
    row = ROWS[exposure]
    stream.idle_words(FRAME, row, exposure, 219, 221)
    assert complete(stream.block(FRAME, row, exposure))

    frames, metadata = stream.run()
    assert_frames(stream, frames, metadata, {})


@pytest.mark.parametrize("exposure", "LS")
def test_next_line_starts_early(exposure):
    stream = Stream()
    row = ROWS[exposure]
    stream.start_early(FRAME, row, exposure, 77)

    # The cut line ends at the early preamble, so its own end place is never read.
    column = first_missing(stream.block(FRAME, row, exposure), end=77)
    assert column == 432
    frames, metadata = stream.run()
    assert_frames(stream, frames, metadata, {FRAME: {"subst": {row: column}, "check": 1}})


@pytest.mark.parametrize("exposure", "LMS")
def test_line_cut_before_row_tag(exposure):
    stream = Stream()
    row = ROWS[exposure]
    stream.stop_sending(FRAME, row, exposure, 4)
    assert not framed(stream.block(FRAME, row, exposure))

    # Not framed: an L or M line is not written and its row meets a tag mismatch, an S line's
    # tick is inserted, and either way the row is substituted from pixel 0.
    frames, metadata = stream.run()
    line = frames[FRAME][stream.height]
    assert (line[2], line[3]) == (1, row)
    assert line[8] == (1 if exposure == "S" else 0)
    expected = stream.picture(FRAME, {row: 0}, metadata[FRAME]["g_nodes"])
    assert (frames[FRAME][:stream.height] == expected).all()


@pytest.mark.parametrize("exposure", "LMS")
def test_unframed_cut_line_is_not_a_check_failure(exposure):
    stream = Stream()
    row = ROWS[exposure]
    stream.stop_sending(FRAME, row, exposure, 4)

    frames, _ = stream.run()
    assert frames[FRAME][stream.height][7] == 0


# Runs of pixels of exactly 0x040 on all six lanes, first and last active word. The S ring count
# is held at 0 by a run from word 0 of three words or more, so the S line keeps a run of two.
RUNS = {
    "L": [(0, 19), (100, 119), (200, 213)],
    "M": [(0, 19), (100, 119), (200, 213)],
    "S": [(0, 1), (100, 119), (200, 213)],
}


@pytest.mark.parametrize("exposure, run_words", [(e, r) for e, runs in RUNS.items() for r in runs])
def test_pixel_runs_do_not_cut_a_complete_line(exposure, run_words):
    stream = Stream()
    row = ROWS[exposure]
    stream.pixel_run(FRAME, row, exposure, *run_words)
    block = stream.block(FRAME, row, exposure)
    assert complete(block) and first_missing(block) == 1280

    frames, metadata = stream.run()
    assert_frames(stream, frames, metadata, {})
