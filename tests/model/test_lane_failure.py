"""Lane failure: silent and dead lanes, and lanes that miss two framed lines in a row."""

import pytest

from short_streams import BLACK, CHECK, LIVE, LOST, NO_RATIO, Stream, assert_frames, code_counts

ALL = list(range(6))


def black_frame(frame, height, where):
    line = frame[height]
    assert line[4] == LOST | BLACK, f"{where}: state {line[4]:#x}"
    assert (frame[:height] == 0).all(), f"{where}: not black"
    assert line[2] == 0 and line[3] == 0xFFF, f"{where}: substituted rows in a black frame"
    assert list(line[13:16]) == [0, 0, 0], f"{where}: ratios of a black frame"


def live_frame(stream, frame, metadata, sensor, where):
    line = frame[stream.height]
    assert line[4] == LIVE, f"{where}: state {line[4]:#x}, expected live"
    assert line[15] == sensor % 127 + 1, f"{where}: frame tag {line[15]}, expected sensor frame {sensor}"
    assert list(line[2:4]) == [0, 0xFFF] and list(line[5:9]) == [0, 0, 0, 0], f"{where}: {list(line[:9])}"
    assert (frame[:stream.height] == stream.picture(sensor, {}, metadata["g_nodes"])).all(), f"{where}: pixels"


# lanes silent (words of 0) from the first word of one line to the first word of another
SILENT = {
    "one lane": ([2], (1, 10, "L"), (1, 14, "L")),
    "two lanes": ([1, 4], (1, 11, "M"), (1, 16, "L")),
    "six lanes": (ALL, (1, 9, "L"), (1, 15, "L")),
    "one lane from an S line": ([3], (1, 12, "S"), (1, 18, "L")),
}


@pytest.mark.parametrize("name", SILENT)
def test_silent_lanes_lose_the_sensor(name):
    lanes, begin, end = SILENT[name]
    stream = Stream()
    height = stream.height
    stream.silence(lanes, begin, end)

    # With fewer than three lanes silent the first line is framed by the others and is the
    # lanes' first miss; the next framed line is the second, so the group stops there. With six
    # no line is seen at all. Either way the first S line after that brings no tick.
    if len(lanes) == 6 and begin[2] == "S":
        frame, lost_pass = begin[:2]
    else:
        frame, lost_pass = stream.following(*begin, wanted="S")
    assert frame == 1 and lost_pass + 1 < height
    checks = 0 if len(lanes) == 6 else 1

    # An S line that is the first miss is complete, but with a silent lane it has no good word, so
    # the merge overtakes it from pixel 0.
    subst = {lost_pass: 0, lost_pass + 1: 0}
    if begin[2] == "S" and len(lanes) < 6:
        subst[begin[1]] = 0

    frames, metadata = stream.run()
    assert len(frames) == 4, f"{len(frames)} frames sent"
    live_frame(stream, frames[0], metadata[0], 0, "frame 0")

    # two inserted ticks, loss at the second; lines from pass loss + 5 black
    lost = frames[1]
    line = lost[height]
    assert line[4] == LOST | BLACK | (CHECK if checks else 0), f"lost frame: state {line[4]:#x}"
    assert list(line[7:10]) == [checks, 2, 1], f"lost frame: counters {list(line[5:10])}"
    assert list(line[2:4]) == [len(subst), min(subst)], f"lost frame: {line[2]} substituted rows from {line[3]}"
    black_from = max(lost_pass + 1 - 5, 0)
    assert (lost[black_from:height] == 0).all(), "rows after the loss are not black"
    expected = stream.picture(1, subst, metadata[1]["g_nodes"])
    assert (lost[:black_from] == expected[:black_from]).all(), "rows before the loss differ"

    # all six lanes align again within frame 1, so frame 2 goes live
    for number in (2, 3):
        live_frame(stream, frames[number], metadata[number], number, f"frame {number}")
        assert frames[number][height][9] == 1


def test_silent_lane_pixels_never_reach_the_port():
    stream = Stream()
    height = stream.height
    stream.silence([2], (1, 10, "L"), (1, 14, "L"))
    silent_rows = set()
    for exposure in "LMS":
        for row in range(height):
            if (stream.block(1, row, exposure)[5:219, 2] == 0).any():
                silent_rows.add(row)

    frames, _ = stream.run()
    for row in sorted(silent_rows):
        assert (frames[1][row] == 0).all(), f"row {row} carries a silent lane"


def test_lanes_back_after_frame_start_send_that_frame_black():
    stream = Stream()
    height = stream.height
    stream.silence([2], (1, 10, "L"), (2, 1, "L"))

    # L(0) of frame 2 came before the lanes aligned again, so frame 2 is sent black
    frames, metadata = stream.run()
    assert len(frames) == 4, f"{len(frames)} frames sent"
    assert frames[1][height][4] & LOST
    line = frames[2][height]
    assert line[4] == BLACK | NO_RATIO, f"frame 2: state {line[4]:#x}"
    assert (frames[2][:height] == 0).all(), "frame 2: not black"
    assert line[2] == 0 and line[3] == 0xFFF and list(line[13:16]) == [0, 0, 0], f"frame 2: {list(line[:16])}"
    live_frame(stream, frames[3], metadata[3], 3, "frame 3")


def test_lanes_back_late_after_a_black_frame():
    stream = Stream()
    height = stream.height
    stream.silence([2], (1, 10, "L"), (2, 10, "L"))

    frames, metadata = stream.run()
    assert len(frames) == 4, f"{len(frames)} frames sent"
    assert frames[1][height][4] & LOST
    black_frame(frames[2], height, "frame 2")
    live_frame(stream, frames[3], metadata[3], 3, "frame 3")


def test_lane_dead_from_the_first_word():
    stream = Stream()
    stream.silence([4], (-1, 21, "L"))

    frames, _ = stream.run()
    assert len(frames) >= 3, f"{len(frames)} black frames sent"
    for number, frame in enumerate(frames):
        black_frame(frame, stream.height, f"frame {number}")


def test_dead_lane_that_comes_back():
    stream = Stream()
    stream.silence([4], (-1, 21, "L"), (1, 10, "L"))

    frames, metadata = stream.run()
    black = len(frames) - 2
    assert black >= 1, f"{len(frames)} frames sent"
    for number in range(black):
        black_frame(frames[number], stream.height, f"frame {number}")
    for number, sensor in ((black, 2), (black + 1, 3)):
        live_frame(stream, frames[number], metadata[number], sensor, f"frame {number}")


# lane misses in slot 8 of frame 1, which carries L(8), M(7) and S(5)
SAV, PIXEL = 3, 5 + 50


def miss_start(stream, frame, row, exposure, lane=3):
    stream.damage(frame, row, exposure, SAV, lane, (0, 5))


def test_two_start_code_misses_in_a_row():
    stream = Stream()
    miss_start(stream, 1, 8, "L")
    miss_start(stream, 1, 7, "M")

    # The second miss is found at M(7)'s row tag, so M(7) raises no start event and row 7
    # meets a tag mismatch. The group starts again at M(7)'s own end preamble.
    frames, metadata = stream.run()
    assert_frames(stream, frames, metadata, {1: {"subst": {7: 0}, "detected": 1}})


def test_start_code_misses_on_m_then_s():
    stream = Stream()
    miss_start(stream, 1, 7, "M")
    miss_start(stream, 1, 5, "S")

    frames, metadata = stream.run()
    assert_frames(stream, frames, metadata, {1: {"subst": {5: 0}, "detected": 1, "inserted": 1}})


def test_start_code_misses_on_blanking_lines():
    stream = Stream()
    miss_start(stream, 1, 19, "M")
    miss_start(stream, 1, 17, "S")

    # Pass 17 of frame 1 comes after its pass H, so the inserted tick and M(19)'s count land in
    # frame 2. A blanking row is never merged, so nothing is substituted.
    frames, metadata = stream.run()
    assert_frames(stream, frames, metadata, {2: {"detected": 1, "inserted": 1}})


def test_two_check_misses_in_a_row():
    stream = Stream()
    stream.damage(1, 8, "L", PIXEL, 2, (3,))
    stream.damage(1, 7, "M", PIXEL, 2, (3,))

    # A failure at the check word still raises the line's end event, and the next line's start
    # preamble starts the group again, so nothing is lost.
    frames, metadata = stream.run()
    assert_frames(stream, frames, metadata, {1: {"check": 2}})


def test_one_miss_is_no_failure():
    stream = Stream()
    miss_start(stream, 1, 8, "L")
    corrected, detected = code_counts(stream.block(1, 8, "L"))
    assert (corrected, detected) == (0, 1)

    frames, metadata = stream.run()
    assert_frames(stream, frames, metadata, {1: {"detected": 1}})


def test_misses_apart_are_no_failure():
    stream = Stream()
    miss_start(stream, 1, 8, "L")
    miss_start(stream, 1, 5, "S")

    frames, metadata = stream.run()
    assert_frames(stream, frames, metadata, {1: {"detected": 2}})
