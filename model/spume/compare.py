"""Error statistics of the fixed-point model against the floating-point method."""

import argparse
import json
import math
import sys
import time
from pathlib import Path

import numpy as np

from . import fixed, floatref, scene, synth, tables

ROOT = Path(__file__).resolve().parents[2]

CODE_THRESHOLDS = (1, 2, 4, 8, 16, 64, 256)
STOP_THRESHOLDS = (1 / 64, 1 / 32, 1 / 16, 1 / 8, 1 / 4)
LOG_FLOOR = 16
BRIGHT_FLOOR = 64


def _spread(error):
    error = np.abs(np.asarray(error, np.float64)).reshape(-1)
    return {
        "mean": float(error.mean()),
        "p99": float(np.percentile(error, 99)),
        "p99_9": float(np.percentile(error, 99.9)),
        "max": float(error.max()),
    }


def compare_fixed_float(xL, xM, xS, rho_m, rho_s, params=None, state=None):
    """Return error statistics of the fixed-point output against the floating-point output."""
    params = params or fixed.default_params()
    state = fixed.INITIAL_STATE if state is None else np.asarray(state, np.int64)
    g_fixed = fixed.curve_nodes(state, params["out_lo"], params["out_mid"], params["out_hi"])
    g_float = floatref.curve_nodes(state.astype(np.float64), params["out_lo"], params["out_mid"], params["out_hi"])

    start = time.time()
    out, L, inter = fixed.process_frame(xL, xM, xS, rho_m, rho_s, params, g_fixed)
    fixed_seconds = time.time() - start
    start = time.time()
    ref, ref_L, ref_inter = floatref.process_frame(xL, xM, xS, rho_m, rho_s, params, g_nodes=g_float)
    float_seconds = time.time() - start

    code_error = out - ref
    stats = {"pixels": int(out.size), "fixed_seconds": fixed_seconds, "float_seconds": float_seconds}
    stats["code"] = _spread(code_error)
    stats["code"]["bias"] = float(code_error.mean())
    stats["code_beyond"] = {str(t): float((np.abs(code_error) > t).mean()) for t in CODE_THRESHOLDS}

    # Log error is taken where the float output lies inside the code range and at least LOG_FLOOR.
    value = ref_inter["value"]
    inside = (value >= LOG_FLOOR) & (value <= 4095)
    stop_error = np.log2(np.maximum(out[inside], 0.5)) - np.log2(value[inside])
    stats["log_pixels"] = int(inside.sum())
    stats["stops"] = _spread(stop_error)
    stats["stops"]["bias"] = float(stop_error.mean())
    stats["stops_beyond"] = {f"1/{round(1 / t)}": float((np.abs(stop_error) > t).mean()) for t in STOP_THRESHOLDS}

    # The same, restricted to pixels whose float luminance is at least BRIGHT_FLOOR L-exposure LSB.
    bright = inside & (ref_inter["Y"] >= BRIGHT_FLOOR)
    bright_error = np.log2(np.maximum(out[bright], 0.5)) - np.log2(value[bright])
    stats["bright_pixels"] = int(bright.sum())
    stats["stops_bright"] = _spread(bright_error)
    stats["stops_bright_beyond"] = {f"1/{round(1 / t)}": float((np.abs(bright_error) > t).mean()) for t in STOP_THRESHOLDS}

    # intermediate stages, Q5.7 units (128 per stop)
    stats["log_luminance"] = _spread(inter["l"] - ref_inter["l"])
    stats["illumination"] = _spread(L - ref_L)
    stats["gain"] = _spread(inter["g"] - ref_inter["g"])
    same_shape = (fixed.KERNELS[inter["k"]] == fixed.KERNELS[ref_inter["k"]]).all(axis=-1)
    stats["kernel_mismatch"] = float((~same_shape).mean())
    return stats


def settled_state(xL, xM, xS, rho_m, rho_s, frames, params=None):
    """Return the percentile state after running the fixed-point curve update on one frame repeatedly."""
    params = params or fixed.default_params()
    state = fixed.INITIAL_STATE.copy()
    for _ in range(frames):
        g_nodes = fixed.curve_nodes(state, params["out_lo"], params["out_mid"], params["out_hi"])
        _, L, _ = fixed.process_frame(xL, xM, xS, rho_m, rho_s, params, g_nodes)
        state = fixed.stats_update(state, fixed.histogram(L), fixed.sample_count(L.shape[0]), params["leak_shift"])
    return state


def synthetic_frames(count=3, height=720, width=1280):
    """Yield (name, radiance) of the noise-free ramp frames used for the tolerance."""
    for index in range(count):
        shift = -1.0 + 0.5 * index
        yield f"ramp{index}", synth.ramp_radiance(height, width, low_stop=shift, high_stop=shift + 20.0)


# motion check figures
QUARTER_STOP = 0.25
GHOST_SIGMAS = 3.0


def reference_radiance(truth, rho_m, rho_s, read_noise=1.5, gain=2.8):
    """Return (reference, sigma, measurable) of a frame from the scene's noise-free radiance of each
    exposure (3, H, W): the radiance of the shortest exposure whose noise-free code is below full
    scale, that exposure's noise in L-exposure LSB, and whether any exposure is below full scale."""
    truth = np.asarray(truth, np.float64)
    ratios = np.array([16.0, float(rho_m), float(rho_s)])
    below = tables.render_codes(truth * (16.0 / ratios)[:, None, None]) < tables.CODE_MAX
    pick = np.where(below[2], 2, np.where(below[1], 1, 0))
    reference = np.take_along_axis(truth, pick[None], 0)[0]
    ratio = ratios[pick]
    sigma = ratio / 16.0 * tables.exposure_sigma(reference * 16.0 / ratio, read_noise, gain)
    return reference, sigma, below.any(axis=0)


def ghost_pixels(radiance, reference, sigma, measurable):
    """Return the ghost mask: a quarter stop and three sigma away from the reference radiance."""
    radiance = np.asarray(radiance, np.float64)
    stops = np.abs(np.log2(np.maximum(radiance, 0.5) / np.maximum(reference, 0.5)))
    return measurable & (stops > QUARTER_STOP) & (np.abs(radiance - reference) > GHOST_SIGMAS * sigma)


def check_figures(codes, truth, rho_m, rho_s, params, sensor=None):
    """Return the motion check figures of one frame of raw codes (3, H, W) and its noise-free radiance."""
    sensor = sensor or {}
    xL, xM, xS = (np.asarray(c, np.int64) for c in codes)
    table, t0, wshift = params["response"], params["knee_t0"], params["knee_shift"]
    blended, _ = fixed.merge_radiance(xL, xM, xS, rho_m, rho_s, table, t0, wshift)
    checked, _, disagree = fixed.merge_check(xL, xM, xS, rho_m, rho_s, table, t0, wshift, params["noise"], 1)
    _, float_disagree = floatref.merge_check(xL, xM, xS, rho_m, rho_s, dict(params, motion=1))

    reference, sigma, measurable = reference_radiance(truth, rho_m, rho_s, sensor.get("read_noise_lsb", 1.5),
                                                      sensor.get("electrons_per_lsb", 2.8))
    before = ghost_pixels(blended, reference, sigma, measurable)
    after = ghost_pixels(checked, reference, sigma, measurable)
    return {
        "pixels": int(xL.size),
        "fired": float(disagree.mean()),
        "fallback": float((checked != blended).mean()),
        "branch_differ": float((disagree != float_disagree).mean()),
        "ghosts_off": int(before.sum()),
        "ghosts_on": int(after.sum()),
        "ghosts_new": int((after & ~before).sum()),
    }


# branch differences between the two versions
def branch_pairs(params, rho_m, rho_s):
    """Return {"LM": (x_L, x_M), "MS": (x_M, x_S)}: the code pairs on which the fixed-point and the
    floating-point check decide differently, for each pair choice."""
    params = dict(params, motion=1)
    table, t0, wshift = params["response"], params["knee_t0"], params["knee_shift"]
    codes = np.arange(tables.CODE_MIN, tables.CODE_MAX + 1)
    longer = codes[codes < t0 + (1 << wshift)]
    found = {"LM": ([], []), "MS": ([], [])}
    for x_b in codes:
        # pair (L, M) with S unused, then pair (M, S) with L above the knee
        for name, xL, xM, xS in (("LM", longer, np.full(longer.size, x_b), np.full(longer.size, x_b)),
                                 ("MS", np.full(codes.size, tables.CODE_MAX), codes, np.full(codes.size, x_b))):
            _, _, fixed_disagree = fixed.merge_check(xL, xM, xS, rho_m, rho_s, table, t0, wshift, params["noise"], 1)
            _, float_disagree = floatref.merge_check(xL, xM, xS, rho_m, rho_s, params)
            differ = np.nonzero(fixed_disagree != float_disagree)[0]
            found[name][0].extend((xL if name == "LM" else xM)[differ].tolist())
            found[name][1].extend([int(x_b)] * differ.size)
    return {name: (np.array(a, np.int64), np.array(b, np.int64)) for name, (a, b) in found.items()}


def code_probabilities(exposure, read_noise=1.5, gain=2.8):
    """Return P(x) for codes 1 .. 4094 of a linear exposure, Gaussian in the exposure domain."""
    codes = np.arange(tables.CODE_MIN, tables.CODE_MAX + 1, dtype=np.float64)
    lower = np.where(codes <= tables.BLACK_LEVEL, -np.inf, tables.response_inverse(codes - 0.5))
    upper = np.where(codes >= tables.CODE_MAX, np.inf, tables.response_inverse(codes + 0.5))
    sigma = float(tables.exposure_sigma(exposure, read_noise, gain))
    cdf = np.vectorize(lambda z: 0.5 * math.erfc(-z / math.sqrt(2.0)))
    return cdf((upper - exposure) / sigma) - cdf((lower - exposure) / sigma)


def static_branch_rate(pairs, rho_m, rho_s, t0=3072, wshift=9, radiances=None):
    """Return (largest probability, radiance): the chance that a pixel of a still scene lands on a
    code pair of branch_pairs, over a log grid of radiance."""
    radiances = np.geomspace(1.0, 2e6, 600) if radiances is None else radiances
    knee = tables.CODE_MIN + np.arange(tables.CODE_MAX) >= t0 + (1 << wshift)
    first = tables.CODE_MIN
    (l_codes, m_codes), (m2_codes, s_codes) = pairs["LM"], pairs["MS"]
    worst = (0.0, 0.0)
    for radiance in radiances:
        p_l = code_probabilities(radiance)
        p_m = code_probabilities(radiance * 16.0 / rho_m)
        p_s = code_probabilities(radiance * 16.0 / rho_s)
        chance = float((p_l[l_codes - first] * p_m[m_codes - first]).sum())
        chance += float(p_l[knee].sum() * (p_m[m2_codes - first] * p_s[s_codes - first]).sum())
        if chance > worst[0]:
            worst = (chance, float(radiance))
    return worst


def case_tolerance(codes, rho_m, rho_s, params, updates, hist=None):
    """Return (stats, histogram) of one frame against the floating-point method, after a number of
    curve updates on the histogram of the frame under the reset curve."""
    state = fixed.INITIAL_STATE.copy()
    limits = (params["out_lo"], params["out_mid"], params["out_hi"])
    if hist is None:
        _, L, _ = fixed.process_frame(*codes, rho_m, rho_s, params, fixed.curve_nodes(state, *limits))
        hist = fixed.histogram(L)
    for _ in range(updates):
        state = fixed.stats_update(state, hist, fixed.sample_count(codes[0].shape[0]), params["leak_shift"])
    return compare_fixed_float(*codes, rho_m, rho_s, params, state), hist


def run_cases(paths, build, motion, frames=None, noise_k=None):
    """Return per-frame tolerance statistics and check figures of generated cases."""
    report = {}
    for path in paths:
        case = scene.load_case(path)
        name = case["name"]
        meta = scene.build(path, Path(build) / name)
        codes = np.load(Path(build) / name / "codes.npy", mmap_mode="r")
        truth = np.load(Path(build) / name / "radiance.npy", mmap_mode="r")
        params = dict(fixed.default_params(), motion=motion)
        if noise_k is not None:
            params["noise"] = tables.noise_words(k=noise_k)
        moving = any(element["type"] == "group" for element in case["scene"])
        results = []
        for frame in range(codes.shape[0] if frames is None else min(frames, codes.shape[0])):
            rho_m, rho_s = meta["ratios"][frame]
            exposures = tuple(np.asarray(codes[frame, e], np.int64) for e in range(3))
            entry = {"frame": frame, "ratios": [rho_m, rho_s]}
            entry["check"] = check_figures(exposures, truth[frame], rho_m, rho_s, params, case["sensor"])
            hist = None
            for updates, label in ((0, "reset"), (6, "settled")):
                stats, hist = case_tolerance(exposures, rho_m, rho_s, params, updates, hist)
                entry[label] = {"mean": stats["stops"]["mean"], "p99_9": stats["stops"]["p99_9"],
                                "over_quarter": stats["stops_beyond"]["1/4"]}
            results.append(entry)
            figures, reset, settled = entry["check"], entry["reset"], entry["settled"]
            removed = 1.0 - figures["ghosts_on"] / figures["ghosts_off"] if figures["ghosts_off"] else float("nan")
            print(f"{name} frame {frame}: stops mean {max(reset['mean'], settled['mean']):.4f} "
                  f"p99.9 {max(reset['p99_9'], settled['p99_9']):.4f} "
                  f"beyond 1/4 {max(reset['over_quarter'], settled['over_quarter']):.1e}; "
                  f"fallback {figures['fallback']:.1e} fired {figures['fired']:.1e} "
                  f"branches differ {figures['branch_differ']:.1e}; ghosts {figures['ghosts_off']} "
                  f"-> {figures['ghosts_on']} ({figures['ghosts_new']} new), removed {removed:.3f}", flush=True)
        report[name] = {"moving": moving, "motion": motion, "noise_k": noise_k or tables.NOISE_K, "frames": results}
    return report


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m spume.compare")
    parser.add_argument("--frames", type=int, default=3, help="number of synthetic ramp frames")
    parser.add_argument("--height", type=int, default=720)
    parser.add_argument("--rho-m", type=int, default=256, help="L/M ratio, unsigned 8.4")
    parser.add_argument("--rho-s", type=int, default=4095, help="L/S ratio, unsigned 8.4")
    parser.add_argument("--settle", type=int, default=0, help="frames of curve update on the same frame before comparing")
    parser.add_argument("--json", help="write the statistics to this file")
    parser.add_argument("--case", type=Path, nargs="+", help="generated cases to compare instead of the ramp frames")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "cases", help="folder of the generated cases")
    parser.add_argument("--motion", type=int, default=1, choices=(0, 1), help="motion check enable for --case")
    parser.add_argument("--noise-k", type=float, help="build the noise table with this K instead of the default")
    parser.add_argument("--branches", type=int, nargs=2, action="append", metavar=("RHO_M", "RHO_S"),
                        help="list the code pairs where the two versions' checks differ, and their static rate")
    args = parser.parse_args(argv)

    if args.branches:
        params = fixed.default_params()
        if args.noise_k is not None:
            params["noise"] = tables.noise_words(k=args.noise_k)
        for rho_m, rho_s in args.branches:
            pairs = branch_pairs(params, rho_m, rho_s)
            rate, radiance = static_branch_rate(pairs, rho_m, rho_s, params["knee_t0"], params["knee_shift"])
            print(f"ratios {rho_m}, {rho_s}: {pairs['LM'][0].size} code pairs (L, M) and {pairs['MS'][0].size} (M, S) "
                  f"decide differently; static rate at most {rate:.2e} (at {radiance:.0f} L-exposure LSB)")
            for name, (a, b) in pairs.items():
                print(f"  {name}: " + " ".join(f"{x}/{y}" for x, y in zip(a.tolist(), b.tolist())))
        return 0

    if args.case:
        report = run_cases(args.case, args.build, args.motion, noise_k=args.noise_k)
        if args.json:
            Path(args.json).write_text(json.dumps(report, indent=2))
        return 0

    report = {}
    for name, radiance in synthetic_frames(args.frames, args.height):
        xL, xM, xS = synth.render(radiance, args.rho_m, args.rho_s)
        state = settled_state(xL, xM, xS, args.rho_m, args.rho_s, args.settle)
        stats = compare_fixed_float(xL, xM, xS, args.rho_m, args.rho_s, state=state)
        stats["state"] = state.tolist()
        stats["dynamic_range_db"] = float(20 * np.log10(radiance.max() / radiance.min()))
        report[name] = stats
        code, stops, bright = stats["code"], stats["stops"], stats["stops_bright"]
        print(f"{name}: {stats['dynamic_range_db']:.1f} dB, codes mean {code['mean']:.2f} bias {code['bias']:.2f} "
              f"p99.9 {code['p99_9']:.0f} max {code['max']:.0f}; stops mean {stops['mean']:.4f} "
              f"p99.9 {stops['p99_9']:.4f} max {stops['max']:.3f}; bright stops p99.9 {bright['p99_9']:.4f}; "
              f"beyond 1/16 stop {stats['stops_beyond']['1/16']:.1e}, 1/4 stop {stats['stops_beyond']['1/4']:.1e}; "
              f"kernel mismatch {stats['kernel_mismatch']:.4f}")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(report, handle, indent=2)
    return 0


if __name__ == "__main__":
    sys.exit(main())
