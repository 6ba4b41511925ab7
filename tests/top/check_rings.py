"""Substituted rows of the ring tag cases, from the stream's faults and the rules alone."""

import json
from pathlib import Path

import numpy as np

import bench
import check_link
from bench import WORD_PS, link

# The stale cases lose L or M start codes so that the slot of row r still holds L(r) or M(r) of
# the frame before when row r is merged, for r from 5 to 10. In the tag cases S(r) carries the
# tag of a row in the slot of the L line right after it, with skew (1, 1, 3).
STALE_CASES = {"ring_stale_l": link.EXPOSURE_L, "ring_stale_m": link.EXPOSURE_M}
TAG_CASES = {"ring_s_tag", "ring_s_tag_far"}
STALE_ROWS = set(range(5, 11))
KINDS = {"start_lost", "row_tag"}


def line_index(lines, start):
    found = np.nonzero(lines[:, 0] == start)[0]
    return int(found[0]) if len(found) == 1 else None


def damaged_lines(meta, lines):
    """Stream line indices whose start code no four lanes carry, and S lines that carry another
    row's tag, each as {index: reason}."""
    damaged = {}
    detected = {}
    for applied in meta["faults"]:
        fault = applied["fault"]
        if fault["kind"] == "start_lost":
            for change in applied["changes"]:
                index = line_index(lines, int(change["time"]) - link.WORD_SAV)
                if change["status"] == link.STATUS_DETECTED and index is not None:
                    detected.setdefault(index, set()).add(int(change["lane"]))
        elif fault["kind"] == "row_tag":
            for change in applied["changes"]:
                index = int(change["line"])
                if int(change["tag"]) != link.row_tag(int(lines[index, 4])):
                    damaged[index] = "tag"
    for index, lanes in detected.items():
        # three correct lanes are not four
        if len(lanes) >= link.LANES - 3:
            damaged[index] = "start"
    return damaged


def expected_rows(meta, lines, damaged, height):
    """{sensor frame: sorted rows substituted from pixel 0} for the frames of the stream."""
    rows = {frame: set() for frame in range(int(meta["frames"]))}
    for index in damaged:
        _, _, _, frame, row = (int(v) for v in lines[index])
        if row < height and frame in rows:
            rows[frame].add(row)
    return {frame: sorted(found) for frame, found in rows.items()}


def stale_rows(lines, damaged, height):
    """(frame, row, exposure) of merged rows whose L or M ring slot holds a line of an earlier
    frame with the row's own tag. Lines are taken in stream order, and row r is merged at S(r)."""
    held = {link.EXPOSURE_L: {}, link.EXPOSURE_M: {}}
    found = []
    for index, (_, _, exposure, frame, row) in enumerate(lines.tolist()):
        if row >= height:
            continue
        if exposure in held:
            if index not in damaged:
                held[exposure][row % 5] = (frame, row)
            continue
        for ring, slots in held.items():
            content = slots.get(row % 5)
            if content and content[0] != frame and link.row_tag(content[1]) == link.row_tag(row):
                found.append((frame, row, ring))
    return found


def s_tags(meta):
    """{stream line index: tag data} of the row tag faults."""
    return {int(change["line"]): int(change["tag"]) for applied in meta["faults"]
            if applied["fault"]["kind"] == "row_tag" for change in applied["changes"]}


def tag_layout(meta, lines, damaged, expected):
    """Problems that keep a case from testing the hazard: every S line with another row's tag
    must be followed by an undamaged L line of a row that is not substituted, in the ring slot
    that the wrong tag names. Returns (problems, number of such S lines)."""
    tags = s_tags(meta)
    problems, count = [], 0
    for index, reason in sorted(damaged.items()):
        _, _, exposure, frame, row = (int(v) for v in lines[index])
        if reason != "tag" or exposure != link.EXPOSURE_S:
            continue
        count += 1
        label = f"S({frame},{row})"
        after = index + 1
        if after >= len(lines) or int(lines[after, 2]) != link.EXPOSURE_L:
            problems.append(f"{label} is not followed by an L line")
            continue
        l_frame, l_row = int(lines[after, 3]), int(lines[after, 4])
        if after in damaged:
            problems.append(f"L({l_frame},{l_row}) after {label} is damaged itself")
        if (tags[index] - 1) % 5 != l_row % 5:
            problems.append(f"the tag of {label} names slot {(tags[index] - 1) % 5}, L({l_frame},{l_row}) "
                            f"after it goes to slot {l_row % 5}")
        if l_row in expected.get(l_frame, []):
            problems.append(f"L({l_frame},{l_row}) after {label} belongs to a substituted row")
    if not count:
        problems.append("no S line carries another row's tag")
    return problems, count


def check_port(checker, n, sensor):
    name = Path(sensor["case"]).stem
    if name not in STALE_CASES and name not in TAG_CASES:
        return
    where = f"port {n}: {name}"
    if not checker.cfg.get("probe"):
        checker.fail(f"{where} needs the channel probe, which this build does not have")
        return
    case_dir = Path(sensor["case_dir"])
    meta = json.loads((case_dir / "stream.json").read_text())
    lines = np.load(case_dir / "lines.npy")
    height = checker.height
    other = {a["fault"]["kind"] for a in meta["faults"]} - KINDS
    if other:
        checker.fail(f"{where}: the rules here do not cover fault kinds {sorted(other)}")
        return
    damaged = damaged_lines(meta, lines)
    expected = expected_rows(meta, lines, damaged, height)

    # the case must still hold the hazard it was written for
    if name in STALE_CASES:
        stale = stale_rows(lines, damaged, height)
        rings = {ring for _, _, ring in stale}
        covered = {row for _, row, _ in stale}
        if rings != {STALE_CASES[name]} or not STALE_ROWS <= covered:
            checker.fail(f"{where}: the stream leaves rows {sorted(covered)} of rings {sorted(rings)} to meet a "
                         f"stale tag, the case needs rows {min(STALE_ROWS)} to {max(STALE_ROWS)}")
        for frame, row, _ in stale:
            if row not in expected[frame]:
                checker.fail(f"{where}: stale row {row} of sensor frame {frame} has a line of its own")
        hazards = len(stale)
    else:
        problems, hazards = tag_layout(meta, lines, damaged, expected)
        for problem in problems:
            checker.fail(f"{where}: {problem}")

    drift = float(sensor["drift"])
    t0 = checker.summary["t0"][n]

    def wire_ps(word):
        return t0 + bench.word_time(meta, drift, word) * WORD_PS

    passes = check_link.parse_passes(checker, n)
    if passes is None:
        return

    # every row of every sensor frame, from the probe
    wrong = []
    for frame, rows in expected.items():
        for row in range(height):
            word = check_link.s_line_word(lines, frame, row)
            found = check_link.find_pass(passes, row, wire_ps(word)) if word is not None else None
            if found is None or not found["live"]:
                checker.fail(f"{where} sensor frame {frame} row {row}: no live merge of the row in the probe report")
                continue
            want = (0, link.WIDTH) if row in rows else (-1, 0)
            got = (check_link.probe_column(found), found["count"])
            if got != want:
                wrong.append(f"frame {frame} row {row} from column {got[0]} for {got[1]} columns, "
                             f"the rules give {want[0]} for {want[1]}")
    for text in wrong[:8]:
        checker.fail(f"{where}: {text}")
    if len(wrong) > 8:
        checker.fail(f"{where}: {len(wrong) - 8} more rows differ from the rules")

    # status words 2 and 3 of every sensor frame
    for frame, rows in expected.items():
        word = check_link.s_line_word(lines, frame, 0)
        captured = checker.captured_line(n, sensor, wire_ps(word), 0) if word is not None else None
        if captured is None or captured.state != "ok" or len(captured.lines) <= height:
            checker.fail(f"{where} sensor frame {frame}: no whole output frame for its status line")
            continue
        status = captured.lines[height]
        want = (len(rows), min(rows) if rows else 0xFFF)
        got = (int(status[2]), int(status[3]))
        if got != want:
            checker.fail(f"{where} sensor frame {frame}: status words 2 and 3 are {got[0]} and 0x{got[1]:03x}, "
                         f"the rules give {want[0]} and 0x{want[1]:03x} (rows {rows})")

    # SUBST_ROWS after the last frame
    total = sum(len(rows) for rows in expected.values())
    value = checker.read(f"subst_rows{n}")
    if value is not None and value != min(total, 0xFFFF):
        checker.fail(f"{where}: SUBST_ROWS reads {value}, the rules give {total}")
    checker.note(f"{where}: {hazards} hazards, {sum(len(r) for r in expected.values())} substituted rows in "
                 f"{len(expected)} frames checked against the rules")
