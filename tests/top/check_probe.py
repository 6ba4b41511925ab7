"""Checks on the channel probe's merge report: motion check decisions and S line overtakes."""

import re
from pathlib import Path

import numpy as np

import bench
from bench import link

DECIDE_RE = re.compile(r"decide (\d) ps (\S+) row (\d+) live ([01]) first (-?\d+) fired (\d+) runs((?: \d+\+\d+)+| -)$")
OVERTAKE_RE = re.compile(r"overtake (\d) ps (\S+) row (\d+) word (\d+) count (\d+) held ([01]) paused ([01]) "
                         r"(PASS|PAUSED|FAIL)$")
END_RE = re.compile(r"end (\d) rows (\d+) fired (\d+) overtakes (\d+) paused (\d+) unheld (\d+) (PASS|FAIL)$")
REPORTED = 6


class ReportError(ValueError):
    pass


def parse(run_dir):
    """{channel: {"rows": {row: [...]}, "overtakes": [...], "end": {...} or None}} from probe_merge.txt."""
    path = Path(run_dir) / "probe_merge.txt"
    if not path.exists():
        raise ReportError("probe_merge.txt missing")
    report = {n: {"rows": {}, "overtakes": [], "end": None} for n in range(4)}
    for number, text in enumerate(path.read_text().splitlines(), start=1):
        if match := DECIDE_RE.match(text):
            n, ps, row, live, first, fired, runs = match.groups()
            report[int(n)]["rows"].setdefault(int(row), []).append(
                {"ps": float(ps), "live": live == "1", "first": int(first), "fired": int(fired), "runs": runs,
                 "line": number})
        elif match := OVERTAKE_RE.match(text):
            n, ps, row, word, count, held, paused, verdict = match.groups()
            report[int(n)]["overtakes"].append({"ps": float(ps), "row": int(row), "word": int(word),
                                                "count": int(count), "held": held == "1", "paused": paused == "1",
                                                "verdict": verdict})
        elif match := END_RE.match(text):
            values = [int(v) for v in match.groups()[1:6]]
            report[int(match.group(1))]["end"] = dict(zip(("rows", "fired", "overtakes", "paused", "unheld"), values))
        else:
            raise ReportError(f"probe_merge.txt:{number}: cannot parse {text[:60]!r}")
    return report


def decode(entry):
    """Fired columns of a decision line as a bool row, or None when its runs are inconsistent."""
    bits = np.zeros(link.WIDTH, bool)
    total = 0
    for item in entry["runs"].split() if entry["runs"] != " -" else []:
        start, length = (int(v) for v in item.split("+"))
        if start + length > link.WIDTH:
            return None
        bits[start:start + length] = True
        total += length
    return bits if total == entry["fired"] == int(bits.sum()) else None


def merge_report(checker):
    """The parsed report, read once per run."""
    if not hasattr(checker, "_merge_report"):
        try:
            checker._merge_report = parse(checker.run_dir)
        except ReportError as error:
            checker._merge_report = error
    return checker._merge_report


def check_port(checker, n, sensor, expected, models):
    """Overtakes of S lines and motion decisions of channel n. A core built without the
    probe is noted by the checker's own probe check, so nothing is judged here."""
    if not checker.cfg.get("probe"):
        return
    report = merge_report(checker)
    if isinstance(report, ReportError):
        checker.fail(f"port {n}: {report}")
        return
    channel = report[n]
    if channel["end"] is None:
        checker.fail(f"port {n}: probe_merge.txt has no end line for channel {n}")
        return
    check_overtakes(checker, n, channel)
    if sensor.get("never_aligns"):
        return
    check_decisions(checker, n, sensor, expected, models, channel["rows"])


def check_overtakes(checker, n, channel):
    """Every overtake of an S line by the merge comes at a held count, at the held word,
    unless the sensor clock paused during that S line."""
    overtakes = channel["overtakes"]
    bad = [o for o in overtakes if o["verdict"] == "FAIL"]
    if bad:
        where = "; ".join(f"row {o['row']} word {o['word']} count {o['count']} held {int(o['held'])} "
                          f"at {o['ps'] / 1e6:.3f} us" for o in bad[:REPORTED])
        checker.fail(f"port {n}: {len(bad)} of {len(overtakes)} overtakes of an S line not at a held count; "
                     f"first: {where}")
    if overtakes:
        paused = sum(o["paused"] for o in overtakes)
        checker.note(f"port {n}: {len(overtakes)} overtakes of an S line, {len(overtakes) - paused - len(bad)} at "
                     f"a held count, {paused} with a sensor clock pause")


def check_decisions(checker, n, sensor, expected, models, rows):
    """The probe's fired columns equal the model's decisions wherever the model merges the
    pixel from its own row in a live frame and the probe saw no substitution."""
    t0 = checker.summary["t0"][n]
    slot_ps = checker.summary["period"][n] * 3 * link.SLOT_WORDS
    required = {item.label for item in expected if item.required}
    compared = fired = differing = live = 0
    first = []
    for model, tag, _ in models:
        # leave_out=-1 leaves out no change and repeats none of the notes
        model.channel.frame_params = checker.frame_params(sensor, model, t0, leave_out=-1)
        model.channel.substitute_from = {}
        _, metadata = model.channel.render(model.lines, model.records, model.inserted, model.losses,
                                           decisions=True)
        for meta in metadata:
            label = f"{tag}{meta['frame_number']}"
            if label not in required or not meta["live"]:
                continue
            live += 1
            if "fired" not in meta or "fired_valid" not in meta:
                checker.fail(f"port {n}: the model gives no motion decisions for frame {label}")
                return
            valid_rows = np.asarray(meta["fired_valid"], bool)
            want_rows = np.asarray(meta["fired"], bool)
            black_from = meta.get("black_from_row")
            frame_ps = t0 + (model.base + meta["start_time"]) * bench.WORD_PS
            for row in (int(r) for r in np.nonzero(valid_rows.any(axis=1))[0]):
                if black_from is not None and row >= black_from:
                    continue
                # the pass of a row ends about 0.6 slot after the tick of its S line
                centre = frame_ps + (row + 0.6) * slot_ps
                found = [r for r in rows.get(row, []) if abs(r["ps"] - centre) < 2 * slot_ps]
                where = f"port {n}: model frame {label} row {row}"
                if len(found) != 1 or not found[0]["live"]:
                    checker.fail(f"{where}: no live merge of the row in the probe's decision report")
                    continue
                seen = found[0]
                bits = decode(seen)
                if bits is None:
                    checker.fail(f"port {n}: probe_merge.txt:{seen['line']}: runs disagree with the fired count")
                    return
                valid = valid_rows[row].copy()
                if seen["first"] >= 0:
                    valid[seen["first"]:] = False
                want = want_rows[row][valid]
                got = bits[valid]
                compared += int(valid.sum())
                fired += int(want.sum())
                bad = np.nonzero(want != got)[0]
                differing += bad.size
                columns = np.nonzero(valid)[0][bad]
                for column in columns[:REPORTED - len(first)]:
                    first.append(f"frame {label} row {row} col {column} model {int(want_rows[row][column])} "
                                 f"rtl {int(bits[column])}")
    if differing:
        checker.fail(f"port {n}: {differing} of {compared} motion decisions differ from the model; first: "
                     + "; ".join(first))
    elif compared == 0 and live:
        checker.fail(f"port {n}: no motion decision compared in {live} live frames")
    checker.note(f"port {n}: {compared} motion decisions compared, {fired} where the check fell back")


def model_report(n, model, t0, period_ps, height):
    """probe_merge.txt lines of channel n as a core that matches the model would give them,
    for a capture made from the model."""
    slot_ps = period_ps * 3 * link.SLOT_WORDS
    _, metadata = model.channel.render(model.lines, model.records, model.inserted, model.losses, decisions=True)
    lines, total = [], 0
    for meta in metadata:
        frame_ps = t0 + (model.base + meta["start_time"]) * bench.WORD_PS
        fired = np.asarray(meta["fired"], bool) & np.asarray(meta["fired_valid"], bool)
        for row in range(height):
            edges = np.diff(np.concatenate([[0], fired[row].astype(np.int8), [0]]))
            starts, ends = np.nonzero(edges == 1)[0], np.nonzero(edges == -1)[0]
            runs = "".join(f" {a}+{b - a}" for a, b in zip(starts, ends)) or " -"
            count = int(fired[row].sum())
            total += count
            lines.append(f"decide {n} ps {frame_ps + (row + 0.6) * slot_ps:.1f} row {row} live {int(meta['live'])} "
                         f"first -1 fired {count} runs{runs}")
    lines.append(f"end {n} rows {len(metadata) * height} fired {total} overtakes 0 paused 0 unheld 0 PASS")
    return lines
