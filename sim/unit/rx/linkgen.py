"""Sensor lane streams for the receiver testbench, and the bench runner."""

import os
import subprocess
from pathlib import Path

import numpy as np

from spume import channel, link

ROOT = Path(__file__).resolve().parents[3]
BUILD = Path(os.environ.get("RX_BUILD", ROOT / "build" / "rx2"))
BENCH = Path(os.environ.get("RX_BENCH", BUILD / "obj" / "Vrx_bench"))

RING_WORDS = 427
CTRL_RESET = 1 << 24
CTRL_LOST = 1 << 25
CTRL_STOPPED = 1 << 26


def ratios(frame):
    """Exposure ratios of sensor frame `frame`, different every frame."""
    rho_m = 16 + (frame * 53) % 300
    return rho_m, rho_m + 200 + (frame * 7) % 100


def pixels(frame, row, exposure):
    """The 1280 pixels of one active line."""
    rng = np.random.default_rng([frame % 1000, row, exposure, 7])
    return rng.integers(1, 0xFFF, size=link.WIDTH, dtype=np.int64)


def ring_words(pix):
    """The 427 ring words of a line of pixels, fill words included."""
    padded = np.full(RING_WORDS * 3, link.FILL, np.int64)
    padded[:link.WIDTH] = pix
    p = padded.reshape(RING_WORDS, 3)
    return p[:, 0] | (p[:, 1] << 12) | (p[:, 2] << 24)


class Sensor:
    """A sensor's line sequence: slot s carries L(s - k_L), M(s - k_M), S(s - k_S)."""

    def __init__(self, active, frame_rows, skew=(0, 1, 2), packets=True):
        self.active = active
        self.frame_rows = frame_rows
        self.skew = skew
        self.packets = packets

    def line(self, slot, exposure):
        g = slot - self.skew[exposure]
        frame, row = divmod(g, self.frame_rows)
        v = row >= self.active
        f = row == 0
        meta = dict(slot=slot, exposure=exposure, frame=frame, row=row, v=int(v), f=int(f))
        if v:
            packet = None
            if self.packets:
                packet = (frame + 1,) + ratios(frame + 1)
            words = link.build_line(None, exposure, row, v, f, packet)
            meta["pixels"] = None
        else:
            pix = pixels(frame, row, exposure)
            words = link.build_line(pix, exposure, row, v, f)
            meta["pixels"] = pix
        return words.astype(np.int64), meta

    def build(self, first_slot, slots, lengths=None):
        """Return (words (n, 6), lines) for `slots` row slots from `first_slot`.

        lengths maps (slot, exposure) to a line length other than 275 words: the
        line is cut there, or idle words are added after it.
        """
        lengths = lengths or {}
        blocks = []
        lines = []
        start = 0
        for slot in range(first_slot, first_slot + slots):
            for exposure in range(3):
                words, meta = self.line(slot, exposure)
                length = lengths.get((slot, exposure), link.LINE_WORDS)
                if length > len(words):
                    words = np.concatenate([words, np.full((length - len(words), link.LANES), link.IDLE)])
                meta["word"] = start
                blocks.append(words[:length])
                lines.append(meta)
                start += length
        return np.concatenate(blocks), lines


def find_line(lines, slot, exposure):
    for index, meta in enumerate(lines):
        if meta["slot"] == slot and meta["exposure"] == exposure:
            return index, meta
    raise KeyError((slot, exposure))


def word_index(lines, slot, exposure, position):
    return find_line(lines, slot, exposure)[1]["word"] + position


def flip(words, index, lanes, mask):
    """XOR `mask` into word `index` of the given lanes."""
    for lane in lanes:
        words[index, lane] ^= mask


def serialize(words, lead_bits):
    """Nibble stream (one 24-bit value per sclk cycle) of lane words.

    Lane l is preceded by lead_bits[l] filler bits, which sets both its bit
    offset and its skew against the other lanes.
    """
    words = np.asarray(words, np.int64)
    shifts = np.arange(11, -1, -1)
    streams = []
    for lane in range(link.LANES):
        bits = ((words[:, lane, None] >> shifts) & 1).reshape(-1)
        filler = np.arange(lead_bits[lane]) & 1
        streams.append(np.concatenate([filler, bits]))
    length = max(len(s) for s in streams)
    length = (length + 3) // 4 * 4
    nibbles = np.zeros(length // 4, np.int64)
    for lane, s in enumerate(streams):
        padded = np.concatenate([s, np.arange(length - len(s)) & 1])
        quads = padded.reshape(-1, 4)
        value = (quads[:, 0] << 3) | (quads[:, 1] << 2) | (quads[:, 2] << 1) | quads[:, 3]
        nibbles |= value << (4 * lane)
    return nibbles


def word_cycle(word, lead_bits):
    """Stimulus cycle (within its segment) at which a word is complete on every lane."""
    end_bit = (word + 1) * 12 + max(lead_bits)
    return (end_bit + 3) // 4


def tag_cycle(lines, index, lead_bits):
    """Stimulus cycle (within its segment) at which the row tag of a line is complete on every lane."""
    return word_cycle(lines[index]["word"] + link.WORD_TAG, lead_bits)


class Stimulus:
    """The sclk-cycle stream fed to the bench, built from segments."""

    def __init__(self):
        self.parts = []
        self.length = 0

    def add(self, values):
        values = np.asarray(values, np.uint32)
        start = self.length
        self.parts.append(values)
        self.length += len(values)
        return start

    def reset(self, cycles, lost=False):
        ctrl = CTRL_RESET | (CTRL_LOST if lost else 0)
        return self.add(np.full(cycles, ctrl, np.uint32))

    def stopped(self, cycles):
        return self.add(np.full(cycles, CTRL_RESET | CTRL_LOST | CTRL_STOPPED, np.uint32))

    def data(self, nibbles):
        return self.add(np.asarray(nibbles, np.uint32) & 0xFFFFFF)

    def array(self):
        return np.concatenate(self.parts).astype("<u4")


def ensure_bench():
    if "RX_BENCH" not in os.environ:
        subprocess.run(["make", "-s", "bench"], cwd=Path(__file__).parent, check=True)
    if not BENCH.exists():
        raise FileNotFoundError(f"bench binary {BENCH} is missing")


def run(stimulus, workdir, name, period=2200, window=32, active=8, frame=14, ppm=0.0, counts=False):
    """Run the bench on a stimulus and return the parsed log."""
    workdir = Path(workdir)
    workdir.mkdir(parents=True, exist_ok=True)
    stim_path = workdir / f"{name}.stim"
    log_path = workdir / f"{name}.log"
    stimulus.array().tofile(stim_path)
    subprocess.run([str(BENCH), "--stim", str(stim_path), "--log", str(log_path),
                    "--period", str(period), "--window", str(window),
                    "--active", str(active), "--frame", str(frame), "--ppm", str(ppm),
                    "--counts", str(int(counts))],
                   check=True, timeout=600)
    return parse(log_path)


def decode_info(value):
    """Fields of a line event payload: a start event at the row tag or an end event at the check word."""
    if value & 1:
        return dict(end=1, corr=(value >> 1) & 0x1F, fatal=(value >> 6) & 0x1F,
                    check=(value >> 11) & 1, packet=(value >> 12) & 1,
                    ratio_tag=(value >> 13) & 0x7F, rho_m=(value >> 20) & 0xFFF,
                    rho_s=(value >> 32) & 0xFFF, good=(value >> 44) & 0xFF)
    return dict(end=0, exposure=(value >> 1) & 3, code_ok=(value >> 3) & 1, v=(value >> 4) & 1,
                f=(value >> 5) & 1, tag_ok=(value >> 6) & 1, tag=(value >> 7) & 0x7F,
                slot=(value >> 14) & 7, restart=(value >> 17) & 1)


def gray_to_binary(gray):
    value = 0
    while gray:
        value ^= gray
        gray >>= 1
    return value


PASS_FIELDS = ("sy", "sc", "t", "frame_start", "subst", "live", "lost", "rho_m", "rho_s",
               "ratio_tag", "frame_number", "inserted", "corr", "fatal", "check", "loss",
               "no_ratio", "lost_flag", "limit")


def parse(path):
    """Parse a bench log; any line the parser does not know fails the run."""
    log = dict(events=[], ends=[], writes=[], passes=[], reads=[], lost=[], lanes=[], counts=[], end=None,
               errors=[])
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            kind = fields[0]
            if kind == "E":
                info = decode_info(int(fields[3], 16))
                info.update(sc=int(fields[1]), sy=int(fields[2]))
                log["ends" if info["end"] else "events"].append(info)
            elif kind == "W":
                log["writes"].append(tuple(int(x) for x in fields[1:5]) + (int(fields[5], 16),))
            elif kind == "P":
                log["passes"].append(dict(zip(PASS_FIELDS, (int(x) for x in fields[1:]))))
            elif kind == "R":
                words = [np.array([int(h[i:i + 9], 16) for i in range(0, len(h), 9)], np.int64)
                         for h in fields[5:8]]
                log["reads"].append(dict(sy=int(fields[1]), t=int(fields[2]),
                                         overtakes=int(fields[3]), missing=int(fields[4]),
                                         l=words[0], m=words[1], s=words[2]))
            elif kind == "L":
                log["lost"].append((int(fields[1]), int(fields[2]), int(fields[3])))
            elif kind == "N":
                log["lanes"].append((int(fields[1]), int(fields[2]), int(fields[3])))
            elif kind == "C":
                log["counts"].append((int(fields[1]), gray_to_binary(int(fields[2], 16)), int(fields[3])))
            elif kind == "Q":
                log["errors"].append(line.strip())
            elif kind == "END":
                log["end"] = (int(fields[1]), int(fields[2]))
            else:
                raise ValueError(f"{path}: unknown log line {line!r}")
    if log["end"] is None:
        raise ValueError(f"{path}: log has no END line")
    return log


# streams of the model's test cases

CASES = ROOT / "tests" / "cases"
SCLK_PER_WORD = 3
SCLK_PER_MICROSECOND = 111.375


def case_stream(name):
    """Generate a short case of the model's scene generator (cached) and return (words, meta)."""
    from spume import scene
    out = BUILD / "cases" / name
    scene.build(CASES / f"short_{name}.json", out)
    return link.read_stream(out / "stream.bin")


# The clock monitor releases the sensor clock domain about 4,608 to 4,615 word
# times after the clock returns. The bench uses the model's single figure.
def case_stimulus(words, meta, lead_bits, loss_us=2.0, qualify_words=channel.QUALIFY_WORDS):
    """Stimulus of a case stream with its sensor clock pauses.

    A pause stops sclk on all lanes at once. From loss_us into the pause the
    clock monitor reports the clock lost and holds the receiver in reset, and
    it keeps doing so for the first qualify_words words after the clock returns.
    """
    nibbles = serialize(words, lead_bits).astype(np.uint32)
    stimulus = Stimulus()
    stimulus.reset(60)
    base = stimulus.length
    cuts = []
    done = 0
    for pause in sorted(meta.get("pauses", []), key=lambda p: p["at"]):
        cut = (int(pause["at"]) * 12 + max(lead_bits)) // 4
        stimulus.data(nibbles[done:cut])
        stopped = int(round(pause["word_times"] * SCLK_PER_WORD))
        lost_after = int(round(loss_us * SCLK_PER_MICROSECOND))
        if stopped <= lost_after:
            stimulus.add(np.full(stopped, CTRL_STOPPED, np.uint32))
            tail = 0
        else:
            stimulus.add(np.full(lost_after, CTRL_STOPPED, np.uint32))
            stimulus.add(np.full(stopped - lost_after, CTRL_STOPPED | CTRL_RESET | CTRL_LOST, np.uint32))
            tail = SCLK_PER_WORD * qualify_words
        held = nibbles[cut:cut + tail] | np.uint32(CTRL_RESET | CTRL_LOST)
        stimulus.add(held)
        cuts.append((cut, stopped))
        done = cut + len(held)
    stimulus.data(nibbles[done:])

    def shift(cycle):
        return sum(stopped for cut, stopped in cuts if cycle - base >= cut)
    return stimulus, base, shift
