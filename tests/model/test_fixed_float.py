"""Fixed-point model against the floating-point method on every full-size case."""

import json

import numpy as np
import pytest

import conftest
import rules
from conftest import full_size_cases
from spume import fixed, floatref


def _spread(prefix, error, metrics):
    error = np.abs(np.asarray(error, np.float64)).reshape(-1)
    metrics[f"{prefix}.mean"] = float(error.mean())
    metrics[f"{prefix}.p99"] = float(np.percentile(error, 99))
    metrics[f"{prefix}.p99_9"] = float(np.percentile(error, 99.9))
    metrics[f"{prefix}.max"] = float(error.max())


def frame_metrics(fixed_result, float_result):
    """Return the error metrics of one frame; every tolerance key names one of them."""
    out, illumination, inter = fixed_result
    reference, reference_illumination, reference_inter = float_result
    metrics = {}

    # output codes
    difference = np.asarray(out, np.int64) - np.asarray(reference, np.int64)
    _spread("code", difference, metrics)
    metrics["code.bias"] = abs(float(difference.mean()))

    # output in stops, where the real output lies between 16 and 4,095
    value = np.asarray(reference_inter.get("value", reference), np.float64)
    inside = (value >= 16) & (value <= 4095)
    stops = np.log2(np.maximum(np.asarray(out, np.float64)[inside], 0.5)) - np.log2(value[inside])
    _spread("stops", stops, metrics)
    metrics["stops.bias"] = abs(float(stops.mean()))
    metrics["stops.over_quarter"] = float((np.abs(stops) > 0.25).mean())

    # stages, Q5.7 units
    _spread("log_luminance", np.asarray(inter["l"], np.float64) - reference_inter["l"], metrics)
    _spread("illumination", np.asarray(illumination, np.float64) - reference_illumination, metrics)
    _spread("gain", np.asarray(inter["g"], np.float64) - reference_inter["g"], metrics)
    metrics["kernel_mismatch"] = float((np.asarray(inter["k"]) != np.asarray(reference_inter["k"])).mean())
    return metrics


METRICS = sorted(frame_metrics(
    (np.zeros((2, 2)), np.zeros((2, 2)), {"l": np.zeros((2, 2)), "g": np.zeros((2, 2)), "k": np.zeros((2, 2))}),
    (np.zeros((2, 2)), np.zeros((2, 2)), {"l": np.zeros((2, 2)), "g": np.zeros((2, 2)), "k": np.zeros((2, 2)),
                                          "value": np.full((2, 2), 100.0)})))


def case_metrics(case):
    """Return the metrics of every frame, with the reset curve and after six updates on the frame.

    Both versions get the same percentile state, the fixed-point model's own.
    """
    params = fixed.default_params()
    limits = (params["out_lo"], params["out_mid"], params["out_hi"])
    codes = case.codes
    n = rules.samples(case.meta["height"])
    frames = []
    for frame in range(codes.shape[0]):
        rho_m, rho_s = case.meta["ratios"][frame]
        exposures = (codes[frame, 0], codes[frame, 1], codes[frame, 2])
        state = fixed.INITIAL_STATE.copy()
        for updates in (0, 6):
            if updates:
                hist = fixed.histogram(fixed_result[1])
                for _ in range(updates):
                    state = fixed.stats_update(state, hist, n, params["leak_shift"])
            fixed_result = fixed.process_frame(*exposures, rho_m, rho_s, params, fixed.curve_nodes(state, *limits))
            float_result = floatref.process_frame(*exposures, rho_m, rho_s, params,
                                                  g_nodes=floatref.curve_nodes(np.asarray(state, np.float64), *limits))
            frames.append(frame_metrics(fixed_result, float_result))
    return frames


def check_tolerance(frames, tolerance):
    unknown = sorted(set(tolerance) - set(METRICS))
    assert not unknown, f"tolerance names unknown metrics {unknown}; known: {METRICS}"
    failures = []
    for key, limit in sorted(tolerance.items()):
        assert limit is not None, f"tolerance {key} is None"
        worst = max(frame[key] for frame in frames)
        if worst > limit:
            failures.append(f"{key} = {worst:.4g} > {limit}")
    assert not failures, "; ".join(failures)


# Scenes that miss the tolerance, with the worst figures over their 16 frames (reset curve and
# after six updates), check off. Both miss on the flat part of the reset curve, where the judged
# pixels are noise peaks of 16 to 23 codes: output rounding sets the mean and kernel flips the
# 99.9th percentile (tests/model/tolerance_dark.py). They stay listed until they pass.
EXPECTED_MISSES = {
    "ghost_dark_vehicle": "stops.mean 0.0194 > 0.015 and stops.p99_9 0.113 > 0.08",
    "ghost_tunnel_mouth": "stops.p99_9 0.104 > 0.08",
}


def tolerance_cases():
    return [pytest.param(name, marks=pytest.mark.xfail(strict=True, reason=EXPECTED_MISSES[name]))
            if name in EXPECTED_MISSES else name for name in full_size_cases()]


@pytest.mark.fullsize
@pytest.mark.parametrize("name", tolerance_cases())
def test_fixed_point_within_tolerance(generated, name):
    case = generated(name)
    frames = case_metrics(case)
    worst = {key: max(frame[key] for frame in frames) for key in METRICS}
    print(f"{name} worst over {len(frames)} frames: {json.dumps(worst, indent=1)}")
    tolerance = conftest.FIXED_FLOAT_TOLERANCE
    assert tolerance is not None, f"FIXED_FLOAT_TOLERANCE is not set; measured on {name}: {worst}"
    assert isinstance(tolerance, dict) and tolerance, f"FIXED_FLOAT_TOLERANCE must be a non-empty dict, got {tolerance!r}"
    check_tolerance(frames, tolerance)


def test_tolerance_check_rejects_an_excess():
    frames = [{key: 0.0 for key in METRICS}, dict({key: 0.0 for key in METRICS}, **{"code.max": 9.0})]
    check_tolerance(frames, {"code.max": 9.0})
    with pytest.raises(AssertionError):
        check_tolerance(frames, {"code.max": 8.0})
    with pytest.raises(AssertionError):
        check_tolerance(frames, {"code.maximum": 8.0})
    with pytest.raises(AssertionError):
        check_tolerance(frames, {"code.max": None})
