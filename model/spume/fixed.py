"""Bit-exact pixel path of one spume-hdr channel, on whole frames."""

import numpy as np

from . import tables

WIDTH = 1280

LOG = tables.log_table()
EXP = tables.exp_table()
KERNELS = tables.kernel_table()
DEFAULT_RESPONSE = tables.response_words()
DEFAULT_NOISE = tables.noise_words()
FULL_SCALE = tables.CODE_MAX

INITIAL_STATE = np.array([640 * 16, 1280 * 16, 2048 * 16], np.int64)


def default_params():
    """Return the reset register values plus the default response and noise tables."""
    params = tables.default_registers()
    params["response"] = DEFAULT_RESPONSE.copy()
    params["noise"] = DEFAULT_NOISE.copy()
    return params


def bitlen(x):
    """Return the position of the highest set bit plus one, elementwise (0 for 0)."""
    x = np.asarray(x, np.int64)
    result = np.zeros(x.shape, np.int64)
    for shift in (32, 16, 8, 4, 2, 1):
        big = (x >> shift) > 0
        result = np.where(big, result + shift, result)
        x = np.where(big, x >> shift, x)
    return result + (x > 0)


def mirror(image, margin):
    """Pad rows and columns by reflection without repeating the edge sample."""
    return np.pad(np.asarray(image, np.int64), margin, mode="reflect")


# merge
def resp_lookup(x, table):
    """Return E_q = V[x >> 2] + S[x >> 2] (x & 3) for sensor codes x."""
    x = np.asarray(x, np.int64)
    words = np.asarray(table, np.int64)
    value, slope = words >> 3, words & 7
    index = x >> 2
    return value[index] + slope[index] * (x & 3)


def knee_weight(x, t0, wshift):
    """Return a(x) = clamp((x - T0) >> (wshift - 8), 0, 256)."""
    return np.clip((np.asarray(x, np.int64) - t0) >> (wshift - 8), 0, 256)


def blend(r_a, r_b, alpha):
    """Return the pre-normalized blend of the longer (a) and shorter (b) radiance."""
    s = np.maximum(0, bitlen(np.maximum(r_a, r_b)) - 17)
    d = (r_b >> s) - (r_a >> s)
    mixed = r_a + (((d * alpha) >> 8) << s)
    return np.where(alpha == 256, r_b, mixed)


def merge_check(xL, xM, xS, rho_m, rho_s, table, t0, wshift, noise=None, motion=0):
    """Return (R, alpha, disagree): radiance after the motion check, the blend weight and where
    the check took the shortest unsaturated exposure instead of the blend."""
    xL, xM, xS = (np.asarray(x, np.int64) for x in (xL, xM, xS))
    r_l = (resp_lookup(xL, table) + 2) >> 2
    r_m = (resp_lookup(xM, table) * int(rho_m) + 32) >> 6
    r_s = (resp_lookup(xS, table) * int(rho_s) + 32) >> 6

    low = xL < t0 + (1 << wshift)
    alpha = np.where(low, knee_weight(xL, t0, wshift), knee_weight(xM, t0, wshift))
    r_a = np.where(low, r_l, r_m)
    r_b = np.where(low, r_m, r_s)
    radiance = blend(r_a, r_b, alpha)
    if noise is None or not int(motion) & 1:
        return radiance, alpha, np.zeros(radiance.shape, bool)

    # pair difference in the blend's own scale
    s = np.maximum(0, bitlen(np.maximum(r_a, r_b)) - 17)
    d = (r_b >> s) - (r_a >> s)

    # threshold from the shorter exposure's code; the floor base is not shifted by s
    x_b = np.where(low, xM, xS)
    rho_b = np.where(low, int(rho_m), int(rho_s))
    entry = np.asarray(noise, np.int64)[x_b >> 2]
    shift, floor = entry & 7, (entry >> 3) & 1
    base = np.where(floor == 1, rho_b >> 4, r_b >> s)
    disagree = np.abs(d) > ((base << 3) >> shift)

    fallback = np.where(xS < FULL_SCALE, r_s,
                        np.where(xM < FULL_SCALE, r_m, np.where(xL < FULL_SCALE, r_l, r_s)))
    return np.where(disagree, fallback, radiance), alpha, disagree


def merge_radiance(xL, xM, xS, rho_m, rho_s, table, t0, wshift, noise=None, motion=0):
    """Return linear radiance R (L-exposure LSB) and the blend weight."""
    radiance, alpha, _ = merge_check(xL, xM, xS, rho_m, rho_s, table, t0, wshift, noise, motion)
    return radiance, alpha


def rad_encode(radiance):
    """Return the 12-bit radiance code of R < 2^22."""
    r = np.asarray(radiance, np.int64)
    e = np.maximum(bitlen(r) - 8, 1)
    q1 = r - 256
    shift = np.maximum(e - 1, 0)
    q2 = ((r + (np.int64(1) << np.maximum(e - 2, 0))) >> shift) - 256
    q = np.where(e == 1, q1, q2)
    carry = q == 256
    e = np.where(carry, e + 1, e)
    q = np.where(carry, 0, q)
    return np.where(r < 256, r, (e << 8) | q)


def rad_decode(codes):
    """Return the radiance value of 12-bit radiance codes."""
    c = np.asarray(codes, np.int64)
    m, e = c & 255, c >> 8
    return np.where(e == 0, m, (256 + m) << np.maximum(e - 1, 0))


def merge_pixels(xL, xM, xS, rho_m, rho_s, table, t0, wshift, noise=None, motion=0):
    """Return the radiance codes of three exposures of raw sensor codes."""
    radiance, _ = merge_radiance(xL, xM, xS, rho_m, rho_s, table, t0, wshift, noise, motion)
    return rad_encode(radiance)


# luminance and log
def luminance(codes):
    """Return Y, the 3x3 binomial sum of decoded radiance (16 times the luminance), mirrored borders."""
    padded = mirror(rad_decode(codes), 1)
    rows = padded[:-2] + 2 * padded[1:-1] + padded[2:]
    return (rows[:, :-2] + 2 * rows[:, 1:-1] + rows[:, 2:])


def log2q(y):
    """Return the Q5.7 log2 of luminance values through the LOG table."""
    y = np.asarray(y, np.int64)
    n = bitlen(y) - 1
    t = np.where(n <= 15, y << np.clip(15 - n, 0, 15), y >> np.clip(n - 15, 0, 63))
    index = (t >> 6) & 511
    return np.where(y < 16, 0, 128 * (n - 4) + LOG[index])


def luminance_log(codes):
    """Return the log luminance of a frame of radiance codes."""
    return log2q(luminance(codes))


# detectors
def _window_sums(l):
    height, width = l.shape
    p = mirror(l, 3)
    v = (1, 2, 2, 2, 1)

    right = p[:, 4:4 + width] + p[:, 5:5 + width] + p[:, 6:6 + width]
    left = p[:, 0:width] + p[:, 1:1 + width] + p[:, 2:2 + width]
    across = right - left
    gx = sum(v[i] * across[1 + i:1 + i + height] for i in range(5))

    down = p[4:4 + height] + p[5:5 + height] + p[6:6 + height]
    up = p[0:height] + p[1:1 + height] + p[2:2 + height]
    along = down - up
    gy = sum(v[i] * along[:, 1 + i:1 + i + width] for i in range(5))

    box = sum(p[3 + a:3 + a + height, 3 + b:3 + b + width] for a in (-1, 0, 1) for b in (-1, 0, 1))
    point = 3 * np.abs(9 * l - box)

    h = (1, 2, 3, 4, 3, 2, 1)
    smooth = sum(h[i] * p[:, i:i + width] for i in range(7))
    mu = sum(h[i] * smooth[i:i + height] for i in range(7)) >> 8
    return gx, gy, point, mu


def q_root_half(u):
    """Return (u >> 1) + (u >> 3) + (u >> 4) + (u >> 6), about u / sqrt(2)."""
    return (u >> 1) + (u >> 3) + (u >> 4) + (u >> 6)


def detector_values(l):
    """Return the five detector values E0 .. E4 (stacked) and the local mean."""
    l = np.asarray(l, np.int64)
    gx, gy, point, mu = _window_sums(l)
    values = np.stack([np.abs(gx), np.abs(gy), q_root_half(np.abs(gx + gy)), q_root_half(np.abs(gx - gy)), point])
    return values, mu


def kernel_index(strength, orientation, mu, t1, t2, t3, dark_t):
    """Return k = 8 o + 4 dark + level."""
    level = (strength >= t1).astype(np.int64) + (strength >= t2) + (strength >= t3)
    dark = (mu < dark_t).astype(np.int64)
    return 8 * orientation + 4 * dark + level


def detectors(l, t1, t2, t3, dark_t):
    """Return (kernel index k, strength, orientation, local mean mu) of a log frame."""
    values, mu = detector_values(l)
    strength = values.max(axis=0)
    orientation = np.argmax(values, axis=0).astype(np.int64)
    return kernel_index(strength, orientation, mu, t1, t2, t3, dark_t), strength, orientation, mu


# illumination
def illumination(l, k, kernels=KERNELS):
    """Return L, the 7x7 point-symmetric kernel of index k applied to log luminance."""
    l = np.asarray(l, np.int64)
    height, width = l.shape
    p = mirror(l, 3)
    kernels = np.asarray(kernels, np.int64)
    total = kernels[:, 0][k] * l
    for index, (a, b) in enumerate(tables.TAP_OFFSETS, start=1):
        pair = p[3 + a:3 + a + height, 3 + b:3 + b + width] + p[3 - a:3 - a + height, 3 - b:3 - b + width]
        total = total + kernels[:, index][k] * pair
    return (total + 512) >> 10


# retinex
def curve_g(L, g_nodes):
    """Return G(L), the compression curve interpolated over 17 nodes 256 apart."""
    nodes = np.asarray(g_nodes, np.int64)
    j = L >> 8
    return nodes[j] + (((nodes[j + 1] - nodes[j]) * (L & 255) + 128) >> 8)


def curve_c(dc, c_nodes):
    """Return C(dc), the detail curve interpolated over 17 nodes 128 apart."""
    nodes = np.asarray(c_nodes, np.int64)
    u = dc + 1024
    i = u >> 7
    return nodes[i] + (((nodes[i + 1] - nodes[i]) * (u & 127) + 64) >> 7)


def gain(l, L, g_nodes, c_nodes):
    """Return the Q5.7 log2 gain g = G(L) - L + C(dc) - dc."""
    l = np.asarray(l, np.int64)
    L = np.asarray(L, np.int64)
    dc = np.clip(l - L, -1024, 1023)
    return curve_g(L, g_nodes) - L + curve_c(dc, c_nodes) - dc


def apply_gain(codes, g):
    """Return min(radiance 2^(g/128), 4095) rounded, from the radiance code."""
    c = np.asarray(codes, np.int64)
    m, e = c & 255, c >> 8
    sigma = np.where(e == 0, m, 256 + m)
    exponent = np.maximum(e - 1, 0)
    product = sigma * EXP[g & 127]
    sh = exponent + (g >> 7) - 15

    # Shifts are limited before use: P is below 2^25 and nonzero P is at least 2^15.
    up = product << np.clip(sh, 0, 16)
    right = np.clip(-sh, 1, 40)
    down = (product + (np.int64(1) << (right - 1))) >> right
    y = np.where(sh >= 0, up, down)
    return np.minimum(y, 4095)


def retinex(codes, l, L, g_nodes, c_nodes):
    """Return the 12-bit output pixels of a frame."""
    return apply_gain(codes, gain(l, L, g_nodes, c_nodes))


# statistics and curve
def histogram(L):
    """Return the 64-bin histogram of L >> 6 over even rows and even columns."""
    samples = np.asarray(L, np.int64)[0::2, 0::2] >> 6
    return np.bincount(samples.reshape(-1), minlength=64)[:64]


def sample_count(height, width=WIDTH):
    """Return the number of histogram samples of a frame."""
    return ((height + 1) // 2) * ((width + 1) // 2)


def percentiles(hist, n):
    """Return the three percentile positions p_lo, p_mid, p_hi (Q5.7)."""
    cumulative = np.cumsum(np.asarray(hist, np.int64))
    result = []
    for target in (n >> 6, n >> 1, n - (n >> 6)):
        b = int(np.searchsorted(cumulative, target, side="left"))
        result.append(64 * min(b, 63) + 32)
    return np.array(result, np.int64)


def stats_update(state16, hist, n, leak):
    """Return the leaky-integrated 16-bit percentile state after one live frame."""
    state = np.asarray(state16, np.int64)
    p = percentiles(hist, n)
    return state + (((p << 4) - state) >> int(leak))


def anchors(state16):
    """Return (A_lo, A_mid, A_hi) of a percentile state."""
    state = np.asarray(state16, np.int64)
    a_lo = int(state[0]) >> 4
    a_mid = max(int(state[1]) >> 4, a_lo + 64)
    a_hi = max(int(state[2]) >> 4, a_mid + 64)
    return a_lo, a_mid, a_hi


def curve_nodes(state16, o_lo, o_mid, o_hi):
    """Return the 17 G nodes of the compression curve for a percentile state."""
    a_lo, a_mid, a_hi = anchors(state16)
    s_lo = min(256, (((o_mid - o_lo) << 8) + ((a_mid - a_lo) >> 1)) // (a_mid - a_lo))
    s_hi = min(256, (((o_hi - o_mid) << 8) + ((a_hi - a_mid) >> 1)) // (a_hi - a_mid))
    nodes = []
    for j in range(17):
        x = 256 * j
        if x <= a_mid:
            g = o_mid - (((a_mid - x) * s_lo + 128) >> 8)
        else:
            g = o_mid + (((x - a_mid) * s_hi + 128) >> 8)
        nodes.append(min(max(g, o_lo), o_hi))
    return np.array(nodes, np.int64)


def initial_curve(params=None):
    """Return the G nodes of the reset state."""
    params = params or default_params()
    return curve_nodes(INITIAL_STATE, params["out_lo"], params["out_mid"], params["out_hi"])


# whole frames
def process_codes(codes, params, g_nodes):
    """Return (out, L, intermediates) for a frame of radiance codes."""
    codes = np.asarray(codes, np.int64)
    y = luminance(codes)
    l = log2q(y)
    k, strength, orientation, mu = detectors(l, params["det_t1"], params["det_t2"], params["det_t3"], params["dark_t"])
    L = illumination(l, k, params.get("kernels", KERNELS))
    g = gain(l, L, g_nodes, params["curve_c"])
    out = apply_gain(codes, g)
    intermediates = {
        "codes": codes, "Y": y, "l": l, "k": k, "strength": strength,
        "orientation": orientation, "mu": mu, "L": L, "g": g,
    }
    return out, L, intermediates


def process_frame(xL, xM, xS, rho_m, rho_s, params, g_nodes):
    """Return (out (H, 1280), L, intermediates) for three exposure frames of raw codes."""
    table = params.get("response", DEFAULT_RESPONSE)
    radiance, alpha, disagree = merge_check(xL, xM, xS, rho_m, rho_s, table, params["knee_t0"], params["knee_shift"],
                                            params.get("noise"), params.get("motion", 0))
    codes = rad_encode(radiance)
    out, L, intermediates = process_codes(codes, params, g_nodes)
    intermediates["R"] = radiance
    intermediates["alpha"] = alpha
    intermediates["disagree"] = disagree
    return out, L, intermediates


def __getattr__(name):
    # The channel model imports this module, so it is loaded on first use.
    if name == "Channel":
        from .channel import Channel
        return Channel
    raise AttributeError(name)
