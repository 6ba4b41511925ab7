"""Checks one top-level run against the channel model: every pixel, line and status line."""

import argparse
import json
import math
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

import bench
import check_flywheel
import check_link
import check_probe
import check_rings
import release_frames
from bench import PIX_PS, SLOT_PS, SYS_PS, WORD_PS, link, tables

MATCH_SLOTS = 0.5
SEARCH_COLUMNS = 30
RESET_MARGIN_PS = 3e6
LOSS_WORDS = 2.0 * link.SLOT_WORDS / 22.2222
STATUS_LIVE, STATUS_LOST, STATUS_BLACK = 1, 2, 4
REPORTED = 8
REGISTERS = ["FRAME_COUNT", "ANCHOR_LO", "ANCHOR_MID", "ANCHOR_HI", "ERR_CODE", "ERR_FATAL", "ERR_CHECK",
             "SUBST_ROWS"]
# A read's snapshot is taken when its address is complete, 11 SCLK half periods after CS falls,
# and crosses back within 7 reg cycles.
SNAPSHOT_PS = 11 * bench.QSPI_HALF_PS + 0.15e6
STATUS_WORDS = ["frame number low", "frame number high", "substituted rows", "first substituted row", "state",
                "corrected codes", "detected codes", "check failures", "inserted ticks", "loss events",
                "A_lo", "A_mid", "A_hi", "rho_M", "rho_S", "frame tag"]


class ParseError(ValueError):
    pass


# harness files
@dataclass
class Captured:
    index: int
    ps: float
    state: str
    live: int
    faults: str
    lines: list = field(default_factory=list)
    line_ps: list = field(default_factory=list)
    delays: list = field(default_factory=list)


FRAME_RE = re.compile(r"frame (\d+) cycle (-?\d+) ps ([\d.]+) lines (\d+) state (ok|cut|bad|open) live ([01]) faults (\S+)$")
LINE_RE = re.compile(r"line (\d+) cycle (-?\d+) ps ([\d.]+) length (\d+) slot (-?\d+) delay (\S+) latency (\S+) counted ([01])$")
END_RE = re.compile(r"end frames (\d+)$")


def parse_port(run_dir, n):
    """Return the captured frames of port n; any unknown or missing part raises ParseError."""
    text_path = Path(run_dir) / f"port{n}.txt"
    data_path = Path(run_dir) / f"port{n}.bin"
    if not text_path.exists() or not data_path.exists():
        raise ParseError(f"port {n}: capture file missing")
    data = np.fromfile(data_path, dtype="<u2")
    frames, offset, ended = [], 0, None
    for number, text in enumerate(text_path.read_text().splitlines(), start=1):
        if ended is not None:
            raise ParseError(f"port{n}.txt:{number}: text after the end line")
        if match := FRAME_RE.match(text):
            index, _, ps, count, state, live, faults = match.groups()
            frames.append(Captured(int(index), float(ps), state, int(live), faults))
            frames[-1].expected_lines = int(count)
        elif match := LINE_RE.match(text):
            if not frames:
                raise ParseError(f"port{n}.txt:{number}: line before any frame")
            length = int(match.group(4))
            if offset + length > data.size:
                raise ParseError(f"port{n}.bin: shorter than its index")
            frames[-1].lines.append(data[offset:offset + length].copy())
            frames[-1].line_ps.append(float(match.group(3)))
            if match.group(8) == "1":
                frames[-1].delays.append((float(match.group(6)), float(match.group(7))))
            offset += length
        elif match := END_RE.match(text):
            ended = int(match.group(1))
        else:
            raise ParseError(f"port{n}.txt:{number}: cannot parse {text[:60]!r}")
    if ended is None:
        raise ParseError(f"port{n}.txt: no end line, the capture is truncated")
    if ended != len(frames) or offset != data.size:
        raise ParseError(f"port{n}: index and data disagree ({ended} frames, {data.size - offset} words left over)")
    for frame in frames:
        if len(frame.lines) != frame.expected_lines or [f.index for f in frames] != list(range(len(frames))):
            raise ParseError(f"port{n}: frame {frame.index} line count disagrees with its header")
    return frames


SUMMARY_PATTERNS = [
    re.compile(r"sim end_ps \S+ evals \d+ pix_cycles \d+ finish [01]$"),
    re.compile(r"sensor (\d) t0_ps (\S+) period_ps (\S+) c0 (\d+) words (\d+)$"),
    re.compile(r"port (\d) reset_window (\S+) (\S+)$"),
    re.compile(r"port (\d) frames \d+ ok \d+ cut \d+ bad \d+ lv_outside_fv \d+ excused \d+ first_outside_ps \S+ (PASS|FAIL)$"),
    re.compile(r"port (\d) delay lines (\d+) delay_pix (\S+) (\S+) slots (\S+) (\S+) latency_pix (\S+) (\S+) spread (\S+) (PASS|FAIL)$"),
    re.compile(r"host ops \d+ of \d+ contention \d+ (PASS|FAIL)$"),
    re.compile(r"done (PASS|FAIL)$"),
    re.compile(r"probe (\d) absent$"),
    re.compile(r"probe (\d) passes (\d+) reads (\d+) unwritten (\d+) fired (\d+) (PASS|FAIL)$"),
    re.compile(r"snapshot (\d) absent$"),
    re.compile(r"snapshot (\d) frame_count (\d+) anchors (\d+) active (\d+) split (\d+) away (\d+) "
               r"active_away (\d+) (PASS|FAIL)$"),
]


def planned_end(run_dir):
    """End time of the simulation as planned in harness.cfg. The harness runs to it, and a run
    that stops earlier fails on its own summary line."""
    path = Path(run_dir) / "harness.cfg"
    if not path.exists():
        raise ParseError("harness.cfg missing")
    for text in path.read_text().splitlines():
        if text.startswith("end_ps "):
            try:
                return float(text.split()[1])
            except (IndexError, ValueError):
                break
    raise ParseError("harness.cfg has no end_ps line")


def parse_summary(run_dir):
    path = Path(run_dir) / "summary.txt"
    if not path.exists():
        raise ParseError("summary.txt missing: the harness did not finish")
    result = {"t0": {}, "period": {}, "windows": {n: [] for n in range(4)}, "lines": [], "delay": {}, "done": None,
              "probe": {}, "snapshot": {}}
    for number, text in enumerate(path.read_text().splitlines(), start=1):
        kind = next((i for i, pattern in enumerate(SUMMARY_PATTERNS) if pattern.match(text)), None)
        if kind is None:
            raise ParseError(f"summary.txt:{number}: cannot parse {text[:60]!r}")
        match = SUMMARY_PATTERNS[kind].match(text)
        result["lines"].append(text)
        if kind == 1:
            result["t0"][int(match.group(1))] = float(match.group(2))
            result["period"][int(match.group(1))] = float(match.group(3))
        elif kind == 2:
            end = float(match.group(3))
            result["windows"][int(match.group(1))].append((float(match.group(2)), math.inf if end < 0 else end))
        elif kind == 4:
            values = match.groups()
            result["delay"][int(values[0])] = {
                "lines": int(values[1]), "delay_pix": (float(values[2]), float(values[3])),
                "slots": (float(values[4]), float(values[5])), "latency_pix": (float(values[6]), float(values[7])),
                "spread": float(values[8]), "verdict": values[9]}
        elif kind == 6:
            result["done"] = match.group(1)
        elif kind == 7:
            result["probe"][int(match.group(1))] = None
        elif kind == 8:
            values = [int(v) for v in match.groups()[1:5]]
            result["probe"][int(match.group(1))] = dict(zip(("passes", "reads", "unwritten", "fired"), values))
        elif kind == 9:
            result["snapshot"][int(match.group(1))] = None
        elif kind == 10:
            values = [int(v) for v in match.groups()[1:7]]
            result["snapshot"][int(match.group(1))] = dict(zip(
                ("frame_count", "anchors", "active", "split", "away", "active_away"), values))
    if result["done"] is None:
        raise ParseError("summary.txt has no done line")
    return result


PASS_RE = re.compile(r"pass (\d) ps (\S+) row (\d+) live ([01]) first (-?\d+) count (\d+) reads (\d+) unwritten (\d+)$")
FIRED_RE = re.compile(r"fired (\d) ps (\S+) row (\d+) column (\d+)$")


def parse_probe(run_dir):
    """Merged rows reported by the channel probe, per port, in time order."""
    path = Path(run_dir) / "probe.txt"
    if not path.exists():
        raise ParseError("probe.txt missing")
    passes = {n: [] for n in range(4)}
    for number, text in enumerate(path.read_text().splitlines(), start=1):
        if match := PASS_RE.match(text):
            n, ps, row, live, first, count, reads, unwritten = match.groups()
            passes[int(n)].append({"ps": float(ps), "row": int(row), "live": live == "1", "first": int(first),
                                   "count": int(count), "reads": int(reads), "unwritten": int(unwritten)})
        elif not FIRED_RE.match(text):
            raise ParseError(f"probe.txt:{number}: cannot parse {text[:60]!r}")
    return passes


WRITE_RE = re.compile(r"write start (\S+) end (\S+) addr (0x[0-9a-f]{4})((?: 0x[0-9a-f]{4}@\S+)+)$")
READ_RE = re.compile(r"read start (\S+) end (\S+) addr (0x[0-9a-f]{4}) label (\S+) driven ([01]) values((?: 0x[0-9a-f]{4})+)$")
PIN_RE = re.compile(r"pin (rst|lock) ([01]) at (\S+)$")


def parse_host(run_dir):
    path = Path(run_dir) / "host.txt"
    if not path.exists():
        raise ParseError("host.txt missing")
    writes, reads = [], {}
    for number, text in enumerate(path.read_text().splitlines(), start=1):
        if match := WRITE_RE.match(text):
            start, end, addr, words = match.groups()
            for i, item in enumerate(words.split()):
                value, at = item.split("@")
                writes.append({"addr": int(addr, 16) + i, "value": int(value, 16), "at": float(at),
                               "start": float(start)})
        elif match := READ_RE.match(text):
            start, end, addr, label, driven, values = match.groups()
            reads[label] = {"addr": int(addr, 16), "start": float(start), "end": float(end),
                            "driven": driven == "1", "values": [int(v, 16) for v in values.split()]}
        elif not PIN_RE.match(text):
            raise ParseError(f"host.txt:{number}: cannot parse {text[:60]!r}")
    return writes, reads


# expected frames
@dataclass
class Expected:
    label: str
    number: int
    start_ps: float
    frame: np.ndarray
    kind: str
    required: bool = True
    may_cut: bool = False
    meta: dict = None
    whole_due: bool = True
    source: int = None


def black_frame(number, losses, height):
    frame = np.zeros((height + 1, link.WIDTH), np.uint16)
    status = frame[height]
    status[0], status[1] = number & 0xFFF, (number >> 12) & 0xFFF
    status[3] = 0xFFF
    status[4] = STATUS_LOST | STATUS_BLACK
    status[9] = min(losses, 4095)
    status[10:13] = bench.initial_anchors()
    return frame


def stream_time_ps(t0, model, time):
    return t0 + (model.base + time) * WORD_PS


def pause_rows(sensor, model, latency_pix):
    """Rows whose S line holds a short clock pause in its active words, with a column estimate
    of where the merge would overtake the ring writer. The receiver latency comes from the
    measured delay of clean lines, less the pass start and the crossing into pix."""
    lines = np.load(Path(sensor["case_dir"]) / "lines.npy")
    meta = model.meta
    result = []
    for pause in meta.get("pauses", []):
        at, length = int(pause["at"]), float(pause["word_times"])
        if length >= LOSS_WORDS:
            continue
        for start, slot, exposure, frame, row in lines:
            if exposure != link.EXPOSURE_S or not start <= at < start + link.WORD_END_PREAMBLE:
                continue
            drift = float(meta["drift_ppm"])
            event = max(4, round((latency_pix * PIX_PS - 16 * SYS_PS - 4 * PIX_PS) / WORD_PS))
            tick = bench.word_time(meta, drift, start + event)
            estimate = link.WIDTH
            for j in range(427):
                read = tick + (16 + 3 * j) * SYS_PS / WORD_PS
                word = start + link.WORD_ACTIVE + (3 * j + 2) // 6 + 1 + event - link.WORD_TAG
                visible = bench.word_time(meta, drift, word) + 4 * SYS_PS / WORD_PS
                if read < visible:
                    estimate = 3 * j
                    break
            result.append((int(start), int(frame), int(row), estimate))
    return result


def line_extent(words, start):
    """Pixel count of the framed line starting at word `start` by the cut-line rule: 1,280 when
    its end code is usable, else six for every active word up to the last good one."""
    last_good = -1
    for k in range(link.ACTIVE_WORDS):
        at = start + link.WORD_ACTIVE + k
        if at + 2 < len(words) and np.sum((words[at] == 0xFFF) & (words[at + 1] == 0) & (words[at + 2] == 0)) >= 4:
            return min(link.LANES * (last_good + 1), link.WIDTH)
        group = words[at]
        if np.all((group >= 0x001) & (group <= 0xFFE)) and not np.all(group == link.IDLE):
            last_good = k
    sav = bench.channel.vote_protected(words[start + link.WORD_SAV][None, :])[0][0]
    eav = bench.channel.vote_protected(words[start + link.WORD_EAV][None, :])[0][0]
    if eav >= 0 and link.code_is_wellformed(int(eav)) and eav & 2 and (eav ^ sav) & 0x30 == 0:
        return link.WIDTH
    return min(link.LANES * (last_good + 1), link.WIDTH)


def cut_rows(case_dir, meta, height):
    """{(frame, row): {exposure: pixel count}} of the active rows whose lines a fault cuts after
    the row tag, so that the line is framed but may be cut."""
    cuts = [(change["line"], int(change["after_word"])) for applied in meta.get("faults", [])
            if applied["fault"]["kind"] in ("line_truncated", "line_missing", "line_cut_early")
            for change in applied["changes"]]
    cuts = [line for line, after in cuts if after > link.WORD_TAG]
    if not cuts:
        return {}
    words, _ = link.read_stream(Path(case_dir) / "stream.bin")
    lines = np.load(Path(case_dir) / "lines.npy")
    rows = {}
    for number in cuts:
        start, _, exposure, frame, row = (int(v) for v in lines[number])
        if row < height:
            rows.setdefault((frame, row), {})[link.EXPOSURE_NAMES[exposure]] = line_extent(words, start)
    return rows


def format_counts(counts):
    return ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))


def record_number(model, s_start):
    """Output frame number and row of the record that merged the S line starting at s_start."""
    number = 0
    for record in sorted(model.records, key=lambda r: r.start):
        if not record.output:
            continue
        for row, info in record.rows.items():
            if info[3] is not None and int(model.lines.start[info[3]]) == s_start:
                return number, row
        number += 1
    return None, None


# comparison
def compare(expected, lines, height, prefix=False):
    """Return (mismatch count, first mismatches) of captured lines against an expected frame."""
    count, first = 0, []
    for row, got in enumerate(lines):
        if row > height:
            count += len(got)
            first.append((row, 0, None, None))
            continue
        want = expected[row, :len(got)] if prefix else expected[row]
        if not prefix and len(got) != link.WIDTH:
            count += abs(link.WIDTH - len(got)) + 1
            first.append((row, min(len(got), link.WIDTH), None, len(got)))
            continue
        bad = np.nonzero(want != got[:len(want)])[0]
        count += bad.size
        for column in bad[:REPORTED - len(first)]:
            first.append((row, int(column), int(want[column]), int(got[column])))
    return count, first[:REPORTED]


def adjusted(frame, offset_number, offset_losses, height):
    frame = frame.copy()
    status = frame[height]
    number = int(status[0]) | (int(status[1]) << 12)
    number += offset_number
    status[0], status[1] = number & 0xFFF, (number >> 12) & 0xFFF
    status[9] = min(int(status[9]) + offset_losses, 4095)
    return frame


class Checker:
    def __init__(self, run_dir):
        self.run_dir = Path(run_dir)
        self.cfg = json.loads((self.run_dir / "run.json").read_text())
        self.height = self.cfg["height"]
        self.failures = []
        self.notes = []
        self.results = {}
        self._captured = {}
        self._powerup = {}
        self._models = {}
        self._true_counts = {}

    def fail(self, text):
        self.failures.append(text)

    def note(self, text):
        self.notes.append(text)

    def run(self):
        try:
            self.summary = parse_summary(self.run_dir)
            self.writes, self.reads = parse_host(self.run_dir)
            self.end_ps = planned_end(self.run_dir)
        except ParseError as error:
            self.fail(str(error))
            return self.finish()
        for text in self.summary["lines"]:
            if text.endswith("FAIL"):
                self.fail(f"harness: {text}")
        self.check_probe()
        self.check_snapshot()
        self.check_reads()
        for n, sensor in enumerate(self.cfg["sensors"]):
            if sensor is None:
                continue
            try:
                self.check_port(n, sensor)
            except ParseError as error:
                self.fail(str(error))
            except Exception as error:  # a model or checker crash is a failure, never a pass
                self.fail(f"port {n}: check crashed: {type(error).__name__}: {error}")
            # The rules of the flywheel cases do not rest on the model, so they run even where
            # the comparison with the model stopped.
            try:
                check_flywheel.check_port(self, n, sensor)
            except ParseError as error:
                self.fail(str(error))
            except Exception as error:
                self.fail(f"port {n}: flywheel rule check crashed: {type(error).__name__}: {error}")
        return self.finish()

    def finish(self):
        lines = [f"run {self.cfg['name']}"]
        for n, result in sorted(self.results.items()):
            lines.append(f"  port {n} {result}")
        lines += [f"  note: {text}" for text in self.notes]
        lines += [f"  FAIL: {text}" for text in self.failures]
        lines.append(f"  verdict {'FAIL' if self.failures else 'PASS'}")
        report = "\n".join(lines) + "\n"
        (self.run_dir / "report.txt").write_text(report)
        return not self.failures, report

    def check_probe(self):
        probes = self.summary["probe"]
        if not self.cfg.get("probe"):
            self.note("the core was built without the channel probe, so the S ring assertion did not run")
            return
        for n in range(4):
            if n not in probes:
                self.fail(f"summary.txt has no probe line for channel {n}")
            elif probes[n] is None:
                self.fail(f"channel {n}: the probe was not bound in, so the S ring assertion did not run")
            elif probes[n]["passes"] == 0 or probes[n]["reads"] == 0:
                self.fail(f"channel {n}: the S ring assertion saw no read")
        if any(p and p["fired"] for p in probes.values()):
            fired = [text for text in (self.run_dir / "probe.txt").read_text().splitlines() if text.startswith("fired")]
            self.fail("S ring assertion: the merge used ring words that were not written; first: "
                      + "; ".join(fired[:4]))

    def check_snapshot(self):
        """The snapshot probe must be bound into every channel and see frame starts; its failures
        come with the first changes it logged."""
        snapshots = self.summary["snapshot"]
        if not self.cfg.get("snapshot_probe") and not any(snapshots.values()):
            self.note("the core was built without the snapshot probe, so the snapshot assertion did not run")
            return
        for n in range(4 if self.cfg.get("snapshot_probe") else 0):
            if n not in snapshots:
                self.fail(f"summary.txt has no snapshot line for channel {n}")
            elif snapshots[n] is None:
                self.fail(f"channel {n}: the snapshot probe was not bound in")
            elif snapshots[n]["frame_count"] == 0:
                self.fail(f"channel {n}: the snapshot assertion saw no FRAME_COUNT change")
        if any(s and (s["split"] or s["away"] or s["active_away"]) for s in snapshots.values()):
            path = self.run_dir / "probe_snapshot.txt"
            logged = path.read_text().splitlines() if path.exists() else ["probe_snapshot.txt missing"]
            self.fail("snapshot assertion: FRAME_COUNT, the anchors or the active set changed apart or away from a "
                      "frame start; first: " + "; ".join(logged[:3]))

    # register reads
    def read(self, label):
        item = self.reads.get(label)
        if item is None:
            self.fail(f"host read {label} did not happen")
            return None
        if not item["driven"]:
            self.fail(f"host read {label}: IO lines not driven in the data phase")
        return item["values"][0]

    def check_reads(self):
        for rule in self.cfg["expect"]:
            kind = rule["rule"]
            if kind == "value":
                value = self.read(rule["label"])
                mask = rule.get("mask", 0xFFFF)
                if value is not None and value & mask != rule["value"]:
                    self.fail(f"read {rule['label']}: 0x{value:04x} (mask 0x{mask:04x}), expected 0x{rule['value']:04x}")
            elif kind == "lane_status":
                value = self.read(rule["label"])
                if value is None:
                    continue
                down, failed = value & 0x3F, value >> 8 & 0x3F
                if value & ~0x3F3F or down != rule["down"] or failed not in rule["failed"]:
                    allowed = " or ".join(f"0x{f:02x}" for f in rule["failed"])
                    self.fail(f"read {rule['label']}: LANE_STATUS 0x{value:04x}, expected lanes down 0x{rule['down']:02x} "
                              f"and failed {allowed}")
            elif kind == "not_equal":
                value = self.read(rule["label"])
                if value is not None and value == rule["value"]:
                    self.fail(f"read {rule['label']}: 0x{value:04x}, a refused write got through")
            elif kind == "consistent_read":
                value, error = self.read(rule["label"]), self.read(rule["error"])
                if value is None or error is None:
                    continue
                refused = bool(error >> rule["bit"] & 1)
                if refused and value != 0 or not refused and value not in rule["valid"]:
                    self.fail(f"read {rule['label']} = 0x{value:04x} with ACCESS_ERROR 0x{error:04x}: outcome is neither refused nor served")
                else:
                    release = max((w["at"] for w in self.writes if w["addr"] == bench.REG_RESET_CTRL
                                   and w["at"] < self.reads[rule["label"]]["start"]), default=None)
                    address = self.reads[rule["label"]]["start"] + 11 * bench.QSPI_HALF_PS
                    gap = (address - release) / SYS_PS if release is not None else float("nan")
                    self.note(f"first read after the reset of {rule['domain']}: {'refused' if refused else 'served'} "
                              f"(0x{value:04x}), its address complete {gap:.0f} sys cycles after the release write")
            elif kind == "consistent_write":
                readback, error = self.read(rule["readback"]), self.read(rule["error"])
                if readback is None or error is None:
                    continue
                refused = bool(error >> rule["bit"] & 1)
                if refused == (readback == rule["value"]):
                    self.fail(f"write after the reset of {rule['domain']}: read back 0x{readback:04x} with ACCESS_ERROR 0x{error:04x}")
                else:
                    self.note(f"first write after the reset of {rule['domain']}: {'refused' if refused else 'taken'}")
            elif kind in ("counter", "status", "commit"):
                pass
            else:
                self.fail(f"unknown expectation {kind}")

    # ports
    def status_differences(self, want, frame, complete):
        """Differing status words by name, or an empty string."""
        if not complete and len(frame.lines) <= self.height:
            return ""
        got = frame.lines[self.height]
        if len(got) != link.WIDTH:
            return f"{len(got)} words long" if complete else ""
        expected = want[self.height]
        parts = [f"{STATUS_WORDS[i]} model {int(expected[i])} rtl {int(got[i])}"
                 for i in range(len(STATUS_WORDS)) if expected[i] != got[i]]
        rest = np.nonzero(expected[len(STATUS_WORDS):] != got[len(STATUS_WORDS):])[0]
        if rest.size:
            parts.append(f"{rest.size} words after word 15 differ")
        return "; ".join(parts)

    def expected_frames(self, n, sensor):
        cfg = self.cfg
        height = self.height
        t0 = self.summary["t0"].get(n)
        if t0 is None:
            raise ParseError(f"summary has no placement of sensor {n}")
        offset_ps = sensor["offset"] * PIX_PS
        windows = self.summary["windows"][n]
        starts = [w["at"] for w in self.writes if w["addr"] == bench.REG_RESET_CTRL and w["value"] >> n & 1]
        channel_resets = [w for w in windows if any(abs(w[0] - at) < 1.0 for at in starts)]

        models = [(bench.Model(sensor["case_dir"], sensor["drift"]), "A", None)]
        for begin, end in channel_resets:
            if math.isinf(end):
                continue
            cut = self.word_at(models[0][0], t0, end)
            models.append((bench.Model(sensor["case_dir"], sensor["drift"], cut=cut), "B", (begin, end)))

        expected = []
        for source, (model, tag, reset) in enumerate(models):
            frame_params = self.frame_params(sensor, model, t0)
            substitute = {}
            frames, metadata = model.render(frame_params, substitute)
            frames, metadata = self.search_substitution(n, sensor, model, frame_params, frames, metadata, t0)
            if tag == "A":
                self.check_visible(n, sensor, model, t0, frames)
            for frame, meta in zip(frames, metadata):
                start = stream_time_ps(t0, model, meta["start_time"]) + 5 * SLOT_PS + offset_ps
                sys_start = stream_time_ps(t0, model, meta["start_time"])
                if tag == "A" and any(sys_start > w[0] - RESET_MARGIN_PS for w in channel_resets):
                    if not any(start + (height + 1) * SLOT_PS > w[0] and sys_start < w[0] for w in channel_resets):
                        continue
                item = Expected(f"{tag}{meta['frame_number']}", meta["frame_number"], start, frame, meta["kind"], meta=meta,
                                source=source)
                end = start + height * SLOT_PS + link.WIDTH * PIX_PS
                for begin, finish in windows:
                    if end < begin - RESET_MARGIN_PS or sys_start > finish + RESET_MARGIN_PS:
                        continue
                    item.required = False
                    item.may_cut = True
                expected.append(item)
        return expected, models

    def word_at(self, model, t0, ps):
        drift = float(model.meta["drift_ppm"])
        target = (ps - t0) / WORD_PS
        low, high = 0, int(model.meta["word_times"])
        while low < high:
            middle = (low + high) // 2
            if bench.word_time(model.meta, drift, middle) < target:
                low = middle + 1
            else:
                high = middle
        return low

    def frame_params(self, sensor, model, t0, leave_out=None):
        """Parameters of every model frame from the commits of the run; `leave_out` names a
        change to skip, for the check that each change shows."""
        quiet = leave_out is not None
        changes = []
        for index, change in enumerate(sensor.get("param_changes", [])):
            write = self.write_time(change["addr"], change["value"], change.get("after", 0))
            if write is None:
                if not quiet:
                    self.fail(f"commit write 0x{change['addr']:04x} for a parameter change is missing")
                continue
            # A channel reset returns the active configuration to its reset values.
            if model.cut and write < stream_time_ps(t0, model, 0) or index == leave_out:
                continue
            params = dict(change["params"])
            if "response" in params and params["response"] == "linear":
                params["response"] = tables.linear_response_words()
            if isinstance(params.get("noise"), dict):
                params["noise"] = bench.noise_table(params["noise"])
            changes.append((write, params))
        if not changes:
            return None
        starts = [stream_time_ps(t0, model, r.start) for r in sorted(model.records, key=lambda r: r.start) if r.output]
        schedule = []
        for at, params in sorted(changes, key=lambda c: c[0]):
            first = next((i for i, s in enumerate(starts) if s > at + RESET_MARGIN_PS), len(starts))
            if any(abs(s - at) < RESET_MARGIN_PS for s in starts) and not quiet:
                self.fail(f"a commit at {at:.0f} ps falls too close to a frame start to judge")
            schedule.append((first, params))
            if not quiet:
                self.note(f"port parameters from model frame {first}: {sorted(params)}")

        def for_frame(number):
            merged = {}
            for first, params in schedule:
                if number >= first:
                    merged.update(params)
            return merged
        return for_frame

    def check_visible(self, n, sensor, model, t0, frames):
        """Each parameter change that the plan marks must alter the image of the model frames it
        names, or a core that ignored it would pass."""
        for index, change in enumerate(sensor.get("param_changes", [])):
            if not change.get("visible"):
                continue
            without, _ = model.render(self.frame_params(sensor, model, t0, leave_out=index),
                                      max_frames=max(change["visible"]) + 1)
            counts = []
            for number in change["visible"]:
                if number >= min(len(frames), len(without)):
                    self.fail(f"port {n}: the model has no frame {number} to show {sorted(change['params'])}")
                    continue
                count = int(np.count_nonzero(frames[number][:self.height] != without[number][:self.height]))
                counts.append(f"{count} pixels of frame {number}" if not counts else f"{count} of frame {number}")
                if count == 0:
                    self.fail(f"port {n}: the change of {sorted(change['params'])} leaves model frame {number} as "
                              f"it was, so the run cannot show that it was applied")
            self.note(f"port {n}: the change of {sorted(change['params'])} alters {', '.join(counts)}")

    def check_headlight(self, n, sensor):
        """The scene must hold pixels where the check fires while S is saturated and L or M is
        not, and where S would give another radiance, so that the select must reach past S.
        They are counted on the case's codes with the default tables."""
        case_dir = Path(sensor["case_dir"])
        codes = np.load(case_dir / "codes.npy").astype(np.int64)
        ratios = json.loads((case_dir / "stream.json").read_text())["ratios"]
        params = bench.fixed.default_params()
        full = bench.fixed.FULL_SCALE
        counts = {"M": 0, "L": 0}
        for frame, (long, middle, short) in enumerate(codes):
            rho_m, rho_s = ratios[frame]
            merged, _, disagree = bench.fixed.merge_check(long, middle, short, rho_m, rho_s, params["response"],
                                                          params["knee_t0"], params["knee_shift"], params["noise"], 1)
            radiance_s = (bench.fixed.resp_lookup(short, params["response"]) * rho_s + 32) >> 6
            past = disagree & (short >= full) & ((long < full) | (middle < full)) & (merged != radiance_s)
            counts["M"] += int(np.count_nonzero(past & (middle < full)))
            counts["L"] += int(np.count_nonzero(past & (middle >= full)))
        if not sum(counts.values()):
            self.fail(f"port {n}: no pixel of the case falls back past a saturated S exposure")
        self.note(f"port {n}: {counts['M']} pixels of the case fall back to M and {counts['L']} to L past a "
                  f"saturated S exposure")

    def check_release(self, n, sensor, captured):
        """A sensor with the motion check off must give the frames of release 1.0, taken from
        digests of the release model's output and not from the model of this tree."""
        path = self.cfg.get("release_frames", str(release_frames.DIGESTS))
        try:
            entry = release_frames.read_digests(path).get((self.cfg["name"], n))
        except release_frames.DigestError as error:
            self.fail(f"port {n}: release 1.0 frames: {error}")
            return
        if entry is None:
            self.fail(f"port {n}: {path} has no release 1.0 frames of run {self.cfg['name']} port {n}")
            return
        failures, equal = release_frames.compare(entry, captured, sensor, self.summary["t0"][n], self._powerup[n],
                                                 self.height)
        for text in failures:
            self.fail(f"port {n}: {text}")
        self.note(f"port {n}: {equal} of {len(entry['frames'])} frames equal to the release 1.0 frames")

    def write_time(self, addr, value, after=0):
        for write in self.writes:
            if write["addr"] == addr and write["value"] == value and write["at"] > after:
                return write["at"]
        return None

    def search_substitution(self, n, sensor, model, frame_params, frames, metadata, t0):
        """Find the column from which a row with a paused S line was substituted, by trying the
        columns around the timing estimate until the frame matches the capture."""
        latency = self.summary["delay"].get(n, {}).get("latency_pix", (math.nan,))[0]
        rows = pause_rows(sensor, model, latency) if model.meta.get("pauses") and latency == latency else []
        if not rows:
            return frames, metadata
        substitute = {}
        for s_start, _, _, estimate in rows:
            number, row = record_number(model, s_start)
            if number is None or row is None:
                continue
            target = self.captured_frame_for(n, number, metadata, model, t0)
            if target is None:
                self.note(f"port {n}: no capture to search the substitution of model frame {number} row {row}")
                continue
            # Whether the merge overtakes at all depends on latencies the specification
            # leaves open, so no substitution is a candidate as well.
            reach = SEARCH_COLUMNS
            candidates = [None] + sorted(range(max(0, estimate - reach), min(link.WIDTH, estimate + reach + 1), 3),
                                         key=lambda c: abs(c - estimate))
            found = False
            for column in candidates:
                trial = dict(substitute)
                if column is not None:
                    trial[(number, row)] = column
                trial_frames, trial_meta = model.render(frame_params, trial)
                want = self.adjust(trial_frames[number], trial_meta[number], n)
                # Only the image rows decide; the status line is compared on its own later.
                if len(target.lines) == self.height + 1 and compare(want[:self.height], target.lines[:self.height],
                                                                    self.height)[0] == 0:
                    substitute = trial
                    found = True
                    self.note(f"port {n}: model frame {number} row {row} substituted from column {column} "
                              f"(timing estimate {estimate})")
                    break
            if not found:
                self.fail(f"port {n}: model frame {number} row {row} (paused S line) matches no substitution "
                          f"column within {SEARCH_COLUMNS} of the estimate {estimate}")
        return model.render(frame_params, substitute)

    def captured_frame_for(self, n, number, metadata, model, t0):
        start = stream_time_ps(t0, model, metadata[number]["start_time"]) + 5 * SLOT_PS
        start += self.cfg["sensors"][n]["offset"] * PIX_PS
        for frame in self._captured[n]:
            if frame.line_ps and abs(frame.line_ps[0] - start) < MATCH_SLOTS * SLOT_PS:
                return frame
        return None

    def adjust(self, frame, meta, n):
        offset_number, offset_losses = self._powerup.get(n, (0, 0))
        return adjusted(frame, offset_number, offset_losses, self.height)

    def check_port(self, n, sensor):
        height = self.height
        captured = parse_port(self.run_dir, n)
        self._captured[n] = captured

        # Power-up black frames come before the model's first frame, because the model
        # starts at the stream; they are checked on their own and shift the frame numbers.
        t0 = self.summary["t0"][n]
        probe = bench.Model(sensor["case_dir"], sensor["drift"], sensor["registers"])
        never_aligns = sensor.get("never_aligns")
        # The model's black frames of a sensor that never aligns run on its own timer, whose
        # phase the port's power-up black frames need not share, so only sensor frames count.
        outputs = [r.start for r in probe.records if r.output and (r.kind == "sensor" or not never_aligns)]
        if never_aligns:
            first_ps = math.inf
            if outputs:
                self.fail(f"port {n}: the sensor never aligns, but the model gives {len(outputs)} sensor frames")
        elif outputs:
            first_ps = stream_time_ps(t0, probe, min(outputs)) + 5 * SLOT_PS + sensor["offset"] * PIX_PS
        else:
            raise ParseError(f"port {n}: the model gives no frame")
        leading = [f for f in captured if f.line_ps and f.line_ps[0] < first_ps - MATCH_SLOTS * SLOT_PS]
        # a black frame still running when the simulation ends is never judged
        if math.isinf(first_ps) and leading and leading[-1].state == "open":
            leading.pop()
        if math.isinf(first_ps):
            frames = json.loads((Path(sensor["case_dir"]) / "stream.json").read_text())["frames"]
            if len(leading) < frames:
                self.fail(f"port {n}: {len(leading)} black frames while the stream ran {frames} frames")
        losses = 0
        for number, frame in enumerate(leading):
            if frame.state != "ok":
                self.fail(f"port {n}: power-up frame {number} is {frame.state} ({frame.faults})")
                continue
            losses = int(frame.lines[height][9])
            want = black_frame(number, losses, height)
            image_count, _ = compare(want[:height], frame.lines[:height], height)
            status = self.status_differences(want, frame, True)
            if image_count:
                self.fail(f"port {n}: power-up black frame {number}: {image_count} pixels are not black")
            if status:
                self.fail(f"port {n}: power-up black frame {number} status line: {status}")
        self._powerup[n] = (len(leading), losses)

        expected, models = self.expected_frames(n, sensor) if not never_aligns else ([], [])
        self._models[n] = models
        self.end_of_run(n, sensor, expected)
        used = set()
        compared = mismatched = 0
        beyond = 0
        last_start = max((e.start_ps for e in expected), default=0)
        for frame in captured[len(leading):]:
            if frame.line_ps:
                begin = frame.line_ps[0]
            elif frame.state == "open":
                # The harness logs a line when it ends, so a frame whose first line was still
                # running at the end has no line. Its header holds the time that line began.
                begin = frame.ps
            else:
                self.fail(f"port {n}: capture frame {frame.index} has no line")
                continue
            match = [e for e in expected if abs(begin - e.start_ps) < MATCH_SLOTS * SLOT_PS]
            if not match:
                if begin > last_start + MATCH_SLOTS * SLOT_PS:
                    beyond += 1
                    continue
                self.fail(f"port {n}: capture frame {frame.index} at {begin / 1e6:.3f} us matches no model frame")
                continue
            item = match[0]
            used.add(item.label)
            if frame.state == "open":
                if item.whole_due or item.required and not frame.lines:
                    self.fail(f"port {n}: model frame {item.label} still open when the simulation ended")
                    continue
                if not frame.lines:
                    continue
                self.note(f"port {n}: model frame {item.label} runs past the end, its first {len(frame.lines)} "
                          f"lines compared")
            elif frame.state != "ok" and not item.may_cut:
                self.fail(f"port {n}: model frame {item.label} is {frame.state} ({frame.faults}) outside a reset window")
                continue
            complete = frame.state == "ok"
            offset_number, offset_losses = self._powerup[n] if item.label.startswith("A") else (0, 0)
            want = adjusted(item.frame, offset_number, offset_losses, height)
            compared += 1
            image_count, first = compare(want[:height], frame.lines[:height], height, prefix=not complete)
            status = self.status_differences(want, frame, complete)
            if image_count or status:
                mismatched += 1
            if image_count:
                where = ", ".join(f"row {r} col {c} model {w} rtl {g}" for r, c, w, g in first)
                self.fail(f"port {n}: model frame {item.label} ({item.kind}): {image_count} pixels differ; first: {where}")
            if status:
                self.fail(f"port {n}: model frame {item.label} ({item.kind}) status line: {status}")
        for item in expected:
            if item.required and item.label not in used:
                self.fail(f"port {n}: model frame {item.label} ({item.kind}) is missing from the capture")
        if sensor.get("release_frames"):
            self.check_release(n, sensor, captured[len(leading):])
        if sensor.get("headlight"):
            self.check_headlight(n, sensor)
        self.check_counters(n, sensor, expected)
        self.check_cut_lines(n, sensor, captured)
        check_link.check_port(self, n, sensor)
        check_rings.check_port(self, n, sensor)
        check_probe.check_port(self, n, sensor, expected, models)
        self.check_silent_lanes(n, sensor, captured)
        if self.cfg.get("table"):
            self.frame_table(n, captured)
        delay = self.summary["delay"].get(n, {})
        self.results[n] = (f"{sensor['name']}: {len(captured)} captured, {len(leading)} power-up black, "
                           f"{compared} compared, {mismatched} with mismatches, {len(expected)} expected, "
                           f"{beyond} after the stream; delay {delay.get('delay_pix')} pix "
                           f"({delay.get('slots')} slots), latency {delay.get('latency_pix')} over "
                           f"{delay.get('lines')} lines")

    def end_of_run(self, n, sensor, expected):
        """A model frame is required when the run lasted until its first line had ended, at the
        latest start that still matches it, and must be captured whole when its status line had
        that time too. The end is the planned one and never a time taken from the capture, so a
        frame deleted from a capture cannot excuse itself."""
        late = MATCH_SLOTS * SLOT_PS + link.WIDTH * PIX_PS
        rows = self.height * SLOT_PS / (1 + 1e-6 * float(sensor["drift"]))
        excused = []
        for item in expected:
            if item.start_ps + late > self.end_ps:
                item.required = False
                excused.append(item.label)
            item.whole_due = item.start_ps + rows + late <= self.end_ps
        if excused:
            self.note(f"port {n}: model frames {', '.join(excused)} start too late to be sent before the "
                      f"simulation ends at {self.end_ps / 1e6:.3f} us")

    # rules checked on their own, beside the model
    def stream_ps(self, n, meta, drift, index):
        return self.summary["t0"][n] + bench.word_time(meta, drift, index) * WORD_PS

    def captured_line(self, n, sensor, s_ps, row):
        """The captured frame whose output line `row` belongs to the S line sent at s_ps."""
        start = s_ps + 5 * SLOT_PS + sensor["offset"] * PIX_PS
        for frame in self._captured[n]:
            if len(frame.line_ps) > row and abs(frame.line_ps[row] - start) < MATCH_SLOTS * SLOT_PS:
                return frame
        return None

    def check_cut_lines(self, n, sensor, captured):
        """Every row with a framed line cut short is substituted from the first missing pixel
        that the cut-line rule gives, to the end of the row, and its frame's status line counts
        the row and the line's check failure."""
        case_dir = Path(sensor["case_dir"])
        meta = json.loads((case_dir / "stream.json").read_text())
        rows = cut_rows(case_dir, meta, self.height)
        if not rows:
            return
        passes = parse_probe(self.run_dir)[n]
        lines = np.load(case_dir / "lines.npy")
        drift = float(sensor["drift"])
        frames = {}
        for (frame_index, row), counts in sorted(rows.items()):
            column = min(counts.values())
            s_line = lines[(lines[:, 2] == link.EXPOSURE_S) & (lines[:, 3] == frame_index) & (lines[:, 4] == row)]
            s_ps = self.stream_ps(n, meta, drift, int(s_line[0, 0]))
            found = [p for p in passes if p["row"] == row and s_ps < p["ps"] < s_ps + 1.5 * SLOT_PS]
            where = f"port {n}: cut row {row} of sensor frame {frame_index}"
            if len(found) != 1 or not found[0]["live"]:
                self.fail(f"{where}: no live merge of the row in the probe report")
                continue
            merged = found[0]
            want_first, want_count = (column, link.WIDTH - column) if column < link.WIDTH else (-1, 0)
            if (merged["first"], merged["count"]) != (want_first, want_count):
                self.fail(f"{where} (pixel counts {format_counts(counts)}): substituted from column "
                          f"{merged['first']} for {merged['count']} columns, the rule gives {want_first} for {want_count}")
            frame = self.captured_line(n, sensor, s_ps, row)
            if frame is None or frame.state != "ok":
                self.fail(f"{where}: its output frame is not captured whole")
                continue
            item = frames.setdefault(frame.index, {"frame": frame, "rows": [], "lines": 0})
            item["lines"] += len(counts)
            if column < link.WIDTH:
                item["rows"].append(row)
        for item in frames.values():
            status = item["frame"].lines[self.height]
            where = f"port {n}: capture frame {item['frame'].index}"
            if status[2] < len(item["rows"]) or (item["rows"] and status[3] > min(item["rows"])):
                self.fail(f"{where}: status line counts {status[2]} substituted rows from row {status[3]}, "
                          f"but rows {item['rows']} hold cut lines")
            if status[7] < item["lines"]:
                self.fail(f"{where}: status line counts {status[7]} check failures for {item['lines']} cut lines")
        self.note(f"port {n}: {len(rows)} rows with cut lines in {len(frames)} frames checked against the cut-line rule")

    def check_silent_lanes(self, n, sensor, captured):
        """Lanes that fall silent on a running clock lose the sensor, so every image line that
        starts from three slots after the silence began until five slots after it ended is black,
        and the frame in progress is flagged lost."""
        case_dir = Path(sensor["case_dir"])
        meta = json.loads((case_dir / "stream.json").read_text())
        drift = float(sensor["drift"])
        for applied in meta["faults"]:
            if applied["fault"]["kind"] != "silent_lanes" or "stop" not in applied["fault"]:
                continue
            change = applied["changes"][0]
            begin = self.stream_ps(n, meta, drift, int(change["time"]))
            end = self.stream_ps(n, meta, drift, int(change["end"]))
            where = f"port {n}: lanes {change['lanes']} silent from {begin / 1e6:.1f} to {end / 1e6:.1f} us"
            if end - begin < 3 * SLOT_PS:
                self.note(f"{where}: too short for the black-line check")
                continue
            lines = [(frame, row) for frame in captured for row, at in enumerate(frame.line_ps)
                     if row < self.height and begin + 3 * SLOT_PS <= at <= end + 5 * SLOT_PS]
            if not lines:
                self.fail(f"{where}: no output line in the time the sensor must be lost")
                continue
            lit = [(frame.index, row) for frame, row in lines if np.any(frame.lines[row])]
            if lit:
                self.fail(f"{where}: {len(lit)} of {len(lines)} lines are not black, the first frame {lit[0][0]} "
                          f"row {lit[0][1]}")
            first = lines[0][0]
            if first.state == "ok" and not first.lines[self.height][4] & STATUS_LOST:
                self.fail(f"{where}: capture frame {first.index} is not flagged lost")

    def frame_table(self, n, captured):
        """Frame rate, rows lost and delay per frame, for the full-size record."""
        rows = ["frame number state  start_ms  period_ms    fps  subst  inserted  delay_pix          delay_rows"]
        slot_ps = self.summary["period"][n] * 3 * link.SLOT_WORDS
        previous, previous_live = None, False
        live_periods = []
        for frame in captured:
            if frame.state != "ok":
                rows.append(f"{frame.index:5d}   -    {frame.state:5s} {frame.ps / 1e9:9.4f}")
                continue
            status = frame.lines[self.height]
            number = int(status[0]) | int(status[1]) << 12
            kind = "live" if status[4] & STATUS_LIVE else "black"
            period = (frame.ps - previous) / 1e9 if previous is not None else float("nan")
            if kind == "live" and previous_live:
                live_periods.append(period)
            previous, previous_live = frame.ps, kind == "live"
            delays = [d for d, _ in frame.delays]
            slots = [d * PIX_PS / slot_ps for d in delays]
            span = f"{min(delays):8.2f} {max(delays):8.2f}  {min(slots):.4f} {max(slots):.4f}" if delays else "  -"
            rows.append(f"{frame.index:5d} {number:6d} {kind:5s} {frame.ps / 1e9:9.4f} {period:10.4f} "
                        f"{1e3 / period if period == period else float('nan'):6.2f} {int(status[2]):6d} "
                        f"{int(status[8]):9d}  {span}")
        (self.run_dir / f"frames_port{n}.txt").write_text("\n".join(rows) + "\n")
        if live_periods:
            self.note(f"port {n}: live frame period {min(live_periods):.4f} .. {max(live_periods):.4f} ms "
                      f"({1e3 / max(live_periods):.2f} .. {1e3 / min(live_periods):.2f} frames/s), table in frames_port{n}.txt")

    def check_counters(self, n, sensor, expected):
        """Counter reads after the last frame and status bursts, each against the model's snapshot at
        its time. A channel or reg reset starts the count again, and the counters add the true
        counts of every frame, not the saturated status words."""
        field = {5: 4, 6: 5, 7: 6, 2: 7, "frames": 0}
        for rule in self.cfg["expect"]:
            if rule["rule"] not in ("counter", "status") or rule["port"] != n:
                continue
            if rule["rule"] == "counter":
                value = self.read(rule["label"])
                if value is None:
                    continue
                if sensor.get("never_aligns"):
                    # black frames only; a frame starts five slots before its first line
                    lead = 5 * SLOT_PS + sensor["offset"] * PIX_PS
                    black = sum(1 for f in self._captured[n] if f.line_ps and f.line_ps[0] - lead < rule["before_ps"])
                    want = {black & 0xFFFF if rule["word"] == "frames" else 0}
                else:
                    states = self.status_states(n, sensor, expected, rule["before_ps"])
                    if states is None:
                        self.fail(f"read {rule['label']}: planned while channel {n} is held in reset")
                        continue
                    want = {state[field[rule["word"]]] for state in states}
                if value not in want:
                    self.fail(f"read {rule['label']}: {value}, the model gives {' or '.join(map(str, sorted(want)))}")
                continue

            item = self.reads.get(rule["label"])
            if self.read(rule["label"]) is None:
                continue
            values = tuple(item["values"])
            states = self.status_states(n, sensor, expected, item["start"] + SNAPSHOT_PS)
            if states is None:
                self.fail(f"status read {rule['label']}: channel {n} is held in reset")
                continue
            shown = {state[:len(values)] for state in states}
            if values not in shown:
                got = ", ".join(f"{name} {value}" for name, value in zip(REGISTERS, values))
                models = " or ".join("(" + ", ".join(map(str, state)) + ")" for state in sorted(shown))
                self.fail(f"status read {rule['label']} at {item['start'] / 1e6:.3f} us: {got}; the model gives "
                          f"{models}")

    def status_states(self, n, sensor, expected, at):
        """Every snapshot of FRAME_COUNT to SUBST_ROWS that channel n may give at `at`, one for each
        order of the frame starts and counter updates within RESET_MARGIN_PS of it, or None while
        the channel is held in reset."""
        models = self._models.get(n) or [(None, "A", None)]
        epoch = 0
        for index, (_, _, window) in enumerate(models):
            if window is None:
                continue
            begin, end = window
            if begin <= at <= end:
                return None
            if end < at and (models[epoch][2] is None or end > models[epoch][2][1]):
                epoch = index
        frames = sorted((e for e in expected if self.source_of(e, models) == epoch), key=lambda e: e.start_ps)
        black = self._powerup[n][0] if epoch == 0 else 0
        if (n, epoch) not in self._true_counts:
            self._true_counts[(n, epoch)] = self.true_counts(n, frames, models[epoch][0])
        totals = self._true_counts[(n, epoch)]
        lead = 5 * SLOT_PS + sensor["offset"] * PIX_PS
        starts = [e.start_ps - lead for e in frames]
        # The counters take a frame's counts at the start of pass H + 1.
        updates = [start + (e.meta["pass_h_time"] - e.meta["start_time"]) * WORD_PS + SLOT_PS
                   for start, e in zip(starts, frames)]

        def state(t):
            started = [e for e, start in zip(frames, starts) if start < t]
            counted = [total for total, update in zip(totals, updates) if update < t]
            anchors = started[-1].frame[self.height, 10:13] if started else bench.initial_anchors()
            counts = counted[-1] if counted else (0, 0, 0, 0)
            return ((black + len(started)) & 0xFFFF, *(int(a) for a in anchors), *(min(c, 0xFFFF) for c in counts))

        events = [t for t in starts + updates if abs(t - at) < RESET_MARGIN_PS]
        return {state(at - RESET_MARGIN_PS)} | {state(t + 1.0) for t in events}

    @staticmethod
    def source_of(item, models):
        if item.source is not None:
            return item.source
        tags = [i for i, (_, tag, _) in enumerate(models) if tag == item.label[0]]
        return tags[-1] if tags else None

    def true_counts(self, n, frames, model):
        """Cumulative corrected and uncorrectable code words, check failures and substituted rows
        up to each frame, taken from the model's decoded lines before any saturation. Each frame's
        share must match its status line where the status line does not saturate."""
        if model is None or not frames:
            return []
        lines = model.lines
        result, previous = [], None
        for e in frames:
            upto = lines.end_time <= e.meta["pass_h_time"]
            subst = (result[-1][3] if result else 0) + len(e.meta["substituted_rows"])
            counts = (int(lines.corrected[upto].sum()), int(lines.detected[upto].sum()),
                      int(lines.check_fail[upto].sum()), subst)
            if previous is not None and e.number == previous[0].number + 1 or previous is None and e.number == 0:
                before = previous[1] if previous else (0, 0, 0, 0)
                status = [int(e.frame[self.height, word]) for word in (5, 6, 7, 2)]
                share = [min(now - then, 4095) for now, then in zip(counts, before)]
                if share != status:
                    self.fail(f"port {n}: model frame {e.label} counts {share} from its lines, but its status line "
                              f"holds {status}")
            previous = (e, counts)
            result.append(counts)
        return result


def main(argv=None):
    parser = argparse.ArgumentParser(description="check a top-level run against the model")
    parser.add_argument("run_dir", type=Path)
    args = parser.parse_args(argv)
    ok, report = Checker(args.run_dir).run()
    print(report, end="")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
