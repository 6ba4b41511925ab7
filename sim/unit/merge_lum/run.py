#!/usr/bin/env python3
"""Unit testbenches of merge and lum_log, checked against the bit-exact model."""

import argparse
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "model"))
sys.dont_write_bytecode = True

from spume import fixed, tables  # noqa: E402

WIDTH = 1280
WORDS = 427
FILL = 0x040
COPY_CYCLES = 3 * 1024
DROP_WINDOW = (3000, 3150)
HEX = np.full(256, -1, np.int64)
for digit, value in zip(b"0123456789abcdef", range(16)):
    HEX[digit] = value

RTL_MERGE = ["merge.v", "merge_table.v", "merge_table_ram.v", "noise_table_ram.v", "dsp_mult.v"]
RTL_LUM = ["lum_log.v", "lum_log_ram.v"]


class SetupError(RuntimeError):
    """The testbench could not be built or run."""


# packing and parsing
def pack_words(codes):
    """Return ring words (..., 427) of pixel rows (..., 1280), fill in the last slot."""
    codes = np.asarray(codes, np.int64)
    padded = np.full(codes.shape[:-1] + (WORDS * 3,), FILL, np.int64)
    padded[..., :WIDTH] = codes
    triple = padded.reshape(codes.shape[:-1] + (WORDS, 3))
    return triple[..., 0] | (triple[..., 1] << 12) | (triple[..., 2] << 24)


def write_hex(path, values, digits):
    with open(path, "w") as f:
        f.write("".join(f"{int(v):0{digits}x}\n" for v in np.asarray(values).reshape(-1)))


def parse_codes(text):
    """Return the 12-bit values of a string of 3-digit hex fields."""
    raw = HEX[np.frombuffer(text.encode(), np.uint8)]
    if raw.size != 3 * WIDTH or (raw < 0).any():
        raise ValueError("malformed code field")
    raw = raw.reshape(-1, 3)
    return (raw[:, 0] << 8) | (raw[:, 1] << 4) | raw[:, 2]


def parse_output(path):
    out = {"R": {}, "L": {}, "U": {}, "S": {}, "W": [], "B": [], "K": None, "X": None}
    for line in Path(path).read_text().splitlines():
        field = line.split()
        kind = field[0]
        if kind == "R":
            flags = np.frombuffer(field[4].encode(), np.uint8) - ord("0")
            out["R"][int(field[1])] = (int(field[2]), parse_codes(field[3]), flags.astype(np.int64))
        elif kind == "L":
            out["L"][int(field[1])] = (int(field[2]), int(field[3]), int(field[4]),
                                       parse_codes(field[5]), parse_codes(field[6]))
        elif kind == "U":
            out["U"][int(field[1])] = (int(field[2]), parse_codes(field[3]))
        elif kind == "S":
            out["S"][int(field[1])] = (int(field[2]), int(field[3]))
        elif kind == "W":
            out["W"].append((int(field[1]), int(field[2]), int(field[3])))
        elif kind == "B":
            out["B"].append((int(field[1]), int(field[2])))
        elif kind == "K":
            out["K"] = (int(field[1]), int(field[2]))
        elif kind == "X":
            out["X"] = int(field[1])
        else:
            raise ValueError(f"unknown line kind {kind!r} in {path}")
    if out["X"] is None:
        raise ValueError(f"{path} has no end line, the simulation did not finish")
    return out


# scenes
def scene_radiance(rng, height):
    """Return radiance (L-exposure LSB) over about 120 dB with edges and gradients."""
    x = np.arange(WIDTH)[None, :] / WIDTH
    y = np.arange(height)[:, None] / max(height, 1)
    log_r = 1.0 + 20.0 * x + 3.0 * np.sin(6.0 * y + 9.0 * x)
    edges = rng.uniform(0, 1, (height, 1)) > 0.5
    cut = rng.integers(0, WIDTH, (height, 1))
    log_r = log_r + np.where(edges & (np.arange(WIDTH)[None, :] > cut), rng.uniform(-8, 8, (height, 1)), 0.0)
    log_r = np.clip(log_r, -2.0, 21.0)
    return np.exp2(log_r) * rng.uniform(0.97, 1.03, (height, WIDTH))


def exposures(rng, height, rho_m, rho_s):
    """Return L, M and S codes: rendered rows and independent random rows mixed."""
    radiance = scene_radiance(rng, height)
    codes = [tables.render_codes(radiance * 16.0 / rho) for rho in (16, rho_m, rho_s)]
    codes = [c + rng.integers(-1, 2, c.shape) for c in codes]
    random_rows = rng.uniform(0, 1, height) < 0.4
    result = []
    for c in codes:
        c = np.where(random_rows[:, None], rng.integers(0, 4096, c.shape), c)
        result.append(np.clip(c, 0, 4095).astype(np.int64))
    return result


def modified_entries(rng, count):
    """Return table writes that move entries far enough to change merged codes."""
    addr = rng.choice(1024, count, replace=False)
    value = rng.integers(0, 32768, count)
    slope = rng.integers(0, 8, count)
    return [(int(a), int((v << 3) | s), 0) for a, v, s in zip(addr, value, slope)]


def modified_noise(rng, count, low=0, high=1024):
    """Return noise table writes, with junk above bit 3 that the table must ignore."""
    addr = rng.choice(np.arange(low, high), count, replace=False)
    entry = rng.integers(0, 16, count)
    junk = rng.integers(0, 1 << 14, count)
    return [(int(a), int((j << 4) | e), 1) for a, e, j in zip(addr, entry, junk)]


def spread(frame_index, first_pass, entries):
    """Return writes of a frame, eight a pass from first_pass on."""
    return [(frame_index, first_pass + i // 8, 100 + 150 * (i % 8), a, d, noise)
            for i, (a, d, noise) in enumerate(entries)]


# motion check rows
FULL_SCALE = 4094
MOTION_KINDS = ("lm_threshold", "ms_threshold", "floor", "s_saturated", "all_saturated", "random", "moving")


def check_margin(xL, xM, xS, f, table):
    """Return |d| - T of the motion check and the pair flag, worked out from the rule."""
    noise = np.asarray(table["noise"], np.int64)
    r_l = (fixed.resp_lookup(xL, table["response"]) + 2) >> 2
    r_m = (fixed.resp_lookup(xM, table["response"]) * f["rho_m"] + 32) >> 6
    r_s = (fixed.resp_lookup(xS, table["response"]) * f["rho_s"] + 32) >> 6
    low = np.asarray(xL) < f["t0"] + (1 << f["shift"])
    r_a, r_b = np.where(low, r_l, r_m), np.where(low, r_m, r_s)
    s = np.maximum(0, fixed.bitlen(np.maximum(r_a, r_b)) - 17)
    d = (r_b >> s) - (r_a >> s)
    entry = noise[np.where(low, xM, xS) >> 2]
    base = np.where((entry >> 3) & 1, np.where(low, f["rho_m"], f["rho_s"]) >> 4, r_b >> s)
    return np.abs(d) - ((base << 3) >> (entry & 7)), low


def threshold_row(rng, f, table, pair):
    """Return a row of pixels on both sides of the threshold: one code of the scanned
    exposure moves |d| from at most T to above it."""
    knee_end = f["t0"] + (1 << f["shift"])
    if pair == "ms" and knee_end > 4095:
        raise ValueError("the frame's knee leaves no (M, S) pair")
    picked = []
    for _ in range(2000):
        if len(picked) >= WIDTH:
            break
        scan = np.arange(0, min(knee_end, 4096) if pair == "lm" else 4096)
        fixed_code = lambda low, high: np.full(scan.size, rng.integers(low, high))
        if pair == "lm":
            x = (scan, fixed_code(0, 4096), fixed_code(0, 4096))
        elif rng.uniform() < 0.5:
            x = (fixed_code(knee_end, 4096), fixed_code(0, 4096), scan)
        else:
            x = (fixed_code(knee_end, 4096), scan, fixed_code(0, 4096))
        margin, _ = check_margin(*x, f, table)
        for i in np.flatnonzero((margin[:-1] > 0) != (margin[1:] > 0)):
            picked += [(x[0][i], x[1][i], x[2][i]), (x[0][i + 1], x[1][i + 1], x[2][i + 1])]
    if len(picked) < WIDTH:
        raise ValueError("too few threshold crossings for a row")
    return [np.array([p[k] for p in picked[:WIDTH]], np.int64) for k in range(3)]


def motion_row(rng, f, table, kind):
    """Return L, M and S codes of one row of a motion check case."""
    knee_end = min(f["t0"] + (1 << f["shift"]), 4096)
    n = WIDTH
    codes = lambda low, high: rng.integers(low, high, n)
    if kind in ("lm_threshold", "ms_threshold"):
        return threshold_row(rng, f, table, kind[:2])
    if kind == "floor":
        lm = rng.uniform(0, 1, n) < 0.5
        x_l = np.where(lm, np.minimum(codes(0, 600), knee_end - 1), codes(knee_end, 4096))
        x_m = np.where(lm, codes(60, 67), codes(0, 4096))
        x_s = np.where(lm, codes(0, 4096), codes(60, 67))
        return [x_l, x_m, x_s]
    if kind == "s_saturated":
        x_m = np.where(rng.uniform(0, 1, n) < 0.5, codes(0, FULL_SCALE), codes(FULL_SCALE, 4096))
        x_l = np.where(rng.uniform(0, 1, n) < 0.8, codes(0, FULL_SCALE), codes(FULL_SCALE, 4096))
        return [x_l, x_m, codes(FULL_SCALE, 4096)]
    if kind == "all_saturated":
        return [codes(FULL_SCALE, 4096), codes(FULL_SCALE, 4096), codes(FULL_SCALE, 4096)]
    if kind == "random":
        return [codes(0, 4096), codes(0, 4096), codes(0, 4096)]
    # an edge that moves between the exposures, with a code of noise
    radiance = scene_radiance(rng, 1)[0]
    step = int(rng.integers(2, 9))
    shifted = [np.roll(radiance, k * step) for k in range(3)]
    result = [tables.render_codes(r * 16.0 / rho) for r, rho in zip(shifted, (16, f["rho_m"], f["rho_s"]))]
    return [np.clip(c + rng.integers(-1, 2, n), 0, 4095).astype(np.int64) for c in result]


def fill_motion_frames(frames, frame_tables):
    rng = np.random.default_rng(13)
    for index, f in enumerate(frames):
        if f.get("scene") != "motion":
            continue
        rows = [motion_row(rng, f, frame_tables[index], MOTION_KINDS[t % len(MOTION_KINDS)]) for t in range(f["rows"])]
        for k, name in enumerate("LMS"):
            f[name] = np.stack([row[k] for row in rows])


# merge testbench cases
def merge_frames(kind):
    """Return the frame list and write list of a merge testbench case."""
    rng = np.random.default_rng(7 if kind == "short" else 11)
    frames = []
    writes = []

    def frame(**kw):
        base = dict(rows=16, frame_rows=22, live=1, rho_m=256, rho_s=4095, t0=3072, shift=9,
                    commit=0, subst=(), stall={}, short={}, reset=None, motion=0)
        base.update(kw)
        frames.append(base)
        return len(frames) - 1

    if kind == "full":
        frame(rows=720, frame_rows=750, subst=(0, 1, 400), stall={2: 0, 300: 211, 719: 426},
              short={1: 20, 500: 200, 501: 0})
    else:
        f0 = frame(subst=(0, 5), stall={1: 0, 7: 200, 9: 2}, short={3: 100, 11: 0, 12: 426})
        writes += spread(f0, 3, modified_entries(rng, 64))
        f1 = frame(rho_m=96, rho_s=1024, t0=2000, shift=11, commit=1, subst=(15,), stall={2: 426, 14: 100},
                   short={2: 300, 6: 2, 14: 140})
        writes += [(f1, 0, 500, 5, 0x3FFFF, 0), (f1, 0, 900, 6, 0x00001, 0)]
        writes += spread(f1, 2, modified_entries(rng, 64))
        frame(live=0, subst=(3,), stall={4: 50}, short={5: 10})
        frame(rho_m=16, rho_s=16, t0=100, shift=8, commit=1)
        f4 = frame(rho_m=4095, rho_s=4095, t0=4095, shift=10, commit=1, subst=(8,), reset=(10, 700, 30))
        writes += spread(f4, 2, modified_entries(rng, 32))
        writes += [(f4, 10, -1, 7, 0x12345, 0)]
        f5 = frame(rho_m=512, rho_s=2048, t0=3500, shift=10, commit=1, stall={0: 300})
        writes += spread(f5, 3, modified_entries(rng, 32))
        frame(rho_m=40, rho_s=700, t0=2500, shift=9, commit=1, subst=(1, 2))

        # motion check on: the default noise table, then new noise entries and
        # a commit, writes refused during the copy, the check off again
        f7 = frame(rows=21, frame_rows=27, rho_m=256, rho_s=4095, t0=2800, shift=9, motion=1, scene="motion")
        writes += spread(f7, 2, modified_noise(rng, 48, 17, 1024) + modified_noise(rng, 8, 0, 17)
                         + modified_entries(rng, 8))
        f8 = frame(rows=21, frame_rows=27, rho_m=32, rho_s=64, t0=1500, shift=8, commit=1, motion=1,
                   scene="motion", subst=(9,), stall={12: 150}, short={16: 200})
        writes += [(f8, 0, 400, 20, 0x7, 1), (f8, 0, 800, 22, 0x155, 0), (f8, 1, 300, 21, 0x0, 1)]
        f9 = frame(rows=14, frame_rows=20, rho_m=200, rho_s=3000, t0=3000, shift=10, motion=0, scene="motion")
        writes += spread(f9, 2, modified_noise(rng, 16, 17, 1024))
        frame(rows=14, frame_rows=20, rho_m=1024, rho_s=4000, t0=1000, shift=11, motion=1, scene="motion",
              live=0, commit=1)
        frame(rows=14, frame_rows=20, rho_m=4095, rho_s=4095, t0=2000, shift=8, motion=1, scene="motion")

    for f in frames:
        f["L"], f["M"], f["S"] = exposures(rng, f["rows"], f["rho_m"], f["rho_s"])
    return frames, writes


def merge_schedule(frames, writes, period):
    """Return the pass lines, the absolute pass numbers and the write lines."""
    first = {}
    lines = []
    number = 0
    for index, f in enumerate(frames):
        first[index] = number
        for t in range(f["frame_rows"]):
            stall_word = f["stall"].get(t, -1)
            stall_len = 2 * stall_word + 200 if stall_word >= 0 else 0
            reset_at, reset_len = -1, 0
            if f["reset"] and f["reset"][0] == t:
                reset_at, reset_len = f["reset"][1], f["reset"][2]
            lines.append((int(t == 0), t, f["live"], f["rho_m"], f["rho_s"], f["t0"], f["shift"], f["rows"],
                          int(t in f["subst"]), stall_word, stall_len, f["commit"] if t == 0 else 0,
                          reset_at, reset_len, f["short"].get(t, 428), f["motion"]))
            number += 1
    write_lines = [(first[fi] + p, off, a, d, noise) for fi, p, off, a, d, noise in writes]
    return lines, first, write_lines


def table_timeline(frames, first, write_lines, period, first_cycle=200):
    """Return the response and noise tables of every frame and the expected drop flag of every write."""
    def cycle_of(number, offset=0):
        return first_cycle + number * period + offset

    events = [(21, "copy", None)]
    for index, f in enumerate(frames):
        if f["commit"]:
            events.append((cycle_of(first[index]), "commit", index))
        events.append((cycle_of(first[index]) + 0.5, "frame", index))
        if f["reset"]:
            t, at, length = f["reset"]
            events.append((cycle_of(first[index] + t, at), "reset", None))
            events.append((cycle_of(first[index] + t, at + length), "copy", None))
    for k, (number, offset, addr, data, noise) in enumerate(write_lines):
        if offset < 0:
            f = next(i for i, fr in enumerate(frames) if fr["reset"] and first[i] + fr["reset"][0] == number)
            t, at, length = frames[f]["reset"]
            when = cycle_of(number, at + length) + 0.25
        else:
            when = cycle_of(number, offset) + 0.25
        events.append((when, "write", (k, addr, data, noise)))
    events.sort(key=lambda e: e[0])

    live = {"response": np.asarray(fixed.DEFAULT_RESPONSE, np.int64).copy(),
            "noise": np.asarray(fixed.DEFAULT_NOISE, np.int64).copy()}
    idle = {name: table.copy() for name, table in live.items()}
    busy_from = None
    frame_tables = {}
    dropped = {}
    for when, kind, data in events:
        busy = busy_from is not None and when - busy_from <= COPY_CYCLES + 40
        if busy_from is not None and DROP_WINDOW[0] < when - busy_from < DROP_WINDOW[1]:
            raise ValueError("a write falls too close to the end of a table copy")
        if kind == "copy":
            idle = {name: table.copy() for name, table in live.items()}
            busy_from = when
        elif kind == "commit":
            if busy:
                raise ValueError("the case commits during a copy")
            live = {name: table.copy() for name, table in idle.items()}
            busy_from = when
        elif kind == "frame":
            frame_tables[data] = {name: table.copy() for name, table in live.items()}
        elif kind == "write":
            k, addr, value, noise = data
            dropped[k] = int(busy)
            if not busy:
                if noise:
                    idle["noise"][addr] = value & 15
                else:
                    idle["response"][addr] = value
    return frame_tables, dropped


def expected_frame(f, table):
    """Return the expected codes and substitution flags of one frame."""
    rows = f["rows"]
    if not f["live"]:
        zeros = np.zeros((rows, WIDTH), np.int64)
        return zeros, zeros.copy()
    radiance, _, _ = fixed.merge_check(f["L"], f["M"], f["S"], f["rho_m"], f["rho_s"], table["response"], f["t0"],
                                       f["shift"], table["noise"], f["motion"])
    codes = fixed.rad_encode(radiance)
    flags = np.zeros_like(codes)
    for t in range(rows):
        starts = [3 * f[key][t] for key in ("stall", "short") if t in f[key]]
        start = 0 if t in f["subst"] else min(starts) if starts else None
        if start is None:
            continue
        codes[t, start:] = 0 if t < 2 else codes[t - 2, start:]
        flags[t, start:] = 1
    return codes, flags


def motion_counts(check, f, table):
    """Count what the motion rows exercise, from the rule and the model."""
    margin, low = check_margin(f["L"], f["M"], f["S"], f, table)
    _, _, disagree = fixed.merge_check(f["L"], f["M"], f["S"], f["rho_m"], f["rho_s"], table["response"], f["t0"],
                                       f["shift"], table["noise"], 1)
    x_b = np.where(low, f["M"], f["S"])
    floor = (np.asarray(table["noise"])[x_b >> 2] >> 3) & 1
    full = [f[name] >= FULL_SCALE for name in "SML"]
    if not f["motion"]:
        check.count("pixels the check would take with the check off", int(disagree.sum()))
        return
    _, _, by_default = fixed.merge_check(f["L"], f["M"], f["S"], f["rho_m"], f["rho_s"], table["response"],
                                         f["t0"], f["shift"], fixed.DEFAULT_NOISE, 1)
    check.count("check pixels decided by written noise entries", int((by_default != disagree).sum()))
    check.count("check pixels at |d| = T", int((margin == 0).sum()))
    check.count("check pixels at |d| = T + 1", int((margin == 1).sum()))
    check.count("check fallbacks on pair (L M)", int((disagree & low).sum()))
    check.count("check fallbacks on pair (M S)", int((disagree & ~low).sum()))
    check.count("check fallbacks on a floor entry", int((disagree & (floor == 1)).sum()))
    check.count("check fallbacks to M with S full", int((disagree & full[0] & ~full[1]).sum()))
    check.count("check fallbacks to L with S and M full", int((disagree & full[0] & full[1] & ~full[2]).sum()))
    check.count("check fallbacks with all three full", int((disagree & full[0] & full[1] & full[2]).sum()))


class Checker:
    def __init__(self, name):
        self.name = name
        self.failures = []
        self.counts = {}

    def count(self, what, n=1):
        self.counts[what] = self.counts.get(what, 0) + n

    def fail(self, message):
        if len(self.failures) < 30:
            print(f"  FAIL {message}")
        self.failures.append(message)

    def compare(self, what, where, got, want):
        self.count(what)
        bad = np.flatnonzero(np.asarray(got) != np.asarray(want))
        if bad.size:
            c = int(bad[0])
            self.fail(f"{what} {where}: {bad.size} columns differ, first column {c} got {int(got[c]):#x} "
                      f"expected {int(want[c]):#x}")

    def report(self):
        summary = ", ".join(f"{v} {k}" for k, v in sorted(self.counts.items()))
        status = "FAIL" if self.failures else "PASS"
        print(f"{self.name}: {status} ({summary}; {len(self.failures)} failures)")
        return not self.failures


def check_merge(kind, out, frames, first, write_lines, dropped, frame_tables):
    check = Checker(f"tb_merge_lum {kind}")
    if out["X"] != 0:
        check.fail(f"{out['X']} structural errors in the testbench log")
    check.count("latency lines", out["K"] is not None)

    for index, f in enumerate(frames):
        rows = f["rows"]
        codes, flags = expected_frame(f, frame_tables[index])
        logs = fixed.luminance_log(codes)
        stop = f["reset"][0] if f["reset"] else f["frame_rows"]
        for t in range(f["frame_rows"]):
            number = first[index] + t
            if t >= stop:
                break
            if t < rows:
                if number not in out["R"]:
                    check.fail(f"frame {index} row {t}: no rad burst")
                    continue
                got_t, got_codes, got_flags = out["R"][number]
                check.compare("rad rows", f"frame {index} row {t}", got_codes, codes[t])
                check.compare("rad_subst rows", f"frame {index} row {t}", got_flags, flags[t])
            want_log = 1 <= t <= rows
            want_ctr = 4 <= t <= rows + 3
            if want_log or want_ctr:
                if number not in out["L"]:
                    check.fail(f"frame {index} pass {t}: no log burst")
                    continue
                log_t, log_valid, ctr_valid, got_log, got_ctr = out["L"][number]
                if (log_valid, ctr_valid) != (int(want_log), int(want_ctr)):
                    check.fail(f"frame {index} pass {t}: valid flags {log_valid} {ctr_valid}")
                if want_log:
                    check.compare("log rows", f"frame {index} pass {t}", got_log, logs[t - 1])
                if want_ctr:
                    check.compare("ctr rows", f"frame {index} pass {t}", got_ctr, codes[t - 4])

        if f.get("scene") == "motion" and f["live"]:
            motion_counts(check, f, frame_tables[index])

        if f["reset"]:
            continue
        subst_rows = sorted(set(f["subst"]) | set(f["stall"]) | set(f["short"])) if f["live"] else []
        want = (len(subst_rows), subst_rows[0] if subst_rows else 0xFFF)
        number = first[index] + rows + 1
        if number not in out["S"]:
            check.fail(f"frame {index}: no status sample after pass H")
        else:
            check.count("status samples")
            if out["S"][number] != want:
                check.fail(f"frame {index}: frm_subst_count/first {out['S'][number]} expected {want}")

    if len(out["W"]) != len(write_lines):
        check.fail(f"{len(out['W'])} table write outcomes for {len(write_lines)} writes")
    for k, was_dropped, _ in out["W"]:
        check.count("table writes")
        if was_dropped != dropped[k]:
            check.fail(f"table write {k}: dropped {was_dropped}, expected {dropped[k]}")
    for start, length in out["B"]:
        check.count("copies")
        if not COPY_CYCLES <= length <= COPY_CYCLES + 8:
            check.fail(f"table copy from cycle {start} took {length} cycles")
    copies = 1 + sum(1 for f in frames if f["commit"]) + sum(1 for f in frames if f["reset"])
    if len(out["B"]) != copies:
        check.fail(f"{len(out['B'])} table copies seen, expected {copies}")
    return check


# lum_log testbench case
def lum_frames():
    """Return (H, F, codes, garbage rows) of the lum_log case: random styles per row,
    a dark frame around the Y = 16 threshold and a frame with a dark column band."""
    rng = np.random.default_rng(5)
    result = []
    for number, (rows, frame_rows) in enumerate(((16, 22), (16, 22), (3, 9), (2, 8), (7, 13), (16, 22))):
        codes = np.zeros((rows, WIDTH), np.int64)
        for t in range(rows):
            style = rng.integers(0, 6)
            if number == 4:
                codes[t] = np.where(rng.uniform(0, 1, WIDTH) < 0.6, 0, rng.integers(1, 5, WIDTH))
            elif style == 0:
                codes[t] = rng.integers(0, 4096, WIDTH)
            elif style == 1:
                codes[t] = rng.integers(0, 256, WIDTH)
            elif style == 2:
                codes[t] = np.where(rng.uniform(0, 1, WIDTH) < 0.8, 0, rng.integers(0, 4, WIDTH))
            elif style == 3:
                codes[t] = np.where(rng.uniform(0, 1, WIDTH) < 0.5, 0xFFF, rng.integers(0xF00, 0x1000, WIDTH))
            elif style == 4:
                codes[t] = (rng.integers(0, 16, WIDTH) << 8) | rng.integers(0, 256, WIDTH)
            else:
                radiance = scene_radiance(rng, 1)[0] * 2.0
                codes[t] = fixed.rad_encode(np.minimum(radiance, 2**22 - 1).astype(np.int64))
        if number == 5:
            codes[:, 300:700] = rng.integers(0, 3, (rows, 400))
        garbage = rng.integers(0, 4096, (frame_rows - rows, WIDTH))
        result.append((rows, frame_rows, codes, garbage))
    return result


def check_lum(out, frames):
    check = Checker("tb_lum_log")
    if out["X"] != 0:
        check.fail(f"{out['X']} structural errors in the testbench log")
    number = 0
    for index, (rows, frame_rows, codes, _) in enumerate(frames):
        logs = fixed.luminance_log(codes)
        for t in range(frame_rows):
            if 2 <= t < rows + 2:
                if number not in out["U"]:
                    check.fail(f"frame {index} pass {t}: no read-ahead row")
                else:
                    check.compare("sub_code rows", f"frame {index} pass {t}", out["U"][number][1], codes[t - 2])
            want_log = 1 <= t <= rows
            want_ctr = 4 <= t <= rows + 3
            if number not in out["L"]:
                check.fail(f"frame {index} pass {t}: no log burst")
            else:
                log_t, log_valid, ctr_valid, got_log, got_ctr = out["L"][number]
                check.count("log bursts")
                if log_t != t or (log_valid, ctr_valid) != (int(want_log), int(want_ctr)):
                    check.fail(f"frame {index} pass {t}: log_t {log_t} valid flags {log_valid} {ctr_valid}")
                if want_log:
                    check.compare("log rows", f"frame {index} pass {t}", got_log, logs[t - 1])
                if want_ctr:
                    check.compare("ctr rows", f"frame {index} pass {t}", got_ctr, codes[t - 4])
            number += 1
    return check


# build and run
def verilate(top, sources, rtl, work, jobs=4):
    work.mkdir(parents=True, exist_ok=True)
    command = [
        "verilator", "--binary", "--timing", "-j", str(jobs), "-O2", "--top-module", top,
        "-Wno-fatal", "-Wno-PROCASSINIT",
        f"-DRESPONSE_HEX=\"{ROOT / 'model' / 'tables' / 'response.hex'}\"",
        f"-DNOISE_HEX=\"{ROOT / 'model' / 'tables' / 'noise.hex'}\"",
        f"-DLOG_HEX=\"{ROOT / 'model' / 'tables' / 'log.hex'}\"",
        "--Mdir", str(work / "obj"), "-o", top,
        str(HERE / f"{top}.sv"),
    ] + [str(rtl / name) for name in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "verilator.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        raise SetupError(f"verilator failed for {top}, see {work / 'verilator.log'}")
    return work / "obj" / top


def simulate(binary, stimulus, period):
    result = subprocess.run([str(binary), f"+dir={stimulus}", f"+period={period}"],
                            capture_output=True, text=True)
    (stimulus / "sim.log").write_text(result.stdout + result.stderr)
    errors = [line for line in result.stdout.splitlines() if line.startswith("ERROR")]
    for line in errors[:10]:
        print(f"  {line}")
    if result.returncode != 0:
        raise SetupError(f"simulation failed with status {result.returncode}, see {stimulus / 'sim.log'}")


def run_merge(kind, rtl, work, jobs):
    period = 2200
    frames, writes = merge_frames(kind)
    lines, first, write_lines = merge_schedule(frames, writes, period)
    frame_tables, dropped = table_timeline(frames, first, write_lines, period)
    fill_motion_frames(frames, frame_tables)

    stimulus = work / f"merge_{kind}"
    stimulus.mkdir(parents=True, exist_ok=True)
    with open(stimulus / "passes.txt", "w") as f:
        f.write("".join(" ".join(str(v) for v in line) + "\n" for line in lines))
    with open(stimulus / "writes.txt", "w") as f:
        f.write("".join(" ".join(str(v) for v in line) + "\n" for line in write_lines))
    for name in "LMS":
        words = np.concatenate([pack_words(fr[name]) for fr in frames])
        write_hex(stimulus / f"{name.lower()}_words.hex", words, 9)

    binary = verilate("tb_merge_lum", RTL_MERGE + RTL_LUM, rtl, work / "tb_merge_lum", jobs)
    simulate(binary, stimulus, period)
    out = parse_output(stimulus / "out.txt")
    print(f"tb_merge_lum {kind}: merge LATENCY {out['K'][0]}, lum_log LATENCY {out['K'][1]}")
    return check_merge(kind, out, frames, first, write_lines, dropped, frame_tables)


def run_lum(rtl, work, jobs):
    period = 1500
    frames = lum_frames()
    stimulus = work / "lum"
    stimulus.mkdir(parents=True, exist_ok=True)
    passes, rows_hex = [], []
    for rows, frame_rows, codes, garbage in frames:
        passes += [(t, rows) for t in range(frame_rows)]
        rows_hex.append(np.concatenate([codes, garbage]))
    with open(stimulus / "passes.txt", "w") as f:
        f.write("".join(f"{t} {rows}\n" for t, rows in passes))
    write_hex(stimulus / "rad_codes.hex", np.concatenate(rows_hex), 3)

    binary = verilate("tb_lum_log", RTL_LUM, rtl, work / "tb_lum_log", jobs)
    simulate(binary, stimulus, period)
    out = parse_output(stimulus / "out.txt")
    print(f"tb_lum_log: SUB_LATENCY {out['K'][0]}, LATENCY {out['K'][1]}")
    return check_lum(out, frames)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tests", nargs="*", default=["lum", "short"],
                        help="lum (lum_log alone), short (merge and lum_log, H = 16), full (H = 720)")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL folder, for planted-fault copies")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "merge_lum" / "sim")
    parser.add_argument("--jobs", type=int, default=4, help="verilator build jobs")
    args = parser.parse_args(argv)

    # Status 1 is a mismatch, status 2 a testbench that could not run.
    passed = True
    for test in args.tests:
        if test not in ("lum", "short", "full"):
            parser.error(f"unknown test {test}")
        try:
            check = (run_lum(args.rtl, args.work, args.jobs) if test == "lum"
                     else run_merge(test, args.rtl, args.work, args.jobs))
        except (SetupError, ValueError, OSError) as error:
            print(f"{test}: ERROR {error}")
            return 2
        passed = check.report() and passed
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
