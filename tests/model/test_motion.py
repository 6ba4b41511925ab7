"""Motion check of the merge, fixed-point and floating-point, against its rule restated apart from the model."""

import functools

import numpy as np
import pytest

import motion_rules as ref
from conftest import ROOT
from short_streams import EXPOSURES, Stream
from spume import fixed, floatref, link, scene, tables
from spume.channel import Channel

RNG_SEED = 67
RESPONSE = tables.response_words()
T0, WSHIFT = 3072, 9
LOW_END = T0 + (1 << WSHIFT)
CODES = np.arange(4096)

# every entry {f = 0, m = 7}: the threshold is R_b / 16, so the check fires on ordinary noise
HOT_NOISE = [7] * ref.NOISE_ENTRIES


@functools.lru_cache(maxsize=None)
def default_noise():
    return tuple(int(v) for v in tables.noise_words())


def uniform_noise(entry):
    return tuple([entry] * ref.NOISE_ENTRIES)


def random_table(rng):
    values = np.sort(rng.integers(0, 32768, 1024))
    slopes = rng.integers(0, 8, 1024)
    return (values << 3) | slopes


def float_params(t0, wshift, noise=None, motion=None):
    params = fixed.default_params()
    params.pop("motion", None)
    params.pop("noise", None)
    params.update({"knee_t0": t0, "knee_shift": wshift})
    if motion is not None:
        params["motion"] = motion
    if noise is not None:
        params["noise"] = list(noise)
    return params


# model on a list of (x_L, x_M, x_S, rho_M, rho_S)
def by_ratios(cases):
    """Yield (members, x_L, x_M, x_S, rho_M, rho_S) for each pair of ratios among the cases."""
    groups = {}
    for index, case in enumerate(cases):
        groups.setdefault(tuple(case[3:]), []).append(index)
    for (rho_m, rho_s), members in groups.items():
        x_l, x_m, x_s = (np.array([cases[i][j] for i in members], np.int64) for j in range(3))
        yield members, x_l, x_m, x_s, rho_m, rho_s


def model_check(cases, noise, motion=1, table=RESPONSE, t0=T0, wshift=WSHIFT):
    radiance = np.zeros(len(cases), np.int64)
    alpha = np.zeros(len(cases), np.int64)
    disagree = np.zeros(len(cases), bool)
    for members, x_l, x_m, x_s, rho_m, rho_s in by_ratios(cases):
        args = (x_l, x_m, x_s, rho_m, rho_s, table, t0, wshift)
        noise_array = None if noise is None else np.asarray(noise, np.int64)
        r, a, d = fixed.merge_check(*args, noise=noise_array, motion=motion)
        radiance[members], alpha[members], disagree[members] = r, a, d

        # the other entry points must agree with merge_check
        r2, a2 = fixed.merge_radiance(*args, noise=noise_array, motion=motion)
        np.testing.assert_array_equal(r2, r)
        np.testing.assert_array_equal(a2, a)
        codes = fixed.merge_pixels(*args, noise=noise_array, motion=motion)
        np.testing.assert_array_equal(codes, [ref.rad_encode(int(v)) for v in r])
    return radiance, alpha, disagree


def assert_cases(cases, noise, motion=1, table=RESPONSE, t0=T0, wshift=WSHIFT, label=""):
    """Compare the model with the rule on every case and return the rule's pixels."""
    pixels = [ref.Pixel(*case, table, t0, wshift, noise, motion) for case in cases]
    radiance, alpha, disagree = model_check(cases, noise, motion, table, t0, wshift)
    for index, (case, pixel) in enumerate(zip(cases, pixels)):
        got = (int(radiance[index]), int(alpha[index]), bool(disagree[index]))
        want = (pixel.radiance, pixel.alpha, pixel.disagree)
        assert got == want, (
            f"{label} codes {case[:3]} ratios {case[3:]}: model (R, alpha, disagree) {got}, rule {want} "
            f"(R_a {pixel.r_a}, R_b {pixel.r_b}, s {pixel.s}, D {pixel.d}, T {pixel.threshold}, entry {pixel.entry})")
    return pixels


def float_model(cases, noise, motion=1, t0=T0, wshift=WSHIFT):
    radiance = np.zeros(len(cases))
    disagree = np.zeros(len(cases), bool)
    params = float_params(t0, wshift, noise, motion)
    for members, x_l, x_m, x_s, rho_m, rho_s in by_ratios(cases):
        r, d = floatref.merge_check(x_l, x_m, x_s, rho_m, rho_s, params)
        np.testing.assert_allclose(floatref.merge_radiance(x_l, x_m, x_s, rho_m, rho_s, params), r, rtol=0, atol=0)
        radiance[members], disagree[members] = r, d
    return radiance, disagree


# threshold edges
def shift_of(values):
    return sum((values >= (1 << bit)).astype(np.int64) for bit in range(17, 23))


def scan_check(r_a, r_b, rho_b, entry):
    """Return (|D| - T, T) for an array of R_a against one R_b."""
    s = shift_of(np.maximum(r_a, r_b))
    d = (r_b >> s) - (r_a >> s)
    base = np.full(np.shape(r_a), rho_b >> 4) if entry & 8 else (r_b >> s)
    threshold = (base << 3) >> (entry & 7)
    return np.abs(d) - threshold, threshold


def exposure_array(table=RESPONSE):
    return np.array([ref.exposure(x, table) for x in range(4096)], np.int64)


# With s > 0 in the pair (L, M), R_M >> s is at least 2^16 while R_L is below 2^14. |D| then
# exceeds a floor threshold (at most 2,040) or a relative one with m >= 4 by more than 28,000,
# and never exceeds a relative one with m <= 3, so only the margins -1 and 0 occur there. The
# default table has m = 7 at those codes, and its floor entries sit at codes where R_b is small.
MARGINS = (-1, 0, 1)
EXPECTED_CATEGORIES = {
    "LM": [("uniform", False, floor, margin) for floor in (False, True) for margin in MARGINS]
          + [("uniform", True, False, -1), ("uniform", True, False, 0)]
          + [("default", False, floor, margin) for floor in (False, True) for margin in MARGINS],
    "MS": [("uniform", shifted, floor, margin) for shifted in (False, True) for floor in (False, True)
           for margin in MARGINS]
          + [("default", shifted, floor, margin) for shifted, floor in ((False, False), (False, True), (True, False))
             for margin in MARGINS],
}


def threshold_cases(pair_name, rng, trials=3000, per_category=3):
    """Return {noise: [case]} of pixels with |D| - T in -1..1, and the categories found, each
    (table, shifted, floor, margin) with table "default" or "uniform"."""
    exposures = exposure_array()
    r_long = (exposures + 2) >> 2
    wanted = EXPECTED_CATEGORIES[pair_name]
    found = {}
    cases = {}
    for trial in range(trials):
        if trial % 2:
            table_name, noise = "default", default_noise()
        else:
            table_name, noise = "uniform", uniform_noise((trial // 6) % 16)
        regime = trial % 3
        x_b = int(rng.integers(*((0, 68), (0, 4094), (2000, 4094))[regime]))
        if pair_name == "LM":
            rho_b = int(rng.integers(490, 4096) if regime == 2 else rng.integers(16, 4096))
            rho_other = int(rng.integers(rho_b, 4096))
            r_b = (int(exposures[x_b]) * rho_b + 32) >> 6
            scan = np.arange(LOW_END)
            margins, _ = scan_check(r_long[:LOW_END], r_b, rho_b, noise[x_b >> 2])
        else:
            rho_b = int(rng.integers(1024, 4096) if regime == 2 else rng.integers(16, 4096))
            rho_other = int(rng.integers(16, rho_b + 1))
            x_l = int(rng.integers(LOW_END, 4094))
            r_b = (int(exposures[x_b]) * rho_b + 32) >> 6
            scan = CODES
            margins, _ = scan_check((exposures * rho_other + 32) >> 6, r_b, rho_b, noise[x_b >> 2])
        for x_a in scan[np.abs(margins) <= 1]:
            if pair_name == "LM":
                case = (int(x_a), x_b, 1000, rho_b, rho_other)
            else:
                case = (x_l, int(x_a), x_b, rho_other, rho_b)
            pixel = ref.Pixel(*case, RESPONSE, T0, WSHIFT, noise, 1)
            category = (table_name, pixel.s > 0, bool(pixel.entry & 8), pixel.margin)
            if len(found.setdefault(category, [])) < per_category:
                found[category].append(case)
                cases.setdefault(noise, []).append(case)
        if all(len(found.get(c, [])) >= per_category for c in wanted):
            break
    return cases, found


@pytest.mark.parametrize("pair_name", ["LM", "MS"])
def test_pairs_at_the_threshold(pair_name):
    rng = np.random.default_rng(RNG_SEED)
    cases, found = threshold_cases(pair_name, rng)
    missing = [c for c in EXPECTED_CATEGORIES[pair_name] if c not in found]
    assert not missing, f"no case found for (table, shifted, floor, |D| - T) {missing}"

    for noise, group in cases.items():
        pixels = assert_cases(group, noise, label=pair_name)
        for pixel in pixels:
            assert pixel.low == (pair_name == "LM")
            assert pixel.disagree == (pixel.margin > 0)

    # the same pixels with the check off are the release 1.0 blend
    for noise, group in cases.items():
        radiance, _, disagree = model_check(group, noise, motion=0)
        assert not disagree.any()
        np.testing.assert_array_equal(radiance, [ref.merge_release1(*c, RESPONSE, T0, WSHIFT)[0] for c in group])


# codes at and below black
def black_cases(pair_name):
    cases = []
    for x_b in range(60, 67):
        for rho_b in (16, 24, 100, 256, 1000, 4095):
            for x_a in list(range(1, 80)) + list(range(80, 700, 7)):
                if pair_name == "LM":
                    cases.append((x_a, x_b, 2000, rho_b, 4095))
                else:
                    cases.append((3700, x_a, x_b, 16, rho_b))
    return cases


def static_black_cases():
    """Noise-free static pixels whose M code is 60 to 66: L and M see the same radiance."""
    cases = []
    for rho_m in (16, 24, 100, 256, 1000, 4095):
        radiance = np.linspace(0.0, 3.0 * rho_m / 16.0 + 4.0, 400)
        x_l = tables.render_codes(radiance)
        x_m = tables.render_codes(radiance * 16.0 / rho_m)
        x_s = tables.render_codes(radiance * 16.0 / 4095)
        for a, b, c in zip(x_l, x_m, x_s):
            if 60 <= b <= 66:
                cases.append((int(a), int(b), int(c), rho_m, 4095))
    return sorted(set(cases))


@pytest.mark.parametrize("pair_name", ["LM", "MS"])
def test_codes_at_and_below_black(pair_name):
    noise = default_noise()
    cases = black_cases(pair_name)
    pixels = assert_cases(cases, noise, label=pair_name)

    assert all(p.entry & 8 for p in pixels), "codes 60 to 66 must use floor entries"
    zero_threshold = [p.codes for p in pixels if p.threshold == 0]
    assert not zero_threshold, f"threshold 0 at {zero_threshold[:5]}"

    # R_a = 0: both read black, so nothing falls back
    dark = [p for p in pixels if p.r_a == 0]
    lit = [p for p in pixels if p.r_a > 0]
    assert dark and lit
    assert not any(p.disagree for p in dark), [p.codes for p in dark if p.disagree][:5]
    assert any(p.disagree for p in lit) and not all(p.disagree for p in lit)

    # the same pixels in the floating-point version
    radiance, disagree = float_model(cases, noise)
    for index, (case, pixel) in enumerate(zip(cases, pixels)):
        want, want_disagree, _ = ref.float_check(*case, T0, WSHIFT, tables.response_inverse, noise, 1)
        assert bool(disagree[index]) == want_disagree, f"float {case}"
        assert radiance[index] == pytest.approx(want, rel=1e-12, abs=1e-9), f"float {case}"


def test_static_pixels_at_black_do_not_fall_back():
    noise = default_noise()
    cases = static_black_cases()
    assert len(cases) > 100
    pixels = assert_cases(cases, noise)
    falling = [p.codes for p in pixels if p.disagree]
    assert not falling, f"{len(falling)} static pixels fall back, first {falling[:3]}"
    _, disagree = float_model(cases, noise)
    assert not disagree.any(), f"{int(disagree.sum())} static pixels fall back in the floating-point version"


def test_floor_entries_never_give_a_zero_threshold():
    noise = default_noise()
    for x_b in range(68):
        entry = noise[x_b >> 2]
        assert entry & 8, f"code {x_b}: entry {entry:#x} has no floor bit"
        for rho_b in range(16, 4096):
            assert ((rho_b >> 4) << 3) >> (entry & 7) > 0, f"code {x_b}, rho {rho_b}: threshold 0"


# saturation
SATURATION_CODES = (200, 1000, 3000, 3700, 4093, 4094, 4095)


def test_saturated_exposures_fall_back_to_the_shortest_unsaturated():
    cases = [(x_l, x_m, x_s, rho_m, rho_s)
             for x_l in SATURATION_CODES for x_m in SATURATION_CODES for x_s in SATURATION_CODES
             for rho_m, rho_s in ((256, 4095), (64, 1024), (16, 16))]
    for noise in (default_noise(), HOT_NOISE):
        pixels = assert_cases(cases, noise)
        falling = [p for p in pixels if p.disagree]
        assert len({p.codes for p in falling}) > 100
        for p in falling:
            x_l, x_m, x_s = p.codes
            r_l, r_m, r_s = p.radiances
            assert p.radiance == (r_s if x_s < 4094 else r_m if x_m < 4094 else r_l if x_l < 4094 else r_s)

    # the headlight of a dark road pixel that arrives after L is read: M and S saturated
    for x_m, x_s in ((4094, 4094), (4095, 4094), (4094, 4095)):
        pixel = assert_cases([(500, x_m, x_s, 256, 4095)], default_noise())[0]
        assert pixel.disagree and pixel.radiance == 436

    # S saturated, M not
    pixel = assert_cases([(3800, 1000, 4094, 256, 4095)], default_noise())[0]
    r_m = (ref.exposure(1000, RESPONSE) * 256 + 32) >> 6
    assert pixel.disagree and pixel.radiance == r_m

    # all three saturated: the fallback is S, which is also the blend at the default knee
    for x_l, x_m, x_s in ((4094, 4094, 4094), (4095, 4095, 4095), (4094, 4095, 4094)):
        for noise in (default_noise(), HOT_NOISE):
            pixel = assert_cases([(x_l, x_m, x_s, 256, 4095)], noise)[0]
            r_s = (ref.exposure(x_s, RESPONSE) * 4095 + 32) >> 6
            assert pixel.disagree and pixel.radiance == r_s == pixel.blend


def test_all_saturated_with_a_knee_that_keeps_the_long_pair():
    # T0 + 2^wshift above full scale keeps the pair (L, M), so the blend is not S but the fallback is
    cases = [(4094, 4094, 4094, 256, 4095), (4095, 4094, 4095, 1000, 2000)]
    pixels = assert_cases(cases, default_noise(), t0=3900, wshift=11)
    for pixel, case in zip(pixels, cases):
        r_s = (ref.exposure(case[2], RESPONSE) * case[4] + 32) >> 6
        assert pixel.low and pixel.disagree and pixel.radiance == r_s != pixel.blend


# check off
@pytest.mark.parametrize("table_name", ["default", "linear", "random"])
def test_check_off_is_release_1(table_name):
    rng = np.random.default_rng(RNG_SEED)
    table = {"default": RESPONSE, "linear": tables.linear_response_words(), "random": random_table(rng)}[table_name]
    for trial in range(4):
        if trial == 0:
            t0, wshift, rho_m, rho_s = T0, WSHIFT, 256, 4095
        else:
            t0, wshift = int(rng.integers(0, 4096)), int(rng.integers(8, 12))
            rho_m, rho_s = sorted(int(v) for v in rng.integers(16, 4096, 2))
        x_l, x_m, x_s = (rng.permutation(4096) for _ in range(3))
        expected = [ref.merge_release1(int(a), int(b), int(c), rho_m, rho_s, table, t0, wshift)
                    for a, b, c in zip(x_l, x_m, x_s)]
        want_r = np.array([e[0] for e in expected])
        want_alpha = np.array([e[1] for e in expected])
        want_codes = [ref.rad_encode(int(r)) for r in want_r]
        args = (x_l, x_m, x_s, rho_m, rho_s, table, t0, wshift)
        where = f"trial {trial}"

        np.testing.assert_array_equal(fixed.merge_radiance(*args)[0], want_r, err_msg=where)
        np.testing.assert_array_equal(fixed.merge_pixels(*args), want_codes, err_msg=where)
        for noise, motion in ((None, 0), (default_noise(), 0), (HOT_NOISE, 0), (None, 1)):
            noise_array = None if noise is None else np.asarray(noise, np.int64)
            label = f"{where}, motion {motion}, noise {'none' if noise is None else 'given'}"
            r, alpha = fixed.merge_radiance(*args, noise=noise_array, motion=motion)
            np.testing.assert_array_equal(r, want_r, err_msg=label)
            np.testing.assert_array_equal(alpha, want_alpha, err_msg=label)
            np.testing.assert_array_equal(fixed.merge_pixels(*args, noise=noise_array, motion=motion), want_codes,
                                          err_msg=label)
            r, alpha, disagree = fixed.merge_check(*args, noise=noise_array, motion=motion)
            np.testing.assert_array_equal(r, want_r, err_msg=label)
            assert not np.asarray(disagree).any(), label

        # the enable matters: the hot table with the check on changes pixels
        r, _, disagree = fixed.merge_check(*args, noise=np.asarray(HOT_NOISE), motion=1)
        assert np.asarray(disagree).sum() > 100 and (np.asarray(r) != want_r).sum() > 100, where


def test_check_off_in_the_floating_point_version():
    rng = np.random.default_rng(RNG_SEED)
    x_l, x_m, x_s = (rng.permutation(4096) for _ in range(3))
    inverse = tables.response_inverse
    for t0, wshift, rho_m, rho_s in ((T0, WSHIFT, 256, 4095), (1500, 10, 40, 3000)):
        want = [ref.float_check(int(a), int(b), int(c), rho_m, rho_s, t0, wshift, inverse)[0]
                for a, b, c in zip(x_l, x_m, x_s)]
        for params in (float_params(t0, wshift), float_params(t0, wshift, HOT_NOISE, 0),
                       float_params(t0, wshift, None, 1)):
            got = floatref.merge_radiance(x_l, x_m, x_s, rho_m, rho_s, params)
            np.testing.assert_allclose(got, want, rtol=1e-12, atol=1e-9)
            r, disagree = floatref.merge_check(x_l, x_m, x_s, rho_m, rho_s, params)
            np.testing.assert_allclose(r, want, rtol=1e-12, atol=1e-9)
            assert not np.asarray(disagree).any()


# random codes with the check on
@pytest.mark.parametrize("noise_name", ["default", "hot", "random"])
def test_random_codes_with_the_check(noise_name):
    rng = np.random.default_rng(RNG_SEED)
    noise = {"default": default_noise(), "hot": tuple(HOT_NOISE),
             "random": tuple(int(v) for v in rng.integers(0, 16, 1024))}[noise_name]
    for trial in range(3):
        if trial == 0:
            t0, wshift, rho_m, rho_s = T0, WSHIFT, 256, 4095
        else:
            t0, wshift = int(rng.integers(0, 4096)), int(rng.integers(8, 12))
            rho_m, rho_s = sorted(int(v) for v in rng.integers(16, 4096, 2))
        codes = [rng.permutation(4096) for _ in range(3)]
        cases = [(int(a), int(b), int(c), rho_m, rho_s) for a, b, c in zip(*codes)]
        pixels = assert_cases(cases, noise, t0=t0, wshift=wshift, label=f"trial {trial}")
        falling = sum(p.disagree for p in pixels)
        assert 0 < falling < len(pixels)


# noise table
def test_noise_table_layout_and_defaults():
    words = np.asarray(tables.noise_words(), np.int64)
    assert words.shape == (1024,)
    assert words.min() >= 0 and words.max() <= 15
    floor = (words >> 3) & 1
    assert floor[:17].all(), f"entries without the floor bit at or below 16: {np.nonzero(floor[:17] == 0)[0]}"
    assert not floor[17:].any(), f"floor bit above entry 16: {np.nonzero(floor[17:])[0][:5] + 17}"
    np.testing.assert_array_equal(tables.noise_words(k=tables.NOISE_K), words)

    params = fixed.default_params()
    assert params["motion"] == 0
    np.testing.assert_array_equal(np.asarray(params["noise"], np.int64), words)


def test_committed_noise_table_is_the_default():
    path = ROOT / "model" / "tables" / "noise.hex"
    first = path.read_text().splitlines()[0]
    assert first.startswith("//") and "tables.py" in first, first
    np.testing.assert_array_equal(tables.read_hex(path), tables.noise_words())


def test_register_map():
    assert tables.CHANNEL_OFFSETS["motion"] == 0x021
    assert tables.CHANNEL_OFFSETS["noise"] == 0x400
    assert tables.GLOBAL_REGISTERS["version"] == (0x0001, 0x0201)
    assert tables.default_registers()["motion"] == 0


NOISE_SETTINGS = [
    {"k": 0.5}, {"k": 1.0}, {"k": 2.0}, {"k": 3.0}, {"k": 4.0}, {"k": 6.0}, {"k": 12.0}, {"k": 100.0},
    {"k": 4.0, "ratio": 4}, {"k": 4.0, "ratio": 64, "read_noise": 3.0, "gain": 1.0},
]


@pytest.mark.parametrize("settings", NOISE_SETTINGS, ids=lambda s: "-".join(f"{k}{v}" for k, v in s.items()))
def test_noise_table_against_the_rule(settings):
    words = np.asarray(tables.noise_words(**settings), np.int64)
    k = settings["k"]
    extra = {name: settings[name] for name in ("ratio", "read_noise", "gain") if name in settings}
    for i in range(1024):
        floor, t = ref.noise_target(i, k, tables.response_inverse, **extra)
        word = int(words[i])
        m = word & 7
        assert (word >> 3) & 1 == floor, f"entry {i}: floor bit"
        exponent = 3 - np.log2(t)
        if abs(exponent - round(exponent)) > 1e-9:
            expected = ref.noise_entry(i, k, tables.response_inverse, **extra)
            assert word == expected, f"entry {i}: {word:#x}, rule {expected:#x} (t {t:.6g})"

        # the threshold covers t unless the shift is clamped at 0, and the next shift would not
        if t <= 8.0:
            assert 2.0 ** (3 - m) >= t * (1 - 1e-12), f"entry {i}: 2^(3 - {m}) below t = {t:.6g}"
        else:
            assert m == 0, f"entry {i}: shift {m} with t = {t:.6g} above 8"
        if m < 7:
            assert 2.0 ** (3 - m - 1) < t * (1 + 1e-12), f"entry {i}: shift {m} could be {m + 1} (t {t:.6g})"


def test_larger_k_never_gives_a_smaller_threshold():
    ks = [0.25, 0.5, 1.0, 2.0, 3.0, 3.5, tables.NOISE_K, 4.5, 6.0, 8.0, 16.0, 64.0]
    ks = sorted(set(ks))
    words = [np.asarray(tables.noise_words(k=k), np.int64) for k in ks]
    for (k1, low), (k2, high) in zip(zip(ks, words), zip(ks[1:], words[1:])):
        np.testing.assert_array_equal(high >> 3, low >> 3, err_msg=f"K {k1} to {k2}: floor bits")
        smaller = np.nonzero((high & 7) > (low & 7))[0]
        assert smaller.size == 0, f"K {k1} to {k2}: threshold shrinks at entries {smaller[:5]}"
    assert (words[0] != words[-1]).sum() > 500, "K is not folded into the table"


# floating-point version
def test_float_uses_the_entry_of_the_shorter_code():
    # a 50% disagreement: T = 8 R_b never fires, T = R_b / 16 does
    cases = {"LM": (1064, 158, 2000, 256, 4095), "MS": (3800, 1000, 130, 256, 4095)}
    for name, case in cases.items():
        low, x_a, x_b, _ = ref.pair(*case[:3], T0, WSHIFT)
        assert low == (name == "LM")
        for hot_index, fires in ((x_b >> 2, True), ((x_b >> 2) + 1, False), ((x_b >> 2) - 1, False),
                                 (x_a >> 2, False)):
            noise = [0] * ref.NOISE_ENTRIES
            noise[hot_index] = 7
            label = f"{name} with entry {hot_index} hot"
            pixel = assert_cases([case], noise, label=label)[0]
            assert pixel.disagree == fires, label
            radiance, disagree = float_model([case], noise)
            want, want_disagree, _ = ref.float_check(*case, T0, WSHIFT, tables.response_inverse, noise, 1)
            assert want_disagree == fires and bool(disagree[0]) == fires, label
            assert radiance[0] == pytest.approx(want, rel=1e-12), label


@pytest.mark.parametrize("noise_name", ["default", "random"])
def test_float_check_on_random_codes(noise_name):
    rng = np.random.default_rng(RNG_SEED)
    noise = default_noise() if noise_name == "default" else tuple(int(v) for v in rng.integers(0, 16, 1024))
    inverse = tables.response_inverse
    for trial in range(3):
        if trial == 0:
            t0, wshift, rho_m, rho_s = T0, WSHIFT, 256, 4095
        else:
            t0, wshift = int(rng.integers(0, 4096)), int(rng.integers(8, 12))
            rho_m, rho_s = sorted(int(v) for v in rng.integers(16, 4096, 2))
        x_l, x_m, x_s = (rng.permutation(4096) for _ in range(3))
        cases = [(int(a), int(b), int(c), rho_m, rho_s) for a, b, c in zip(x_l, x_m, x_s)]
        radiance, disagree = float_model(cases, noise, t0=t0, wshift=wshift)
        fired = 0
        for index, case in enumerate(cases):
            want, want_disagree, margin = ref.float_check(*case, t0, wshift, inverse, noise, 1)
            assert bool(disagree[index]) == want_disagree, f"trial {trial} {case}: margin {margin}"
            assert radiance[index] == pytest.approx(want, rel=1e-12, abs=1e-9), f"trial {trial} {case}"
            fired += want_disagree
        assert 0 < fired < len(cases)


SPEC_EXAMPLES = [
    # x_L, x_M, x_S, R_L, R_M, R_S, entry, T, disagree, R at rho_M = 256, rho_S = 4,095
    (1064, 127, 68, 1000, 1008, 1024, 0x4, 504, False, 1000),
    (1064, 200, 64, 1000, 2176, 0, 0x5, 544, True, 0),
    (200, 66, 64, 136, 32, 0, 0x8, 128, False, 136),
    (500, 4094, 4094, 436, 68568, 1096820, 0x7, 4285, True, 436),
]

DEFAULT_ENTRIES = [(0, 67, 0x8), (68, 75, 0x2), (76, 95, 0x3), (96, 167, 0x4), (168, 459, 0x5), (460, 1627, 0x6),
                   (1628, 4095, 0x7)]


def test_specification_examples():
    noise = default_noise()
    cases = [example[:3] + (256, 4095) for example in SPEC_EXAMPLES]
    pixels = assert_cases(cases, noise)
    for example, pixel in zip(SPEC_EXAMPLES, pixels):
        got = (pixel.radiances, pixel.entry, pixel.threshold, pixel.disagree, pixel.radiance)
        assert got == (tuple(example[3:6]),) + tuple(example[6:]), example[:3]
    for first, last, entry in DEFAULT_ENTRIES:
        assert {noise[x >> 2] for x in range(first, last + 1)} == {entry}, f"codes {first} to {last}"


def branch_sweep(pair_name, rho_m=256, rho_s=4095, block=256):
    """Return the code pairs (x_a, x_b) whose check decision differs between the fixed-point and the
    floating-point rule, each with |d| / T of both, after comparing both versions of the model with
    the rule on every pair."""
    noise = default_noise()
    noise_array = np.asarray(noise, np.int64)
    exposures = exposure_array()
    exact = tables.response_inverse(CODES)
    params = float_params(T0, WSHIFT, noise, 1)
    if pair_name == "LM":
        x_a = np.arange(LOW_END)
        longer, longer_exact, rho_b = (exposures[x_a] + 2) >> 2, exact[x_a], rho_m
    else:
        x_a = CODES
        longer, longer_exact, rho_b = (exposures * rho_m + 32) >> 6, exact * rho_m / 16.0, rho_s
    shorter, shorter_exact = (exposures * rho_b + 32) >> 6, exact * rho_b / 16.0

    differ = []
    for first in range(0, 4096, block):
        x_b = np.arange(first, first + block)
        grid_a, grid_b = (g.ravel() for g in np.meshgrid(x_a, x_b, indexing="ij"))
        if pair_name == "LM":
            codes = (grid_a, grid_b, np.full(grid_a.shape, 1000))
        else:
            codes = (np.full(grid_a.shape, 3700), grid_a, grid_b)
        _, _, fixed_disagree = fixed.merge_check(*codes, rho_m, rho_s, RESPONSE, T0, WSHIFT, noise=noise_array, motion=1)
        _, float_disagree = floatref.merge_check(*codes, rho_m, rho_s, params)
        fixed_disagree = np.asarray(fixed_disagree).reshape(len(x_a), block)
        float_disagree = np.asarray(float_disagree).reshape(len(x_a), block)

        for column, code in enumerate(x_b):
            entry = noise[code >> 2]
            margin, threshold = scan_check(longer, int(shorter[code]), rho_b, entry)
            base = rho_b / 16.0 if entry & 8 else shorter_exact[code]
            threshold_exact = base * 2.0 ** (3 - (entry & 7))
            margin_exact = np.abs(longer_exact - shorter_exact[code]) - threshold_exact
            np.testing.assert_array_equal(fixed_disagree[:, column], margin > 0, err_msg=f"{pair_name} x_b {code}")
            np.testing.assert_array_equal(float_disagree[:, column], margin_exact > 0,
                                          err_msg=f"{pair_name} x_b {code}, floating point")
            for row in np.nonzero((margin > 0) != (margin_exact > 0))[0]:
                differ.append((int(x_a[row]), int(code), float(margin[row] / threshold[row]),
                               float(margin_exact[row] / threshold_exact)))
    return differ


@pytest.mark.parametrize("pair_name, count", [("LM", 40), ("MS", 20)])
def test_branch_differences_at_the_default_ratios(pair_name, count):
    differ = branch_sweep(pair_name)
    assert len(differ) == count, f"{len(differ)} code pairs decide differently, first {differ[:3]}"
    far = [d for d in differ if abs(d[2]) > 7e-4 or abs(d[3]) > 7e-4]
    assert not far, f"pairs with |d| not within 0.07% of T: {far[:3]}"


def rounding_cases(rng, per_direction=3):
    """Pixels of the pair (L, M) in the straight part of the response, where the exact radiances
    are exact in floating point, that the two versions decide differently."""
    noise = default_noise()
    x_l = np.arange(65, 3072)
    r_l = x_l - 64
    found = {True: [], False: []}
    for trial in range(4000):
        x_m = int(rng.integers(68, 3072))
        rho_m = int(rng.integers(17, 4096))
        if rho_m % 16 == 0:
            continue
        entry = noise[x_m >> 2]
        r_m = ((4 * (x_m - 64)) * rho_m + 32) >> 6
        fixed_fires = scan_check(r_l, r_m, rho_m, entry)[0] > 0
        exact_m = (x_m - 64) * rho_m / 16.0
        float_fires = np.abs(r_l - exact_m) > exact_m * 2.0 ** (3 - (entry & 7))
        for index in np.nonzero(fixed_fires != float_fires)[0]:
            direction = bool(fixed_fires[index])
            if len(found[direction]) < per_direction:
                found[direction].append((int(x_l[index]), x_m, 2000, rho_m, 4095))
        if all(len(v) == per_direction for v in found.values()):
            break
    return found


def test_float_and_fixed_differ_only_by_rounding_at_the_threshold():
    rng = np.random.default_rng(RNG_SEED)
    noise = default_noise()
    found = rounding_cases(rng)
    assert all(found.values()), f"cases found: fixed fires {len(found[True])}, float fires {len(found[False])}"
    for fixed_fires, cases in found.items():
        pixels = assert_cases(cases, noise)
        radiance, disagree = float_model(cases, noise)
        for index, (case, pixel) in enumerate(zip(cases, pixels)):
            want, want_disagree, margin = ref.float_check(*case, T0, WSHIFT, tables.response_inverse, noise, 1)
            assert pixel.disagree == fixed_fires and want_disagree != fixed_fires
            assert abs(pixel.margin) <= 16 and abs(margin) <= 16, (case, pixel.margin, margin)
            assert bool(disagree[index]) == want_disagree, f"float {case}: margin {margin}"
            assert radiance[index] == pytest.approx(want, rel=1e-12), f"float {case}"


def test_float_floor_is_not_truncated():
    # rho = 24: the fixed floor base is 24 >> 4 = 1, the exact one 1.5; with m = 2 the thresholds are
    # 2 and 3, so |R_L - R_M| = 3 falls back in the fixed version only
    noise = [8 | 2] * ref.NOISE_ENTRIES
    cases = [(67, 64, 2000, 24, 4095), (68, 64, 2000, 24, 4095), (66, 62, 2000, 24, 4095)]
    pixels = assert_cases(cases, noise)
    assert [p.disagree for p in pixels] == [True, True, False]
    assert [p.threshold for p in pixels] == [2, 2, 2]
    radiance, disagree = float_model(cases, noise)
    assert list(disagree) == [False, True, False]
    for index, case in enumerate(cases):
        want = ref.float_check(*case, T0, WSHIFT, tables.response_inverse, noise, 1)[0]
        assert radiance[index] == pytest.approx(want, rel=1e-12)


# substituted rows in the channel model
CUT_FRAME, CUT_ROW, CUT_WORD, CUT_COLUMN = 1, 7, 120, 690
FRAME_SETTINGS = [
    {"motion": 0, "noise": list(HOT_NOISE)},
    {"motion": 1, "noise": list(HOT_NOISE)},
    {"motion": 1, "noise": None},
    {"motion": 1, "noise": list(HOT_NOISE)},
]


def expected_frame(stream, frame, settings, substituted, g_nodes, params):
    """Output rows of a merged frame: the checked merge by the rule, then substitution from row r - 2."""
    rho_m, rho_s = scene.frame_ratios(stream.case, frame)
    lines = {e: [link.line_pixels(stream.block(frame, r, e)).astype(np.int64) for r in range(stream.height)]
             for e in EXPOSURES}
    codes = np.zeros((stream.height, link.WIDTH), np.int64)
    blend = np.zeros((stream.height, link.WIDTH), np.int64)
    for r in range(stream.height):
        for c in range(link.WIDTH):
            pixel = ref.Pixel(int(lines["L"][r][c]), int(lines["M"][r][c]), int(lines["S"][r][c]), rho_m, rho_s,
                              RESPONSE, params["knee_t0"], params["knee_shift"], settings["noise"], settings["motion"])
            codes[r, c] = ref.rad_encode(pixel.radiance)
            blend[r, c] = ref.rad_encode(pixel.blend)
    merged = codes.copy()
    for row, column in substituted.items():
        codes[row, column:] = codes[row - 2, column:] if row >= 2 else 0
    return fixed.process_codes(codes, params, np.asarray(g_nodes))[0], merged, blend


def test_substituted_row_with_the_check():
    # A substituted pixel takes the code of row r - 2, which is that row's checked result, so the
    # check reaches it only through row r - 2. The cut row's own pixels beyond the cut are never used.
    stream = Stream()
    stream.stop_sending(CUT_FRAME, CUT_ROW, "M", CUT_WORD)
    settings = [dict(s, noise=s["noise"] if s["noise"] is not None else list(default_noise())) for s in FRAME_SETTINGS]
    channel = Channel({"active_rows": stream.height, "frame_rows": stream.frame_rows},
                      frame_params=[{"motion": s["motion"], "noise": s["noise"]} for s in settings])
    frames, metadata = channel.run(stream.words, {"pauses": []})
    assert len(frames) == len(settings)

    for number, (frame, meta, setting) in enumerate(zip(frames, metadata, settings)):
        frame = np.asarray(frame, np.int64)
        substituted = {CUT_ROW: CUT_COLUMN} if number == CUT_FRAME else {}
        line = frame[stream.height]
        rows = sorted(substituted)
        assert (line[2], line[3]) == (len(rows), rows[0] if rows else 0xFFF), f"frame {number}: status"
        params = channel.params_for(number)
        expected, merged, blend = expected_frame(stream, number, setting, substituted, meta["g_nodes"], params)
        wrong = np.argwhere(frame[:stream.height] != expected)
        assert wrong.size == 0, f"frame {number}: {len(wrong)} pixels differ, first at {tuple(wrong[0])}"

        # the case must exercise the check where it matters
        changed = merged != blend
        if setting["motion"] == 0:
            assert not changed.any()
        elif number == CUT_FRAME:
            assert changed[CUT_ROW - 2, CUT_COLUMN:].sum() > 20, "row r - 2 has no checked pixel to carry"
            assert changed[CUT_ROW, :CUT_COLUMN].sum() > 20, "the kept part of the cut row has no checked pixel"
