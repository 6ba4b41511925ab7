"""A sensor loss while the black frames of an earlier loss still run."""

import numpy as np
import pytest

from spume import link
from spume import run as model_run
from spume.channel import WORDS_PER_MICROSECOND, Channel

LIVE, LOST, BLACK = 1, 2, 4
EXPOSURES = "LMS"

# The clock monitor takes up to 125 us to qualify a returning clock and the receiver two lines
# to align, so a case that needs the receiver aligned leaves this much after the return.
ALIGNED_WORDS = 140.0 * WORDS_PER_MICROSECOND
LOSS_WORDS = 2.0 * WORDS_PER_MICROSECOND


class Run:
    """A case through the channel model, with the times of its clock stops and lines."""

    def __init__(self, case):
        self.case = case
        self.height = case.case["height"]
        self.frame_rows = case.case["frame_rows"]
        channel = Channel(model_run.stream_params(case.meta))
        frames, self.metadata = channel.run(case.words, case.meta)
        self.status = [np.asarray(frame[self.height], np.int64) for frame in frames]
        self.frames = [np.asarray(frame[:self.height], np.int64) for frame in frames]

        # stop and return of each pause, in model word times
        self.stops, shift = [], 0.0
        for pause in sorted(case.meta["pauses"], key=lambda p: p["at"]):
            stop = pause["at"] + shift
            shift += pause["word_times"]
            self.stops.append((stop, stop + pause["word_times"]))

    def line_time(self, frame, row, exposure):
        start = self.case.lines[self.case.line(frame, row, EXPOSURES.index(exposure)), 0]
        return start + sum(back - stop for stop, back in self.stops if stop <= start)

    def kinds(self):
        return [item["kind"] for item in self.metadata]

    def losses(self):
        return [int(line[9]) for line in self.status]

    def assert_black(self, number):
        line = self.status[number]
        assert line[4] == LOST | BLACK, f"frame {number}: state {line[4]:#x}"
        assert (self.frames[number] == 0).all(), f"frame {number} is not black"

    def assert_live(self, number, sensor):
        line = self.status[number]
        ratios = list(self.case.meta["ratios"][sensor])
        assert line[4] == LIVE, f"frame {number}: state {line[4]:#x}"
        assert line[15] == link.frame_tag(sensor), f"frame {number}: tag {line[15]}, expected sensor frame {sensor}"
        assert list(line[13:15]) == ratios, f"frame {number}: ratios {list(line[13:15])}, expected {ratios}"


@pytest.fixture(scope="module")
def runs(generated):
    made = {}

    def get(name):
        if name not in made:
            made[name] = Run(generated(name))
        return made[name]
    return get


def test_short_stop_inside_a_black_frame_is_counted(runs):
    run = runs("top_second_loss_uncounted")
    (_, back), (stop, again) = run.stops
    black = run.metadata[2]
    end = black["start_time"] + run.frame_rows * link.SLOT_WORDS
    assert black["kind"] == "timer"
    assert back + ALIGNED_WORDS < stop and black["start_time"] < stop and again + ALIGNED_WORDS < end, \
        "the second stop does not start and end inside the black frame after the alignment"

    assert run.kinds() == ["sensor", "sensor", "timer", "sensor", "sensor", "sensor"]
    assert run.losses() == [0, 1, 2, 2, 2, 2]
    run.assert_black(2)
    for number, sensor in ((3, 3), (4, 4), (5, 5)):
        run.assert_live(number, sensor)


def test_long_stop_is_counted_at_the_stop(runs):
    run = runs("top_second_loss_late")
    (_, back), (stop, again) = run.stops
    black = run.metadata[2]
    end = black["start_time"] + run.frame_rows * link.SLOT_WORDS
    assert back + ALIGNED_WORDS < stop and stop + LOSS_WORDS + link.SLOT_WORDS < black["pass_h_time"] < end < again, \
        "the second stop does not run from before pass H of the black frame past its end"

    # The frame whose pass H falls in the stop counts it. The black frames go on from the end
    # of the one in progress.
    assert run.kinds() == ["sensor", "sensor", "timer", "timer", "sensor", "sensor", "sensor"]
    assert run.losses() == [0, 1, 2, 2, 2, 2, 2]
    assert run.metadata[3]["start_time"] == pytest.approx(end)
    run.assert_black(2)
    run.assert_black(3)
    for number, sensor in ((4, 3), (5, 4), (6, 5)):
        run.assert_live(number, sensor)


def test_packet_from_before_the_second_stop_is_not_used(runs):
    run = runs("top_second_loss_stale")
    (_, back), (stop, again) = run.stops

    # Frame 2's packet (in frame 1's blanking lines) and its L and M frame starts arrive after
    # the alignment and before the second stop, and its S(0) arrives while the clock is held.
    first_packet = run.line_time(1, run.height, "L")
    assert back + ALIGNED_WORDS < first_packet
    assert run.line_time(2, 0, "M") + link.LINE_WORDS <= stop
    assert stop < run.line_time(2, 0, "S") < again + ALIGNED_WORDS

    assert run.kinds() == ["sensor", "sensor", "timer", "sensor", "sensor", "sensor"]
    assert run.losses() == [0, 1, 1, 2, 2, 2]
    run.assert_black(2)
    for number, sensor in ((3, 3), (4, 4), (5, 5)):
        run.assert_live(number, sensor)


def test_clock_stop_after_a_lane_loss_is_counted(runs):
    run = runs("top_second_loss_lanes")
    (stop, _), = run.stops
    lost = run.metadata[1]
    assert lost["loss_time"] < stop and stop + LOSS_WORDS < lost["pass_h_time"]

    assert run.kinds() == ["sensor"] * 5
    assert run.losses() == [0, 2, 2, 2, 2]
    assert run.status[1][4] & LOST
    for number in (2, 3, 4):
        run.assert_live(number, number)


def test_stop_before_the_clock_qualifies_is_no_new_loss(runs):
    run = runs("top_second_loss_early")
    (_, back), (stop, _) = run.stops
    assert back < stop < back + 100 * WORDS_PER_MICROSECOND

    assert run.losses() == [0, 1, 1, 1, 1, 1, 1]
