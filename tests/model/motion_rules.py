"""Scalar restatements of the merge and its motion check, written apart from the model."""

import math

FULL_SCALE = 4094
NOISE_ENTRIES = 1024


def bitlen(x):
    return int(x).bit_length()


# response lookup and scaling
def exposure(x, table):
    word = int(table[x >> 2])
    return (word >> 3) + (word & 7) * (x & 3)


def radiances(x_l, x_m, x_s, rho_m, rho_s, table):
    r_l = (exposure(x_l, table) + 2) >> 2
    r_m = (exposure(x_m, table) * rho_m + 32) >> 6
    r_s = (exposure(x_s, table) * rho_s + 32) >> 6
    return r_l, r_m, r_s


def knee(x, t0, wshift):
    return min(max((x - t0) >> (wshift - 8), 0), 256)


def blend_shift(r_a, r_b):
    return max(0, bitlen(max(r_a, r_b)) - 17)


def blend(r_a, r_b, alpha):
    if alpha == 256:
        return r_b
    s = blend_shift(r_a, r_b)
    d = (r_b >> s) - (r_a >> s)
    return r_a + ((d * alpha) >> 8) * (1 << s)


def pair(x_l, x_m, x_s, t0, wshift):
    """Return (low, x_a, x_b, x_alpha): the pair that the weight rule picks."""
    if x_l < t0 + (1 << wshift):
        return True, x_l, x_m, x_l
    return False, x_m, x_s, x_m


def merge_release1(x_l, x_m, x_s, rho_m, rho_s, table, t0, wshift):
    """Return (R, alpha) of the release 1.0 merge."""
    r_l, r_m, r_s = radiances(x_l, x_m, x_s, rho_m, rho_s, table)
    low, _, _, x_alpha = pair(x_l, x_m, x_s, t0, wshift)
    alpha = knee(x_alpha, t0, wshift)
    r_a, r_b = (r_l, r_m) if low else (r_m, r_s)
    return blend(r_a, r_b, alpha), alpha


def fallback(x_l, x_m, x_s, r_l, r_m, r_s):
    """Radiance of the shortest exposure below full scale, S when none is."""
    if x_s < FULL_SCALE:
        return r_s
    if x_m < FULL_SCALE:
        return r_m
    if x_l < FULL_SCALE:
        return r_l
    return r_s


class Pixel:
    """One pixel through the fixed-point merge with the motion check."""

    def __init__(self, x_l, x_m, x_s, rho_m, rho_s, table, t0, wshift, noise, motion):
        self.codes = (x_l, x_m, x_s)
        r_l, r_m, r_s = radiances(x_l, x_m, x_s, rho_m, rho_s, table)
        self.radiances = (r_l, r_m, r_s)
        self.low, _, self.x_b, x_alpha = pair(x_l, x_m, x_s, t0, wshift)
        self.alpha = knee(x_alpha, t0, wshift)
        if self.low:
            self.r_a, self.r_b, self.rho_b = r_l, r_m, rho_m
        else:
            self.r_a, self.r_b, self.rho_b = r_m, r_s, rho_s
        self.blend = blend(self.r_a, self.r_b, self.alpha)

        # threshold from one table entry
        self.s = blend_shift(self.r_a, self.r_b)
        self.d = (self.r_b >> self.s) - (self.r_a >> self.s)
        self.entry = int(noise[self.x_b >> 2]) if noise is not None else None
        self.disagree = False
        self.threshold = None
        if noise is not None:
            m, floor = self.entry & 7, (self.entry >> 3) & 1
            base = self.rho_b >> 4 if floor else self.r_b >> self.s
            self.threshold = (base << 3) >> m
            self.disagree = bool(motion) and abs(self.d) > self.threshold

        self.fallback = fallback(x_l, x_m, x_s, r_l, r_m, r_s)
        self.radiance = self.fallback if self.disagree else self.blend

    @property
    def margin(self):
        """|D| - T: the check fires when this is positive."""
        return abs(self.d) - self.threshold


# floating-point version
def float_check(x_l, x_m, x_s, rho_m, rho_s, t0, wshift, inverse, noise=None, motion=0):
    """Return (R_f, disagree_f, |R_a - R_b| - T_f) from exact radiances and the same table entry."""
    r_l = float(inverse(x_l))
    r_m = float(inverse(x_m)) * rho_m / 16.0
    r_s = float(inverse(x_s)) * rho_s / 16.0
    low, _, x_b, x_alpha = pair(x_l, x_m, x_s, t0, wshift)
    alpha = min(max((x_alpha - t0) / float(1 << (wshift - 8)), 0.0), 256.0) / 256.0
    r_a, r_b, rho_b = (r_l, r_m, rho_m) if low else (r_m, r_s, rho_s)
    mixed = r_a + alpha * (r_b - r_a)
    if noise is None:
        return mixed, False, None

    entry = int(noise[x_b >> 2])
    m, floor = entry & 7, (entry >> 3) & 1
    base = rho_b / 16.0 if floor else r_b
    threshold = base * 2.0 ** (3 - m)
    margin = abs(r_a - r_b) - threshold
    disagree = bool(motion) and margin > 0
    if disagree:
        return fallback(x_l, x_m, x_s, r_l, r_m, r_s), True, margin
    return mixed, False, margin


# radiance code
def rad_encode(r):
    if r < 256:
        return r
    e = bitlen(r) - 8
    q = r - 256 if e == 1 else ((r + (1 << (e - 2))) >> (e - 1)) - 256
    if q == 256:
        e, q = e + 1, 0
    return e << 8 | q


# noise table
def sigma_exposure(e, read_noise, gain):
    return math.sqrt(read_noise ** 2 + max(e, 0.0) / gain)


def sigma_pair(e_b, ratio, read_noise, gain):
    return math.sqrt(sigma_exposure(e_b, read_noise, gain) ** 2
                     + sigma_exposure(ratio * e_b, read_noise, gain) ** 2 / ratio ** 2)


def noise_target(i, k, inverse, ratio=16, read_noise=1.5, gain=2.8):
    """Return (floor, t) of entry i: the threshold that the entry must reach, relative to R_b for a
    relative entry and in LSB of the shorter exposure for a floor entry."""
    if i <= 16:
        return 1, k * sigma_pair(1.0, ratio, read_noise, gain)
    e_b = float(inverse(4 * i))
    return 0, k * sigma_pair(e_b, ratio, read_noise, gain) / e_b


def noise_entry(i, k, inverse, ratio=16, read_noise=1.5, gain=2.8):
    floor, t = noise_target(i, k, inverse, ratio, read_noise, gain)
    m = min(max(math.floor(3 - math.log2(t)), 0), 7)
    return floor << 3 | m
