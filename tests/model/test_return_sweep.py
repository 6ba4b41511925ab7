"""Latest first live line after a sensor clock returns, at the worst return phase."""

import pytest

import return_sweep
from return_sweep import FRAME_ROWS, Sweep, late


@pytest.fixture(scope="module")
def sweep():
    return Sweep()


def test_latest_return_phase_within_two_frames(sweep):
    # The worst return lets the next black frame start while the clock is qualified, so that
    # frame's pass H + 5 holds off the sensor frame whose S(0) comes just before it.
    phase = FRAME_ROWS - return_sweep.MODEL_QUALIFY_US / return_sweep.SLOT_US + 0.05
    worst = sweep.latest(phase, steps=8, bisections=8)
    assert worst.first_line > 1400, f"the search missed the worst case: {worst}"
    assert late([worst]) == [], late([worst])

    # the same result against a limit below it
    assert late([worst], two_frames=int(worst.first_line)) != []
