"""Short-frame streams with link faults written into the words, and what the rules make of them."""

import numpy as np

import rules
from conftest import CASES
from spume import fixed, link, scene
from spume.channel import Channel

LIVE, LOST, BLACK, NO_RATIO, CHECK = 1, 2, 4, 8, 16
EXPOSURES = "LMS"
WIDTH = 1280

_rendered = {}


class Stream:
    """The short_clean scene as lane words, with a copy to damage."""

    def __init__(self, frames=4):
        case = scene.load_case(CASES / "short_clean.json")
        case["frames"] = frames
        scene.check_case(case)
        if frames not in _rendered:
            _rendered[frames] = scene.render(case)[0]
        self.case = case
        self.height = case["height"]
        self.frame_rows = case["frame_rows"]
        self.codes = _rendered[frames]
        self.order = scene.schedule(case)
        self.clean, self.starts = scene.render_lines(case, self.codes, self.order)
        self.words = self.clean.copy()
        self.moved = {}

    # line lookup
    def index(self, frame, row, exposure):
        exposure = EXPOSURES.index(exposure)
        hit = np.nonzero((self.order[:, 1] == exposure) & (self.order[:, 2] == frame) & (self.order[:, 3] == row))[0]
        assert hit.size == 1, (frame, row, exposure)
        return int(hit[0])

    def start(self, frame, row, exposure):
        number = self.index(frame, row, exposure)
        return self.moved.get(number, int(self.starts[number]))

    def block(self, frame, row, exposure):
        start = self.start(frame, row, exposure)
        return self.words[start:start + link.LINE_WORDS].astype(np.int64)

    def following(self, frame, row, exposure, wanted="S"):
        """Return (frame, row) of the first line of an exposure after the given line."""
        for number in range(self.index(frame, row, exposure) + 1, len(self.order)):
            _, e, f, r = self.order[number]
            if EXPOSURES[e] == wanted:
                return int(f), int(r)
        raise AssertionError("no such line")

    # faults
    def stop_sending(self, frame, row, exposure, word):
        """Idle words from line word `word` to the end of the line, the clock running on."""
        start = self.start(frame, row, exposure)
        self.words[start + word:start + link.LINE_WORDS] = link.IDLE

    def idle_words(self, frame, row, exposure, first, last):
        start = self.start(frame, row, exposure)
        self.words[start + first:start + last + 1] = link.IDLE

    def pixel_run(self, frame, row, exposure, first, last):
        """Make active words first .. last 0x040 on every lane, as a sensor may send them."""
        start = self.start(frame, row, exposure)
        self.words[start + link.WORD_ACTIVE + first:start + link.WORD_ACTIVE + last + 1] = 0x040
        active = self.words[start + link.WORD_ACTIVE:start + link.WORD_END_PREAMBLE].astype(np.int64)
        self.words[start + link.WORD_CHECK] = [rules.check(total) for total in active.sum(axis=0)]

    def start_early(self, frame, row, exposure, word):
        """Let the next line start at line word `word`, the line after it keeping its time."""
        number = self.index(frame, row, exposure)
        start, following = int(self.starts[number]), int(self.starts[number + 1])
        moved = self.words[following:following + link.LINE_WORDS].copy()
        self.words[start + word:following + link.LINE_WORDS] = link.IDLE
        self.words[start + word:start + word + link.LINE_WORDS] = moved
        self.moved[number + 1] = start + word

    def damage(self, frame, row, exposure, word, lane, bits):
        start = self.start(frame, row, exposure)
        for bit in bits:
            self.words[start + word, lane] ^= 1 << bit

    def silence(self, lanes, begin, end=None):
        first = self.start(*begin)
        last = self.start(*end) if end else len(self.words)
        self.words[first:last, lanes] = 0

    # model
    def run(self):
        channel = Channel({"active_rows": self.height, "frame_rows": self.frame_rows})
        frames, metadata = channel.run(self.words, {"pauses": []})
        return [np.asarray(frame, np.int64) for frame in frames], metadata

    def picture(self, frame, substituted, g_nodes):
        """Return the expected output rows of a merged frame: lines as received, rows substituted
        from their first missing pixel with row r - 2 (code 0 in rows 0 and 1)."""
        exposures = []
        for exposure in EXPOSURES:
            lines = [link.line_pixels(self.block(frame, r, exposure)) for r in range(self.height)]
            exposures.append(np.array(lines, np.int64))
        params = fixed.default_params()
        rho_m, rho_s = scene.frame_ratios(self.case, frame)
        codes = fixed.merge_pixels(*exposures, rho_m, rho_s, params["response"], params["knee_t0"],
                                   params["knee_shift"])
        for row, column in sorted(substituted.items()):
            codes[row, column:] = codes[row - 2, column:] if row >= 2 else 0
        return fixed.process_codes(codes, params, np.asarray(g_nodes))[0]


# line rules, restated from the specification
def voted(lane_words):
    """Return the data value that at least four lanes decode as valid, or None."""
    values = [data for data, result in (rules.decode(int(w)) for w in lane_words) if result != "detected"]
    return next((value for value in set(values) if values.count(value) >= 4), None)


def usable_start(data):
    return data is not None and data & 0x43 == 0x40 and (data >> 4) & 3 != 3


def framed(block):
    tag = voted(block[link.WORD_TAG])
    return usable_start(voted(block[link.WORD_SAV])) and tag is not None and 1 <= tag <= 120


def complete(block):
    start, end = voted(block[link.WORD_SAV]), voted(block[link.WORD_EAV])
    return (framed(block) and end is not None and end & 0x43 == 0x42 and (end >> 4) & 3 != 3
            and (end >> 4) & 3 == (start >> 4) & 3)


def good_words(block, end=link.WORD_END_PREAMBLE):
    active = block[link.WORD_ACTIVE:end]
    return ((active >= 0x001) & (active <= 0xFFE)).all(axis=1) & ~(active == 0x040).all(axis=1)


def first_missing(block, end=link.WORD_END_PREAMBLE):
    """First pixel of a framed line that the merge may not use, 1280 when there is none."""
    if complete(block) and end == link.WORD_END_PREAMBLE:
        return WIDTH
    good = np.nonzero(good_words(block, end))[0]
    n = int(good[-1]) + 1 if good.size else 0
    return min(6 * n, WIDTH)


def code_counts(block):
    """Return (corrected, detected) lane words over the start code, row tag and end code."""
    results = [rules.decode(int(w))[1] for index in (link.WORD_SAV, link.WORD_TAG, link.WORD_EAV)
               for w in block[index]]
    return results.count("corrected"), results.count("detected")


def assert_frames(stream, frames, metadata, plans, sent=None):
    """Check sent frames against plans {sensor frame: {"subst": {row: column}, "check", "corrected",
    "detected", "inserted"}}; every frame must be live and all counts not planned must be 0."""
    height = stream.height
    sent = list(range(stream.case["frames"])) if sent is None else sent
    assert len(frames) == len(sent), f"{len(frames)} frames sent, expected {len(sent)}"
    for number, (frame, sensor) in enumerate(zip(frames, sent)):
        plan = plans.get(sensor, {})
        line = frame[height]
        where = f"frame {number}"
        subst = dict(plan.get("subst", {}))
        rows = sorted(subst)
        assert (line[2], line[3]) == (len(rows), rows[0] if rows else 0xFFF), \
            f"{where}: {line[2]} substituted rows from {line[3]}, expected {rows}"
        counts = [plan.get(name, 0) for name in ("corrected", "detected", "check", "inserted")]
        assert list(line[5:9]) == counts, f"{where}: counters {list(line[5:9])}, expected {counts}"
        flags = LIVE | (CHECK if plan.get("check") else 0)
        assert line[4] == flags, f"{where}: state {line[4]:#x}, expected {flags:#x}"
        assert line[15] == link.frame_tag(sensor), f"{where}: frame tag {line[15]}, expected sensor frame {sensor}"
        expected = stream.picture(sensor, subst, metadata[number]["g_nodes"])
        wrong = np.argwhere(frame[:height] != expected)
        assert wrong.size == 0, f"{where}: {len(wrong)} pixels differ, first at row {wrong[0][0]} column {wrong[0][1]}"
