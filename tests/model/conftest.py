"""Fixtures of the model tests: generated cases and the fixed-point tolerance."""

import json
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from spume import link, scene  # noqa: E402

CASES = ROOT / "tests" / "cases"
BUILD = ROOT / "build" / "cases"

# Largest error of the fixed-point model against the floating-point method on every frame of
# every full-size case, one entry per metric of test_fixed_float.METRICS. The values are the
# specification's (Tolerance against the floating-point method), and the test fails while
# this is missing or None.
FIXED_FLOAT_TOLERANCE = {
    "stops.mean": 0.015,
    "stops.p99_9": 0.08,
    "stops.over_quarter": 5e-4,
}


def pytest_configure(config):
    config.addinivalue_line("markers", "fullsize: runs on 1280x720 scenes")


def case_names(prefix=""):
    # The long_ cases are the full-length runs' scenes over 121 frames; only the
    # long-run driver renders them.
    names = sorted(path.stem for path in CASES.glob(f"{prefix}*.json"))
    return [name for name in names if prefix.startswith("long_") or not name.startswith("long_")]


def full_size_cases():
    return [name for name in case_names() if scene.load_case(CASES / f"{name}.json")["height"] == 720]


class Case:
    """A generated case: stream, sidecar, raw codes, radiance and line schedule."""

    def __init__(self, name):
        self.name = name
        self.path = CASES / f"{name}.json"
        self.out = BUILD / name
        self.case = scene.load_case(self.path)
        self.meta = scene.build(self.path, self.out)
        self._words = None

    @property
    def words(self):
        if self._words is None:
            self._words, meta = link.read_stream(self.out / "stream.bin")
            assert meta["digest"] == self.meta["digest"]
        return self._words

    @property
    def codes(self):
        return np.load(self.out / "codes.npy", mmap_mode="r")

    @property
    def radiance(self):
        return np.load(self.out / "radiance.npy", mmap_mode="r")

    @property
    def lines(self):
        """(n, 5) array: first word time, slot, exposure, frame, row."""
        return np.load(self.out / "lines.npy")

    def line(self, frame, row, exposure):
        lines = self.lines
        hit = np.nonzero((lines[:, 2] == exposure) & (lines[:, 3] == frame) & (lines[:, 4] == row))[0]
        assert hit.size == 1, (frame, row, exposure)
        return int(hit[0])


_built = {}


@pytest.fixture(scope="session")
def generated():
    """Return a function that builds a case once per session (and reuses an up-to-date build)."""
    def get(name):
        if name not in _built:
            _built[name] = Case(name)
        return _built[name]
    return get


@pytest.fixture(scope="session")
def tolerance():
    value = FIXED_FLOAT_TOLERANCE
    if value is None:
        pytest.fail("FIXED_FLOAT_TOLERANCE in tests/model/conftest.py is not set")
    if not isinstance(value, dict) or not value:
        pytest.fail(f"FIXED_FLOAT_TOLERANCE must be a non-empty dict of metrics, got {value!r}")
    return value


def sidecar(case):
    return json.loads((case.out / "stream.json").read_text())
