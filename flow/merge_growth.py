#!/usr/bin/env python3
"""Out-of-context size of the merge unit (exposure_rings and merge) and its growth over a base release."""

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TOPS = ("exposure_rings", "merge")
BASE = "84d3a0d"

# Every cell type that synth_ecp5 can leave in the unit. Any other type stops
# the run, so that nothing is left out of the count unseen.
CELL_TYPES = ("LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D")
# Hierarchy notes that flatten leaves behind, no hardware.
IGNORED = ("$scopeinfo",)
REQUIRED = ("LUT4", "TRELLIS_FF", "DP16KD")
COLUMNS = ("LUT4", "CCU2C", "LUT4+2CCU2C", "PFUMX", "L6MUX21", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD",
           "MULT18X18D")
BUDGETED = ("LUT4+2CCU2C", "TRELLIS_FF", "DP16KD", "MULT18X18D")


class GrowthError(RuntimeError):
    pass


def export(commit, out):
    """Unpack the tree of a commit with git archive, which leaves the repository untouched."""
    tree = out / f"tree-{commit}"
    if (tree / "rtl").is_dir():
        return tree
    tree.mkdir(parents=True, exist_ok=True)
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", commit, "rtl", "model/tables"],
                             capture_output=True)
    if archive.returncode != 0:
        raise GrowthError(f"git archive {commit} failed: {archive.stderr.decode().strip()}")
    subprocess.run(["tar", "-x", "-C", str(tree)], input=archive.stdout, check=True)
    return tree


def unit_files(tree, top, out, attempt):
    """Return the RTL files of the modules under top. Only these are read for the count,
    because the result of synth_ecp5 also moves with files that the unit does not use."""
    sources = sorted((tree / "rtl").glob("*.v"))
    if not sources:
        raise GrowthError(f"no RTL in {tree / 'rtl'}")
    listing = out / f"{top}_modules{attempt}.txt"
    script = [f"read_verilog -sv {' '.join(str(path) for path in sources)}", f"hierarchy -top {top}",
              f"tee -q -o {listing} ls"]
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], cwd=tree, capture_output=True, text=True)
    if result.returncode != 0:
        raise GrowthError(f"yosys could not elaborate {top} in {tree}: {(result.stderr or result.stdout).strip()[-400:]}")
    lines = [line.strip() for line in listing.read_text().splitlines()[1:] if line.strip()]
    files = [path for path in sources
             if any(re.search(r"(^|\\)" + re.escape(path.stem) + r"(\\|$)", line) for line in lines)]
    if not any(path.stem == top for path in files):
        raise GrowthError(f"no file {top}.v in {tree / 'rtl'}")
    return files


def synthesize(tree, top, out, attempt):
    """synth_ecp5 of one top alone, as the full build runs it."""
    files = unit_files(tree, top, out, attempt)
    stat = out / f"{top}_stat{attempt}.json"
    stat.unlink(missing_ok=True)
    script = [f"read_verilog -sv {' '.join(str(path) for path in files)}", f"synth_ecp5 -top {top}",
              f"tee -q -o {stat} stat -json"]
    try:
        # One thread, as in the full build: the threaded opt_clean of this Yosys races.
        result = subprocess.run(["yosys", "-q", "-l", str(out / f"{top}_yosys{attempt}.log"), "-p", "; ".join(script)],
                                cwd=tree, capture_output=True, text=True, timeout=1800,
                                env=dict(os.environ, YOSYS_MAX_THREADS="1"))
    except subprocess.TimeoutExpired:
        raise GrowthError(f"yosys on {top} ran past 30 minutes")
    if result.returncode != 0:
        raise GrowthError(f"yosys failed on {top} in {tree}: {(result.stderr or result.stdout).strip()[-400:]}")
    return count(stat, top)


def count(stat, top):
    """Cells of the flattened top, by type."""
    try:
        report = json.loads(stat.read_text())
        cells = report["modules"][f"\\{top}"]["num_cells_by_type"]
    except (OSError, ValueError, KeyError) as error:
        raise GrowthError(f"no cell count of {top} in {stat}: {error!r}")
    unknown = sorted(set(cells) - set(CELL_TYPES) - set(IGNORED))
    if unknown:
        raise GrowthError(f"{top} has cell types that are not counted: {', '.join(unknown)}")
    missing = [name for name in REQUIRED if not cells.get(name)]
    if missing:
        raise GrowthError(f"{top} has no {', '.join(missing)} in {stat}")
    counts = {name: int(cells.get(name, 0)) for name in CELL_TYPES}
    counts["LUT4+2CCU2C"] = counts["LUT4"] + 2 * counts["CCU2C"]
    return counts


def measure(tree, out):
    """Count every top twice. This Yosys is sometimes nondeterministic, and a count that
    differs between two runs of the same input is not a measurement."""
    out.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=2) as pool:
        jobs = {(top, attempt): pool.submit(synthesize, tree, top, out, attempt) for top in TOPS for attempt in (1, 2)}
        runs = {key: job.result() for key, job in jobs.items()}
    counts = {}
    for top in TOPS:
        if runs[(top, 1)] != runs[(top, 2)]:
            raise GrowthError(f"two runs of synth_ecp5 on {top} differ: {runs[(top, 1)]} and {runs[(top, 2)]}")
        counts[top] = runs[(top, 1)]
    counts["total"] = {name: sum(counts[top][name] for top in TOPS) for name in COLUMNS}
    return counts


def show(title, counts):
    widths = [max(len(name), 6) + 2 for name in COLUMNS]
    print(title)
    print(f"{'':16}" + "".join(f"{name:>{width}}" for name, width in zip(COLUMNS, widths)))
    for top, row in counts.items():
        print(f"{top:16}" + "".join(f"{row[name]:>{width},}" for name, width in zip(COLUMNS, widths)))
    print()


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--tree", type=Path, help="measure the rtl/ of this folder instead of the working tree")
    source.add_argument("--commit", help="measure the tree of this commit, exported with git archive")
    parser.add_argument("--base", help=f"also measure this commit (release 1.0 is {BASE}) and check the growth "
                                       "against a tenth of it, rounded down")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "growth")
    args = parser.parse_args(argv)
    args.out = args.out.resolve()

    try:
        tree = export(args.commit, args.out) if args.commit else (args.tree or ROOT).resolve()
        label = args.commit or str(tree)
        counts = measure(tree, args.out / label.strip("/").replace("/", "_"))
        show(f"merge unit of {label}", counts)
        if not args.base:
            return 0
        base_tree = export(args.base, args.out)
        base = measure(base_tree, args.out / args.base)
        show(f"merge unit of {args.base}", base)
    except (GrowthError, subprocess.CalledProcessError, OSError) as error:
        print(f"merge growth: ERROR {error}")
        return 2

    over = []
    print(f"{'':14}{'base':>8}{'now':>8}{'growth':>8}{'budget':>8}")
    for name in BUDGETED:
        budget = base["total"][name] // 10
        growth = counts["total"][name] - base["total"][name]
        print(f"{name:14}{base['total'][name]:>8,}{counts['total'][name]:>8,}{growth:>+8,}{budget:>8,}")
        if growth > budget:
            over.append(name)
    print(f"merge growth: {'FAIL, over budget in ' + ', '.join(over) if over else 'within budget'}")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
