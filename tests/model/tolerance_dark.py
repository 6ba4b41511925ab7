#!/usr/bin/env python3
"""Where the fixed-point model departs from the floating-point method, stage by stage."""

import argparse
import os
import sys
import time
from multiprocessing import Pool
from pathlib import Path

# One thread per scene, because scenes run in parallel processes.
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parent))

import conftest  # noqa: E402
from spume import fixed, floatref  # noqa: E402
from test_fixed_float import case_metrics, frame_metrics  # noqa: E402
from test_motion_figures import case_metrics_checked  # noqa: E402

conftest.BUILD = conftest.ROOT / "build" / "tolerance-dark" / "cases"

TOLERANCE = conftest.FIXED_FLOAT_TOLERANCE
LARGE = TOLERANCE["stops.p99_9"]
STAGES = ("merge", "log", "kernel", "illumination", "gain", "output")
FIRST_STEP = 1 / 64
RADIANCE_BANDS = (0, 4, 8, 16, 64, 1024, np.inf)
CODE_BANDS = (16, 24, 32, 64, 256, 4096)
CURVES = ("reset", "settled")


def worst_frames(frames):
    """Return {metric: (value, frame, curve)} over the reset and settled evaluations of every frame."""
    result = {}
    for key in TOLERANCE:
        index = max(range(len(frames)), key=lambda i: frames[i][key])
        result[key] = (frames[index][key], index // 2, CURVES[index % 2])
    return result


def run_frame(case, frame, curve, params):
    """Return both versions of one frame as case_metrics evaluates it."""
    limits = (params["out_lo"], params["out_mid"], params["out_hi"])
    rho_m, rho_s = case.meta["ratios"][frame]
    exposures = tuple(np.asarray(case.codes[frame, e], np.int64) for e in range(3))
    state = fixed.INITIAL_STATE.copy()
    fixed_nodes = fixed.curve_nodes(state, *limits)
    fixed_result = fixed.process_frame(*exposures, rho_m, rho_s, params, fixed_nodes)
    if curve == "settled":
        hist = fixed.histogram(fixed_result[1])
        for _ in range(6):
            state = fixed.stats_update(state, hist, fixed.sample_count(case.meta["height"]), params["leak_shift"])
        fixed_nodes = fixed.curve_nodes(state, *limits)
        fixed_result = fixed.process_frame(*exposures, rho_m, rho_s, params, fixed_nodes)
    float_nodes = floatref.curve_nodes(np.asarray(state, np.float64), *limits)
    float_result = floatref.process_frame(*exposures, rho_m, rho_s, params, g_nodes=float_nodes)
    return fixed_result, float_result, fixed_nodes, float_nodes


def float_value(params, nodes, radiance, log=None, kernel=None, light=None, gain=None):
    """Return the unrounded float output with any of its stages replaced by given values."""
    if log is None:
        log = floatref.log2q(floatref.luminance(radiance))
    if kernel is None:
        kernel = floatref.detectors(log, params["det_t1"], params["det_t2"], params["det_t3"], params["dark_t"])[0]
    if light is None:
        light = floatref.illumination(log, kernel)
    if gain is None:
        detail = np.clip(log - light, -1024.0, 1024.0)
        gain = (floatref.interpolate(light, nodes, 256.0) - light
                + floatref.interpolate(detail + 1024.0, params["curve_c"], 128.0) - detail)
    return radiance * np.exp2(gain / 128.0), kernel


def stops(value, reference):
    tiny = 2.0 ** -30
    return np.log2(np.maximum(value, tiny)) - np.log2(np.maximum(reference, tiny))


def figures(error):
    error = np.abs(error)
    return error.mean(), np.percentile(error, 99.9), (error > 0.25).mean()


def curve_slope(x, nodes, spacing):
    nodes = np.asarray(nodes, np.float64)
    j = np.clip((x // spacing).astype(np.int64), 0, len(nodes) - 2)
    return (nodes[j + 1] - nodes[j]) / spacing


def decompose(case, frame, curve, params):
    """Return the report lines of one frame: cumulative figures, first stage to differ, bands."""
    fixed_result, float_result, fixed_nodes, float_nodes = run_frame(case, frame, curve, params)
    out, _, inter = fixed_result
    float_out, float_light, reference = float_result
    metrics = frame_metrics(fixed_result, float_result)
    lines = []

    # chain from float to fixed point, one stage at a time
    value = reference["value"]
    again, kernel_float = float_value(params, float_nodes, reference["R"])
    assert np.allclose(again, value, rtol=1e-12, atol=0), "float chain does not reproduce floatref"
    assert (kernel_float == reference["k"]).all(), "float chain chooses other kernels than floatref"
    radiance = fixed.rad_decode(inter["codes"]).astype(np.float64)
    log = inter["l"].astype(np.float64)
    merged, kernel_merged = float_value(params, float_nodes, radiance)
    chain = [value, merged]
    chain.append(float_value(params, float_nodes, radiance, log, kernel_merged)[0])
    chain.append(float_value(params, float_nodes, radiance, log, inter["k"])[0])
    chain.append(float_value(params, float_nodes, radiance, log, inter["k"], inter["L"].astype(np.float64))[0])
    chain.append(float_value(params, float_nodes, radiance, log, inter["k"], inter["L"].astype(np.float64),
                             inter["g"].astype(np.float64))[0])
    chain.append(np.maximum(out, 0.5).astype(np.float64))

    inside = (value >= 16) & (value <= 4095)
    total = stops(chain[-1][inside], value[inside])
    assert abs(np.abs(total).mean() - metrics["stops.mean"]) < 1e-12, "chain total is not the tolerance error"
    steps = np.stack([stops(chain[i + 1][inside], chain[i][inside]) for i in range(len(STAGES))])

    thresholds = (params["det_t1"], params["det_t2"], params["det_t3"], params["dark_t"])
    from_log = floatref.detectors(log, *thresholds)[0] != kernel_merged
    lines.append(f"  pixels judged {inside.sum()} of {inside.size} ({inside.mean():.2%}), "
                 f"kernel differs on {metrics['kernel_mismatch']:.2%} of the frame, "
                 f"{from_log.mean():.2%} with the fixed log alone")
    lines.append(f"  log differs by at most {np.abs(log - reference['l']).max():.2f} Q5.7, "
                 f"merged radiance on {(radiance != reference['R'])[inside].mean():.2%} of the judged pixels")
    lines.append(f"  {'fixed point up to':<30} {'mean':>8} {'p99.9':>8} {'>1/4':>9}")
    rounded = stops(np.maximum(float_out[inside], 0.5), value[inside])
    mean, p99_9, over = figures(rounded)
    lines.append(f"  {'(float output, rounded)':<30} {mean:8.4f} {p99_9:8.4f} {over:9.2e}")
    for index, stage in enumerate(STAGES, start=1):
        mean, p99_9, over = figures(stops(chain[index][inside], value[inside]))
        lines.append(f"  {stage:<30} {mean:8.4f} {p99_9:8.4f} {over:9.2e}")

    # fixed point with the float kernel choice
    kept_light = fixed.illumination(inter["l"], reference["k"], params.get("kernels", fixed.KERNELS))
    kept_gain = fixed.gain(inter["l"], kept_light, fixed_nodes, params["curve_c"])
    kept = np.maximum(fixed.apply_gain(inter["codes"], kept_gain), 0.5)
    mean, p99_9, over = figures(stops(kept[inside], value[inside]))
    lines.append(f"  {'(fixed, float kernel choice)':<30} {mean:8.4f} {p99_9:8.4f} {over:9.2e}")

    # first stage whose own step reaches FIRST_STEP
    large = np.abs(steps) >= FIRST_STEP
    first = np.where(large.any(axis=0), large.argmax(axis=0), len(STAGES))
    names = STAGES + ("none",)
    band = np.digitize(reference["R"][inside], RADIANCE_BANDS) - 1
    differs = (inter["k"] != reference["k"])[inside]
    error = np.abs(total)
    lines.append("")
    lines.append(f"  {'first to differ':<13} {'radiance':>12} {'pixels':>8} {'share':>7} {'mean':>8} "
                 f"{'of sum':>7} {'>' + format(LARGE, 'g'):>7} {'kernel':>7}")
    for stage in range(len(names)):
        for number in range(len(RADIANCE_BANDS) - 1):
            chosen = (first == stage) & (band == number)
            if not chosen.any():
                continue
            low, high = RADIANCE_BANDS[number], RADIANCE_BANDS[number + 1]
            span = f"{low:g}-{high:g}" if np.isfinite(high) else f">={low:g}"
            lines.append(f"  {names[stage]:<13} {span:>12} {chosen.sum():8d} {chosen.mean():7.3f} "
                         f"{error[chosen].mean():8.4f} {error[chosen].sum() / error.sum():7.3f} "
                         f"{(error[chosen] > LARGE).sum():7d} {differs[chosen].mean():7.3f}")

    # output code bands, with the rounding of the float output alone
    code = np.digitize(value[inside], CODE_BANDS) - 1
    lines.append("")
    lines.append(f"  {'float output':<13} {'pixels':>8} {'share':>7} {'mean':>8} {'rounding':>9} "
                 f"{'>' + format(LARGE, 'g'):>7}")
    for number in range(len(CODE_BANDS) - 1):
        chosen = code == number
        if chosen.any():
            span = f"{CODE_BANDS[number]}-{CODE_BANDS[number + 1] - 1}"
            lines.append(f"  {span:<13} {chosen.sum():8d} {chosen.mean():7.3f} {error[chosen].mean():8.4f} "
                         f"{np.abs(rounded[chosen]).mean():9.4f} {(error[chosen] > LARGE).sum():7d}")

    # pixels beyond the percentile limit
    beyond = error > LARGE
    lines.append("")
    if beyond.any():
        rows, columns = np.nonzero(inside)
        rows, columns = rows[beyond], columns[beyond]
        step_light = np.abs(inter["L"][inside] - float_light[inside])[beyond]
        detail = np.clip(reference["l"] - float_light, -1024.0, 1024.0)[inside][beyond]
        compression = curve_slope(float_light[inside][beyond], float_nodes, 256.0)
        slope = compression - curve_slope(detail + 1024.0, params["curve_c"], 128.0)
        fixed_k, float_k = inter["k"][inside][beyond], reference["k"][inside][beyond]
        level = ((fixed_k // 4) == (float_k // 4)) & (fixed_k != float_k)
        orientation = (fixed_k // 8) != (float_k // 8)
        dark = ((fixed_k >> 2) & 1) != ((float_k >> 2) & 1)
        lines.append(f"  beyond {LARGE:g} stop: {beyond.sum()} pixels, kernel differs on {differs[beyond].sum()} "
                     f"(level {level.sum()}, orientation {orientation.sum()}, dark flag {dark.sum()}), "
                     f"median radiance {np.median(reference['R'][inside][beyond]):.1f}, "
                     f"median float output {np.median(value[inside][beyond]):.1f}")
        lines.append(f"  median |L fixed - L float| {np.median(step_light):.1f} Q5.7, median |dg/dL| "
                     f"{np.median(np.abs(slope)):.2f}, on the flat part of G {(compression == 0).mean():.0%}")
        grid = np.zeros((4, 4), np.int64)
        np.add.at(grid, (rows * 4 // out.shape[0], columns * 4 // out.shape[1]), 1)
        lines.append(f"  where (4 x 4 grid of the frame, rows down): {grid.tolist()}")
    else:
        lines.append(f"  no pixel beyond {LARGE:g} stop")
    return lines


def report(task):
    name, checks = task
    started = time.time()
    case = conftest.Case(name)
    lines = [f"== {name}"]
    for check in checks:
        params = fixed.default_params()
        if check == "on":
            params["motion"] = 1
            frames = case_metrics_checked(case)
        else:
            frames = case_metrics(case)
        worst = worst_frames(frames)
        reset, settled = worst_frames(frames[0::2]), worst_frames(frames[1::2])
        for key, (value, frame, curve) in worst.items():
            verdict = "miss" if value > TOLERANCE[key] else "ok"
            lines.append(f"  check {check:<3} {key:<19} {value:9.4g}  limit {TOLERANCE[key]:<7g} {verdict:<4} "
                         f"frame {frame} {curve:<7}  reset {reset[key][0]:9.4g}  settled {settled[key][0]:9.4g}")
        value, frame, curve = worst["stops.p99_9"]
        lines.append(f"  -- check {check}, frame {frame}, {curve} curve (worst 99.9th percentile)")
        lines.extend(decompose(case, frame, curve, params))
    lines.append(f"  {time.time() - started:.0f} s")
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="tolerance_dark.py")
    parser.add_argument("scenes", nargs="+", help="full-size case names, as in tests/cases")
    parser.add_argument("--check", choices=("off", "on", "both"), default="off", help="motion check")
    parser.add_argument("--jobs", type=int, default=1, help="scenes run in parallel")
    args = parser.parse_args(argv)
    for name in args.scenes:
        if not (conftest.CASES / f"{name}.json").exists():
            parser.error(f"no case {name} in {conftest.CASES}")
    checks = ("off", "on") if args.check == "both" else (args.check,)
    tasks = [(name, checks) for name in args.scenes]
    if args.jobs > 1:
        with Pool(min(args.jobs, len(tasks))) as pool:
            for text in pool.imap(report, tasks):
                print(text, flush=True)
    else:
        for task in tasks:
            print(report(task), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
