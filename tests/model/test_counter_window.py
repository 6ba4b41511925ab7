"""Counting window of the status line's per-frame counters around a frame that is not sent."""

import numpy as np

from spume import link
from spume.channel import Channel, Lines, Record

HEIGHT, FRAME_ROWS = 16, 25


def lines_ending_at(end_times):
    """Lines that each count one corrected word, one detected word and one check failure."""
    count = len(end_times)
    zeros = np.zeros(count, np.int64)
    ones = np.ones(count, np.int64)
    return Lines(start=zeros, time=np.asarray(end_times, float) - 200.0, end_time=np.asarray(end_times, float),
                 exposure=zeros, v=zeros, f=zeros, code_ok=ones.astype(bool), tag=ones, corrected=ones,
                 detected=ones, check_fail=ones.astype(bool), packet=np.full((count, 3), -1, np.int64),
                 pixels=np.zeros((count, link.WIDTH), np.uint16), cut_word=np.full(count, -1, np.int64))


def status_lines(records, end_times, inserted=(), losses=()):
    channel = Channel({"active_rows": HEIGHT, "frame_rows": FRAME_ROWS})
    frames, _ = channel.render(lines_ending_at(end_times), records, list(inserted), list(losses))
    return [np.asarray(frame)[HEIGHT].astype(np.int64) for frame in frames]


def black_frame(start, output=True):
    return Record("sensor", start, output=output, pass_h=start + 100.0)


def test_window_runs_from_the_previous_sent_frame():
    # Frames start at 0, 1,000 and 2,000 with pass H 100 later; the middle one is not sent.
    records = [black_frame(0.0), black_frame(1000.0, output=False), black_frame(2000.0)]
    status = status_lines(records, [50.0, 500.0, 1050.0, 1500.0, 2050.0, 2500.0], inserted=[1020.0])
    assert len(status) == 2
    assert list(status[0][5:9]) == [1, 1, 1, 0]
    # everything after pass H of frame 0 up to pass H of the next sent frame
    assert list(status[1][5:9]) == [4, 4, 4, 1]
    assert status[1][0] == 1


def test_window_with_every_frame_sent():
    records = [black_frame(0.0), black_frame(1000.0), black_frame(2000.0)]
    status = status_lines(records, [50.0, 500.0, 1050.0, 1500.0, 2050.0], inserted=[1020.0])
    assert [list(s[5:9]) for s in status] == [[1, 1, 1, 0], [2, 2, 2, 1], [2, 2, 2, 0]]


def test_event_at_pass_h_counts_in_that_frame():
    records = [black_frame(0.0), black_frame(1000.0, output=False), black_frame(2000.0)]
    status = status_lines(records, [100.0, 100.5, 2100.0, 2100.5])
    assert status[0][5] == 1
    assert status[1][5] == 2
