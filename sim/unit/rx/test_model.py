"""Receiver, rings and flywheel against the channel model on the short test cases."""

import pytest

import linkgen as lg
import rxcheck as rc

LEAD = rc.lead_bits([5, 2, 9, 0, 11, 7], [0, 2, 5, 1, 3, 4])
CASES = sorted(path.stem[len("short_"):] for path in lg.CASES.glob("short_*.json"))


def test_cases_found():
    assert len(CASES) >= 18, CASES


@pytest.mark.parametrize("name", CASES)
def test_case_against_model(workdir, name):
    words, meta = lg.case_stream(name)
    active, frame_rows = meta["height"], meta["frame_rows"]
    stimulus, _, _ = lg.case_stimulus(words, meta, LEAD)
    ppm = meta.get("drift_ppm", meta.get("timing", {}).get("drift_ppm", 0.0))
    run = rc.simulate(workdir, name, stimulus, [], active=active, frame_rows=frame_rows, ppm=ppm)
    metadata = rc.model_run(words, meta, active, frame_rows)
    if not metadata:
        # The lane group never runs, so the flywheel only sends its own black frames.
        assert not run.log["events"] and not run.log["ends"], name
        assert run.log["passes"] and not any(p["live"] for p in run.log["passes"])
        return
    paused = bool(meta.get("pauses"))
    assert rc.compare_with_model(run, metadata, paused=paused) == len(metadata)
    merged = sum(row is not None for item in metadata[:-1] for row in item["rows"].values())
    assert rc.compare_reads(run, metadata, paused) >= merged
