#!/usr/bin/env python3
"""Planted faults: draw lines, apply one operator each, check that the checks catch it."""

import argparse
import csv
import fnmatch
import json
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TABLE = ROOT / "tests" / "faults" / "table.csv"
CHECKS = ROOT / "tests" / "faults" / "checks.json"
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "note"]


# operators

def condition_span(text):
    match = re.search(r"\bif\s*\((.*)\)", text)
    if match:
        return match.start(1), match.end(1)
    match = re.search(r"(?:<=|=)\s*([^;?]*)\?", text)
    if match:
        return match.start(1), match.end(1)
    return None


def op_flip_compare(text):
    span = condition_span(text)
    if span is None or text.lstrip().startswith("//"):
        return None
    region = text[span[0]:span[1]]
    for old, new in (("<=", ">"), (">=", "<"), ("==", "!="), ("!=", "=="),
                     ("<", ">="), (">", "<=")):
        pattern = re.compile(r"(?<![<>=!])" + re.escape(old) + r"(?![<>=])")
        match = pattern.search(region)
        if match:
            region = region[:match.start()] + new + region[match.end():]
            return text[:span[0]] + region + text[span[1]:]
    return None


def op_off_by_one(text):
    if text.lstrip().startswith("//"):
        return None
    for match in re.finditer(r"(?<![\w'.])(\d+)(?![\w'.])", text):
        if text[match.end():match.end() + 1] == "'":
            continue
        value = int(match.group(1))
        return text[:match.start()] + str(value + 1) + text[match.end():]
    return None


def op_swap_add_sub(text):
    if text.lstrip().startswith("//"):
        return None
    match = re.search(r"(?<=[\w)\]])\s*([+-])\s*(?=[\w(])", text)
    if not match:
        return None
    new = "-" if match.group(1) == "+" else "+"
    return text[:match.start(1)] + new + text[match.end(1):]


def op_invert_condition(text):
    match = re.search(r"\bif\s*\((.*)\)\s*(begin)?\s*$", text)
    if not match:
        return None
    return text[:match.start(1)] + "!(" + match.group(1) + ")" + text[match.end(1):]


def op_stuck_zero(text):
    match = re.match(r"^(\s*(?:assign\s+)?[\w\[\]:.{}, ]+?\s*(?:<=|=)\s*)(.+?);\s*(//.*)?$", text)
    if not match or match.group(2).strip() in ("0", "1'b0"):
        return None
    return match.group(1) + "0;"


def op_lpf_frequency(text):
    match = re.search(r"(FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+)([0-9.]+)(\s*MHZ)", text, re.I)
    if not match:
        return None
    value = float(match.group(2)) / 2
    return text[:match.start(2)] + f"{value:g}" + text[match.end(2):]


def op_lpf_io_type(text):
    match = re.search(r"IO_TYPE=(\w+)", text)
    if not match:
        return None
    new = "LVCMOS25" if match.group(1) != "LVCMOS25" else "LVCMOS33"
    return text[:match.start(1)] + new + text[match.end(1):]


def op_lpf_site(text):
    match = re.search(r"(LOCATE\s+COMP\s+\"[^\"]+\"\s+SITE\s+\")([A-Z]+)(\d+)(\")", text)
    if not match:
        return None
    return text[:match.start(3)] + str(int(match.group(3)) + 1) + text[match.end(3):]


OPERATORS = {
    "rtl": {
        "flip_compare": op_flip_compare,
        "off_by_one": op_off_by_one,
        "swap_add_sub": op_swap_add_sub,
        "invert_condition": op_invert_condition,
        "stuck_zero": op_stuck_zero,
    },
    "constraints": {
        "lpf_frequency": op_lpf_frequency,
        "lpf_io_type": op_lpf_io_type,
        "lpf_site": op_lpf_site,
    },
}


def kind_of(path):
    return "constraints" if path.endswith(".lpf") else "rtl"


def write_table(rows):
    with TABLE.open("w", newline="") as handle:
        handle.write("# Planted-fault table, written by tests/faults/faults.py draw. "
                     "Rows are only ever added.\n")
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)


def read_table_rows():
    if not TABLE.exists():
        return []
    with TABLE.open() as handle:
        lines = [line for line in handle if not line.startswith("#")]
    return list(csv.DictReader(lines))


def changed_lines(path, commit):
    """Line numbers of a file that differ from its version at a commit, added ones included."""
    result = subprocess.run(["git", "diff", "--no-color", "-U0", commit, "--", path], cwd=ROOT,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"faults: git diff {commit} -- {path}: {result.stderr.strip()}")
    lines = set()
    for match in re.finditer(r"^@@ -\S+ \+(\d+)(?:,(\d+))? @@", result.stdout, re.M):
        first, count = int(match.group(1)), int(match.group(2) or 1)
        lines.update(range(first, first + count))
    return lines


def candidate_lines(path, operator, only=None):
    text = (ROOT / path).read_text().splitlines()
    found = []
    in_block_comment = False
    for number, line in enumerate(text, start=1):
        stripped = line.strip()
        if "/*" in stripped:
            in_block_comment = True
        if in_block_comment:
            if "*/" in stripped:
                in_block_comment = False
            continue
        if not stripped or stripped.startswith(("//", "#", "`")) or (only is not None and number not in only):
            continue
        if re.match(r"(module|endmodule|input|output|inout|wire|reg|parameter|localparam|"
                    r"genvar|integer|initial|\$)", stripped):
            continue
        mutated = operator(line)
        if mutated is not None and mutated != line:
            found.append((number, line, mutated))
    return found


def draw(count, seed, groups, since=None, match=None):
    rows = read_table_rows()
    used = {(row["file"], row["line"]) for row in rows}
    rng = random.Random(seed)
    next_id = 1 + max([int(row["id"]) for row in rows] or [0])
    for group in groups:
        pattern, kind, wanted = group["files"], group["kind"], group["count"]
        files = sorted(str(p.relative_to(ROOT)) for p in ROOT.glob(pattern))
        only = {path: changed_lines(path, since) for path in files} if since else {}
        if match:
            for path in files:
                found = {number for number, line in enumerate((ROOT / path).read_text().splitlines(), start=1)
                         if re.search(match, line)}
                only[path] = only[path] & found if path in only else found
        if since or match:
            files = [path for path in files if only[path]]
        if wanted and not files:
            raise SystemExit(f"faults: no line of {pattern} to draw from")
        added = 0
        tries = 0
        while added < wanted * count and tries < 1000:
            tries += 1
            path = rng.choice(files)
            name = rng.choice(sorted(OPERATORS[kind]))
            lines = candidate_lines(path, OPERATORS[kind][name], only.get(path))
            if not lines:
                continue
            number, line, mutated = rng.choice(lines)
            if (path, str(number)) in used:
                continue
            used.add((path, str(number)))
            note = f"drawn with seed {seed}" if since or match else ""
            if since:
                note += f" from the lines changed since {since[:7]}"
            if match:
                note += f" that match {match}"
            rows.append({"id": str(next_id), "file": path, "line": str(number),
                         "operator": name, "original": line, "mutated": mutated,
                         "note": note})
            next_id += 1
            added += 1
    write_table(rows)
    return rows


def check_commands(path):
    config = json.loads(CHECKS.read_text())
    for entry in config:
        if fnmatch.fnmatch(path, entry["files"]):
            return entry["commands"]
    return None


def copy_tree(destination):
    if destination.exists():
        shutil.rmtree(destination)
    listed = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=ROOT,
                            capture_output=True, text=True, check=True).stdout.split()
    for name in listed:
        source = ROOT / name
        if not source.is_file():
            continue
        target = destination / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target)
    (destination / "build").mkdir(exist_ok=True)


def run(only, timeout):
    rows = read_table_rows()
    if not rows:
        print("faults: the table is empty")
        return 1
    caught = missed = skipped = 0
    for row in rows:
        if only and row["id"] not in only:
            continue
        label = f"fault {row['id']} {row['file']}:{row['line']} {row['operator']}"
        if row["note"].startswith("equivalent"):
            print(f"{label}: listed as equivalent ({row['note']})")
            skipped += 1
            continue
        lines = (ROOT / row["file"]).read_text().splitlines()
        number = int(row["line"])
        if number > len(lines) or lines[number - 1] != row["original"]:
            print(f"{label}: FAILED, the line has changed; the table needs a new draw")
            missed += 1
            continue
        commands = check_commands(row["file"])
        if not commands:
            print(f"{label}: FAILED, no check is mapped to this file")
            missed += 1
            continue
        work = ROOT / "build" / "faults" / f"fault{row['id']}"
        copy_tree(work)
        lines[number - 1] = row["mutated"]
        (work / row["file"]).write_text("\n".join(lines) + "\n")
        start = time.time()
        failed_check = None
        for command in commands:
            try:
                result = subprocess.run(command, shell=True, cwd=work, capture_output=True,
                                        text=True, timeout=timeout)
            except subprocess.TimeoutExpired:
                failed_check = f"{command} (time-out)"
                break
            if result.returncode != 0:
                failed_check = command
                break
        spent = time.time() - start
        if failed_check:
            print(f"{label}: caught by '{failed_check}' in {spent:.0f} s")
            caught += 1
        else:
            print(f"{label}: FAILED, no check caught it ({spent:.0f} s)")
            missed += 1
    print(f"faults: {caught} passed, {missed} failed")
    return 0 if missed == 0 and caught >= 3 else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--rtl", type=int, default=2)
    draw_parser.add_argument("--constraints", type=int, default=1)
    draw_parser.add_argument("--files", default="rtl/*.v", help="RTL files to draw from")
    draw_parser.add_argument("--since", help="draw only lines added or changed since this commit")
    draw_parser.add_argument("--match", help="draw only lines that match this regular expression")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--only", nargs="*")
    run_parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    if args.command == "draw":
        groups = [{"files": args.files, "kind": "rtl", "count": args.rtl},
                  {"files": "constraints/*.lpf", "kind": "constraints",
                   "count": args.constraints}]
        rows = draw(1, args.seed, groups, args.since, args.match)
        for row in rows:
            print(row["id"], row["file"], row["line"], row["operator"])
        return 0
    return run(set(args.only or []), args.timeout)


if __name__ == "__main__":
    sys.exit(main())
