"""Floating-point version of the channel's pixel method, without quantization."""

import math

import numpy as np

from . import fixed, tables

KERNELS = np.array([tables.kernel_float(k) for k in range(40)])


def mirror(image, margin):
    """Pad rows and columns by reflection without repeating the edge sample."""
    return np.pad(np.asarray(image, np.float64), margin, mode="reflect")


def merge_check(xL, xM, xS, rho_m, rho_s, params):
    """Return (R, disagree): real radiance (L-exposure LSB) from the exact inverse response and
    real weights, after the motion check, and where the check took the fallback radiance."""
    xL, xM, xS = (np.asarray(x, np.int64) for x in (xL, xM, xS))
    inverse = params.get("response_inverse", tables.response_inverse)
    r_l = inverse(xL)
    r_m = inverse(xM) * (rho_m / 16.0)
    r_s = inverse(xS) * (rho_s / 16.0)

    t0, wshift = params["knee_t0"], params["knee_shift"]
    low = xL < t0 + (1 << wshift)
    scale = float(1 << (wshift - 8))
    alpha = np.where(low, np.clip((xL - t0) / scale, 0.0, 256.0), np.clip((xM - t0) / scale, 0.0, 256.0)) / 256.0
    r_a = np.where(low, r_l, r_m)
    r_b = np.where(low, r_m, r_s)
    radiance = r_a + alpha * (r_b - r_a)
    noise = params.get("noise")
    if noise is None or not int(params.get("motion", 0)) & 1:
        return radiance, np.zeros(radiance.shape, bool)

    # the fixed-point table entry at the same code, applied to exact radiance
    x_b = np.where(low, xM, xS)
    rho_b = np.where(low, rho_m, rho_s) / 16.0
    entry = np.asarray(noise, np.int64)[x_b >> 2]
    shift, floor = entry & 7, (entry >> 3) & 1
    base = np.where(floor == 1, rho_b, r_b)
    disagree = np.abs(r_a - r_b) > base * np.exp2(3.0 - shift)

    full = fixed.FULL_SCALE
    fallback = np.where(xS < full, r_s, np.where(xM < full, r_m, np.where(xL < full, r_l, r_s)))
    return np.where(disagree, fallback, radiance), disagree


def merge_radiance(xL, xM, xS, rho_m, rho_s, params):
    """Return real radiance (L-exposure LSB) after the motion check when it is enabled."""
    return merge_check(xL, xM, xS, rho_m, rho_s, params)[0]


def luminance(radiance):
    """Return the 3x3 binomial luminance of real radiance, mirrored borders."""
    padded = mirror(radiance, 1)
    rows = padded[:-2] + 2.0 * padded[1:-1] + padded[2:]
    return (rows[:, :-2] + 2.0 * rows[:, 1:-1] + rows[:, 2:]) / 16.0


def log2q(y):
    """Return 128 log2(Y), with Y limited to at least 1 like the fixed-point floor of 0."""
    return 128.0 * np.log2(np.maximum(y, 1.0))


def detectors(l, t1, t2, t3, dark_t):
    """Return (kernel index, strength, orientation, mu) with the fixed-point rules on real values."""
    l = np.asarray(l, np.float64)
    height, width = l.shape
    p = mirror(l, 3)
    v = (1.0, 2.0, 2.0, 2.0, 1.0)

    across = (p[:, 4:4 + width] + p[:, 5:5 + width] + p[:, 6:6 + width]) - (p[:, 0:width] + p[:, 1:1 + width] + p[:, 2:2 + width])
    gx = sum(v[i] * across[1 + i:1 + i + height] for i in range(5))
    along = (p[4:4 + height] + p[5:5 + height] + p[6:6 + height]) - (p[0:height] + p[1:1 + height] + p[2:2 + height])
    gy = sum(v[i] * along[:, 1 + i:1 + i + width] for i in range(5))
    box = sum(p[3 + a:3 + a + height, 3 + b:3 + b + width] for a in (-1, 0, 1) for b in (-1, 0, 1))

    half = 1.0 / math.sqrt(2.0)
    values = np.stack([np.abs(gx), np.abs(gy), half * np.abs(gx + gy), half * np.abs(gx - gy), 3.0 * np.abs(9.0 * l - box)])
    strength = values.max(axis=0)
    orientation = np.argmax(values, axis=0).astype(np.int64)

    h = (1.0, 2.0, 3.0, 4.0, 3.0, 2.0, 1.0)
    smooth = sum(h[i] * p[:, i:i + width] for i in range(7))
    mu = sum(h[i] * smooth[i:i + height] for i in range(7)) / 256.0
    return fixed.kernel_index(strength, orientation, mu, t1, t2, t3, dark_t), strength, orientation, mu


def illumination(l, k, kernels=KERNELS):
    """Return the illumination from the real Gaussian kernels."""
    l = np.asarray(l, np.float64)
    height, width = l.shape
    p = mirror(l, 3)
    total = np.zeros_like(l)
    for a in range(-3, 4):
        for b in range(-3, 4):
            total += kernels[:, 3 + a, 3 + b][k] * p[3 + a:3 + a + height, 3 + b:3 + b + width]
    return total


def interpolate(x, nodes, spacing):
    """Return the piecewise-linear curve through nodes at 0, spacing, 2 spacing, ... at x."""
    positions = spacing * np.arange(len(nodes), dtype=np.float64)
    return np.interp(x, positions, np.asarray(nodes, np.float64))


def curve_nodes(state, o_lo, o_mid, o_hi):
    """Return 17 real G nodes from real anchors (Q5.7 units) without rounding."""
    a_lo = state[0] / 16.0
    a_mid = max(state[1] / 16.0, a_lo + 64.0)
    a_hi = max(state[2] / 16.0, a_mid + 64.0)
    s_lo = min(1.0, (o_mid - o_lo) / (a_mid - a_lo))
    s_hi = min(1.0, (o_hi - o_mid) / (a_hi - a_mid))
    x = 256.0 * np.arange(17)
    g = np.where(x <= a_mid, o_mid - (a_mid - x) * s_lo, o_mid + (x - a_mid) * s_hi)
    return np.clip(g, o_lo, o_hi)


def process_frame(xL, xM, xS, rho_m, rho_s, params, g_nodes=None, state=None):
    """Return (out (H, 1280), L, intermediates) in float64, rounded and clipped only at the output."""
    if g_nodes is None:
        state = fixed.INITIAL_STATE if state is None else state
        g_nodes = curve_nodes(np.asarray(state, np.float64), params["out_lo"], params["out_mid"], params["out_hi"])
    radiance, disagree = merge_check(xL, xM, xS, rho_m, rho_s, params)
    y = luminance(radiance)
    l = log2q(y)
    k, strength, orientation, mu = detectors(l, params["det_t1"], params["det_t2"], params["det_t3"], params["dark_t"])
    L = illumination(l, k)
    dc = np.clip(l - L, -1024.0, 1024.0)
    g = interpolate(L, g_nodes, 256.0) - L + interpolate(dc + 1024.0, params["curve_c"], 128.0) - dc
    value = radiance * np.exp2(g / 128.0)
    out = np.clip(np.floor(value + 0.5), 0, 4095).astype(np.int64)
    intermediates = {
        "R": radiance, "Y": y, "l": l, "k": k, "strength": strength, "orientation": orientation,
        "mu": mu, "L": L, "g": g, "value": value, "disagree": disagree,
    }
    return out, L, intermediates
