"""Substitution columns of the link event cases, from the channel probe, the model and the rules."""

import bisect
import json
import sys
from pathlib import Path

import numpy as np

import bench
from bench import SLOT_PS, WORD_PS, link

RING_WORDS = 427
END_CODE_CYCLE = 3 * 218
RESET_MARGIN_PS = 3e6
LOSS_WORDS = 2.0 * link.SLOT_WORDS / 22.2222

# Offset of the virtual reader in sclk cycles. The model's own figure is used when it has one,
# because the hold cases must sit on the threshold that the model and the RTL share.
READER_OFFSET = 17


def reader_offset():
    return int(getattr(bench.channel, "HOLD_OFFSET", READER_OFFSET))


# S ring count hold
def reader(cycle, offset):
    return (10 * cycle - 10 * offset) // 33


def held_count(steps, offset):
    """Ring words at which an S line's count is held, None when it reaches 427. Steps are
    (sclk cycle after the start event, new target) in order."""
    target = 0
    for cycle, new in steps:
        if target < RING_WORDS and reader(cycle, offset) + 2 >= target:
            return target
        target = new
    return target if target < RING_WORDS else None


def run_column(good, words, offset):
    """First substituted pixel of a complete S line whose active words good + 1 .. good + words
    are six lane words of 0x040, or -1 when the merge never overtakes it."""
    idle = set(range(good + 1, good + 1 + words))
    steps = [(3 * (k + 1), min(2 * (k + 1), RING_WORDS)) for k in range(link.ACTIVE_WORDS) if k not in idle]
    steps.append((END_CODE_CYCLE, RING_WORDS))
    held = held_count(steps, offset)
    return -1 if held is None else min(3 * held, link.WIDTH)


def run_threshold(good, offset):
    """Shortest run after good word `good` that the count is held on."""
    return next(m for m in range(1, link.ACTIVE_WORDS - good) if run_column(good, m, offset) >= 0)


# Expected events of each case: (sensor frame, row, first substituted column or -1), and status
# words of sensor frames as (frame, word, value).
#
# link_stop_end. Lanes 0 and 1 carry 4095, 0, 0 in line words 222 to 224 of L(1,4) and M(1,9).
# The group stops at the pop of word 224, after the end-code step (222 + 2) and before the
# check-word step (223 + 2), so both lines keep 1,280 pixels and count one check failure each.
# Mid-line stops on frame 2 keep the good words stepped by the stop, capped at the dropout:
#   L(2,3), lane 2 preamble at line words 65 to 67, k_d = 60, stop at pop 67, g = 59: 360 pixels
#   M(2,7), lanes 1, 3, 5 at words 135 to 137, k_d = 130: 780 pixels
#   M(2,10), lane 4 loses the preambles of L(2,11) and M(2,10) (0xFFF sent as 0x7FF), so its
#   last one ends at word 221 of S(2,7), 54 words before L(2,11). It is down after pop
#   221 + 341, which is line word 12 of M(2,10). Active words 0 to 5 have stepped: 36 pixels.
# Frame 2 counts the three stopped lines as check failures.
#
# link_hold. Runs of 0x040 follow good words -1, 40 and 80 of S lines, four lengths each from
# one below the threshold at offset 17 (3, 52 and 100 words) to two above. Offsets 17 to 21
# keep a run below, at and above their threshold, which hold_layout checks. The columns come
# from run_column, for example 6 (40 + 1) = 246 for a held run after word 40.
#
# link_restart. Lanes 0 and 1 carry a preamble in the idle words of a line, ending 3 to 5 words
# before the next line's start preamble ends. The FIFOs keep their words, so the group restarts
# on that preamble and nothing is lost: L(1,3) at 272 (M(1,2) next), M(1,8) at 270 (S(1,6)
# next), S(2,5) at 271 (L(2,9) next) and L(2,12) at 272 (M(2,11) next).
#
# link_stop_s. A run of 0x040 from active word 151 to the end of S(1,7), and the clock stops at
# line word 176, 20 words into the run. The count holds at 2 (150 + 1) = 302 ring words, so the
# merge substitutes from pixel 906. The row is black at the port, only the probe sees it. The
# release boundary falls 113 words after a line start.
#
# link_fail_black. After the stop of short_clock_stop the receiver is released 37 words into
# L(1,12) (slot 37) and aligns during black frames. Lane 3 fails the check words of L(1,15) and
# M(1,14), consecutive lines of slot 40, so the group stops at the second check word, well
# before S(2,0) in slot 53. LANE_STATUS then shows lane 3 in the last failure.
#
# link_second_stop. The clock returns at word 100 of M(1,5) and stops again at word 240 of
# L(1,11), 14 lines and 140 words later: 3,990 word times, 107.5 us at the nominal rate and
# 107.0 to 108.0 us at 5,000 ppm either way. That is before the release at 4,612 words, so it
# belongs to the first loss. Both release boundaries fall 37 and 177 words after a line start.
#
# link_false_lm and link_false_s. Two false preambles on one lane of L(1,6), M(2,9) and S(1,8).
# The 0x000 of the first one sets k_d = first word + 2. The second one moves the lane off its
# word boundary, the group stops, and the line ends with min(n, k_d) = k_d words. The lane is
# back on its third real preamble, the end preamble of the next line, so that line is lost:
# M(1,5), S(2,7) (an inserted tick) and L(1,12). An S line's count holds at 2 k_d = 84 ring
# words, 252 pixels, like an L or M line's pixel count.
#
# link_dropout_4094. 0x000 in place of pixels of 4,094 leaves the check word right, so the row
# is substituted from 6 k_d and nothing counts as a check failure.
EVENTS = {
    "link_stop_end": {
        "rows": [(1, 4, -1), (1, 9, -1), (2, 3, 360), (2, 7, 780), (2, 10, 36)],
        "status": [(1, 7, 2), (2, 7, 3)],
    },
    "link_restart": {
        "rows": [(1, 2, -1), (1, 3, -1), (1, 6, -1), (1, 8, -1), (2, 5, -1), (2, 9, -1), (2, 11, -1),
                 (2, 12, -1)],
        "status": [(1, 7, 0), (1, 8, 0), (2, 7, 0), (2, 8, 0)],
    },
    "link_stop_s": {"rows": [(1, 7, 906)], "status": []},
    "link_second_stop": {"rows": [], "status": [(2, 9, 1), (3, 9, 1), (4, 9, 1)]},
    "link_fail_black": {"rows": [], "status": [(2, 9, 1)]},
    "link_false_lm": {
        "rows": [(1, 5, 0), (1, 6, 252), (2, 7, 0), (2, 9, 192)],
        "status": [(1, 7, 1), (2, 7, 1), (2, 8, 1)],
    },
    "link_false_s": {"rows": [(1, 8, 252), (1, 12, 0)], "status": [(1, 7, 1)]},
    "link_dropout_4094": {
        "rows": [(1, 4, 240), (1, 9, 600), (2, 3, 900)],
        "status": [(1, 7, 0), (2, 7, 0)],
    },
}


def hold_events(meta, offset):
    """Rows of the idle-run faults in S lines with the column that the hold rule gives."""
    rows = []
    for applied in meta["faults"]:
        fault = applied["fault"]
        if fault["kind"] != "idle_run" or fault["exposure"] != "S":
            continue
        good = int(fault["first_word"]) - 1
        rows.append((int(fault["frame"]), int(fault["row"]), run_column(good, int(fault["words"]), offset)))
    return rows


def hold_layout(meta, offset):
    """For every start of a run in the case, the run lengths must include one below the
    threshold, the threshold and one above, or the case no longer tests the rule."""
    lengths = {}
    for applied in meta["faults"]:
        fault = applied["fault"]
        if fault["kind"] == "idle_run" and fault["exposure"] == "S":
            lengths.setdefault(int(fault["first_word"]) - 1, []).append(int(fault["words"]))
    problems = []
    for good, found in sorted(lengths.items()):
        threshold = run_threshold(good, offset)
        if not {threshold - 1, threshold, threshold + 1} <= set(found):
            problems.append(f"runs after good word {good} are {sorted(found)} long, the threshold is {threshold}")
    return problems


# probe and model
def s_line_word(lines, frame, row):
    match = lines[(lines[:, 2] == link.EXPOSURE_S) & (lines[:, 3] == frame) & (lines[:, 4] == row)]
    return int(match[0, 0]) if len(match) == 1 else None


class Passes:
    """The probe's merged rows of one port, indexed by row, so that a full-length run of 87,000
    rows per port is searched in log time rather than by a scan of every pass."""

    def __init__(self, passes):
        self.by_row = {}
        for p in passes:
            self.by_row.setdefault(p["row"], []).append(p)
        for items in self.by_row.values():
            items.sort(key=lambda p: p["ps"])
        self.times = {row: [p["ps"] for p in items] for row, items in self.by_row.items()}


def find_pass(passes, row, s_ps):
    """The one pass of `row` that starts within 1.5 slots after s_ps, or None when there is none
    or more than one."""
    items = passes.by_row.get(row, [])
    times = passes.times.get(row, [])
    first = bisect.bisect_right(times, s_ps)
    found = [p for p in items[first:first + 2] if s_ps < p["ps"] < s_ps + 1.5 * SLOT_PS]
    return found[0] if len(found) == 1 else None


def probe_column(found):
    return found["first"] if found["count"] else -1


def open_rows(meta, words, start):
    """True when the S line at `start` holds a clock pause whose substitution column the rules
    leave open. A short pause depends on latencies, which check.py searches for. A clock stop
    leaves the words of the last 12 word times in the lanes' pipelines, so the column is fixed
    only when none of those words is good."""
    for pause in meta.get("pauses", []):
        at = int(pause["at"])
        if not start <= at < start + link.WORD_END_PREAMBLE:
            continue
        if float(pause["word_times"]) < LOSS_WORDS:
            return True
        group = words[max(at - 12, start + link.WORD_ACTIVE):at].astype(np.int64)
        good = ((group >= 0x001) & (group <= 0xFFE)).all(axis=1) & ~(group == link.IDLE).all(axis=1)
        if good.any():
            return True
    return False


def model_frames(model):
    frames, metadata = model.render()
    records = [r for r in sorted(model.records, key=lambda r: r.start) if r.output]
    return list(zip(records, metadata))


def first_missing(meta, row):
    table = meta.get("first_missing")
    if table is None:
        return None
    column = table.get(row, table.get(str(row)))
    return -1 if column is None or column >= link.WIDTH else int(column)


def check_port(checker, n, sensor):
    """Compare, for every merged row of the model that the probe reports live, the first
    substituted column with the model's, and check the case's own events from the rules."""
    name = Path(sensor["case"]).stem
    events = EVENTS.get(name, {"rows": [], "status": []})
    where = f"port {n}"
    if not checker.cfg.get("probe"):
        if events["rows"] or name == "link_hold":
            checker.fail(f"{where}: {name} needs the channel probe, which this build does not have")
        return
    case_dir = Path(sensor["case_dir"])
    meta = json.loads((case_dir / "stream.json").read_text())
    lines = np.load(case_dir / "lines.npy")
    drift = float(sensor["drift"])
    t0 = checker.summary["t0"][n]
    passes = parse_passes(checker, n)
    if passes is None:
        return
    offset = reader_offset()
    rows = list(events["rows"])
    if name == "link_hold":
        rows += hold_events(meta, offset)
        for problem in hold_layout(meta, offset):
            checker.fail(f"{where}: {name}: {problem}")

    def wire_ps(word):
        return t0 + bench.word_time(meta, drift, word) * WORD_PS

    model = bench.Model(case_dir, drift, sensor.get("registers"))
    frames = model_frames(model)
    if frames and all(m.get("first_missing") is None for _, m in frames):
        checker.fail(f"{where}: the model's frames have no first_missing, so the probe's columns cannot be compared")
        frames = []

    # every merged row against the model
    windows = checker.summary["windows"][n]
    stream = link.read_stream(case_dir / "stream.bin")[0] if meta.get("pauses") else None
    compared = skipped = 0
    for number, (record, frame_meta) in enumerate(frames):
        if not record.merged:
            continue
        for row, info in sorted(record.rows.items()):
            if row >= checker.height:
                continue
            s_index = info[3]
            if s_index is not None:
                start = int(model.lines.start[s_index]) + model.cut
                if stream is not None and open_rows(meta, stream, start):
                    skipped += 1
                    continue
                s_ps = wire_ps(start)
            else:
                s_ps = t0 + (model.base + record.start + row * model.channel.period) * WORD_PS
            if any(begin - RESET_MARGIN_PS < s_ps < end + RESET_MARGIN_PS for begin, end in windows):
                continue
            found = find_pass(passes, row, s_ps)
            if found is None or not found["live"]:
                continue
            compared += 1
            want, got = first_missing(frame_meta, row), probe_column(found)
            if want != got or (got >= 0 and found["count"] != link.WIDTH - got):
                checker.fail(f"{where}: model frame {number} row {row}: the probe reports substitution from "
                             f"column {got} for {found['count']} columns, the model from {want}")

    # events of the case, from the rules alone
    for frame, row, column in rows:
        word = s_line_word(lines, frame, row)
        label = f"{where}: {name} sensor frame {frame} row {row}"
        if word is None:
            checker.fail(f"{label}: the stream has no such S line")
            continue
        found = find_pass(passes, row, wire_ps(word))
        if found is None or not found["live"]:
            checker.fail(f"{label}: no live merge of the row in the probe report")
            continue
        got = probe_column(found)
        if got != column:
            checker.fail(f"{label}: the probe reports substitution from column {got}, the rules give {column}")
        record = model_row(model, frames, word, row)
        if record is not None and first_missing(record, row) != column:
            checker.fail(f"{label}: the model substitutes from column {first_missing(record, row)}, "
                         f"the rules give {column}")
    for frame, index, value in events["status"]:
        word = s_line_word(lines, frame, 0)
        captured = checker.captured_line(n, sensor, wire_ps(word), 0) if word is not None else None
        label = f"{where}: {name} sensor frame {frame}"
        if captured is None or captured.state != "ok" or len(captured.lines) <= checker.height:
            checker.fail(f"{label}: no whole output frame for its status line")
            continue
        got = int(captured.lines[checker.height][index])
        # The port counts the loss of its power-up black frames too.
        if index == 9:
            value += checker._powerup.get(n, (0, 0))[1]
        if got != value:
            checker.fail(f"{label}: status word {index} is {got}, the rules give {value}")
    if rows or events["status"]:
        checker.note(f"{where}: {name}: {len(rows)} event rows and {len(events['status'])} status words "
                     f"checked against the rules, {compared} merged rows against the model")
    elif compared:
        checker.note(f"{where}: {compared} merged rows, probe against the model's first_missing")
    if skipped:
        checker.note(f"{where}: {skipped} rows with a clock pause in their S line left out, their column is open")


def model_row(model, frames, s_word, row):
    """Metadata of the model frame that merged row `row` from the S line at stream word s_word,
    or of the frame whose S(0) precedes it when the row's tick was inserted."""
    for record, meta in frames:
        info = record.rows.get(row)
        if info is not None and info[3] is not None and int(model.lines.start[info[3]]) + model.cut == s_word:
            return meta
    for record, meta in frames:
        info = record.rows.get(row)
        if info is None or info[3] is not None or 0 not in record.rows or record.rows[0][3] is None:
            continue
        zero = int(model.lines.start[record.rows[0][3]]) + model.cut
        if 0 < s_word - zero < (row + 1) * link.SLOT_WORDS * 1.01:
            return meta
    return None


def parse_passes(checker, n):
    # check.py may run as __main__, and the full-length driver subclasses its checker, so the
    # parser is taken from the first class in the checker's lineage whose module has it.
    module = next(sys.modules[cls.__module__] for cls in type(checker).__mro__
                  if hasattr(sys.modules.get(cls.__module__), "parse_probe"))
    try:
        return Passes(module.parse_probe(checker.run_dir)[n])
    except module.ParseError as error:
        checker.fail(f"port {n}: {error}")
        return None
