#!/usr/bin/env python3
"""Compare the frozen pins, clocks, PLL settings and floorplan regions with a release commit."""

import argparse
import difflib
import importlib.util
import itertools
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RELEASE_1_0 = "31ed2b3"

LPF = "constraints/spume.lpf"
TOP = "rtl/spume_top.v"
FLOORPLAN = "flow/floorplan.py"

UNITS = ("u_rx", "u_rings", "u_merge", "u_lum_log", "u_detect_filter", "u_retinex", "u_stats",
         "u_port", "u_regs", "u_flywheel", "other")
CELL_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D")


class FreezeError(Exception):
    pass


def read(path, commit):
    if commit is None:
        return (ROOT / path).read_text()
    result = subprocess.run(["git", "-C", str(ROOT), "show", f"{commit}:{path}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise FreezeError(f"cannot read {path} at {commit}: {result.stderr.strip()}")
    return result.stdout


# pin and clock lines
def lpf_lines(text):
    lines = []
    for line in text.splitlines():
        line = line.split("#")[0].strip()
        if re.match(r"^(LOCATE|IOBUF|FREQUENCY|BLOCK|INPUT_SETUP|CLOCK_TO_OUT|MULTICYCLE|MAXDELAY)\b", line):
            lines.append(line)
    if not lines:
        raise FreezeError("no pin or clock line found in the LPF")
    return lines


# PLL parameters of every EHXPLLL instance
def pll_lines(text):
    lines = []
    for match in re.finditer(r"EHXPLLL\s*#\s*\((.*?)\)\s*(\w+)\s*\(", text, re.S):
        for parameter in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", match.group(1)):
            lines.append(f"{match.group(2)}.{parameter.group(1)} = {parameter.group(2).strip()}")
    if not lines:
        raise FreezeError("no EHXPLLL instance with parameters found in the top level")
    return lines


# regions and the region every unit's cells go to
def floorplan_lines(text):
    # Only the definitions ahead of the nextpnr part are loaded.
    marker = 'if "ctx" not in globals():'
    if marker not in text:
        raise FreezeError("floorplan script has no nextpnr entry point to stop at")
    with tempfile.TemporaryDirectory() as scratch:
        path = Path(scratch) / "floorplan_frozen.py"
        path.write_text(text.split(marker)[0])
        spec = importlib.util.spec_from_file_location("floorplan_frozen", path)
        module = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(module)
    lines = [f"region {name} = {module.REGIONS[name]}" for name in sorted(module.REGIONS)]
    for channel, unit, cell_type in itertools.product(range(4), UNITS, CELL_TYPES):
        try:
            region = module.region_of(channel, unit, cell_type)
        except module.FloorplanError as error:
            region = f"error: {error}"
        lines.append(f"channel {channel} {unit} {cell_type} -> {region}")
    return lines


def compare(name, old, new, ref):
    diff = list(difflib.unified_diff(old, new, f"{name} at {ref}", f"{name} now", lineterm="", n=0))
    print(f"{name}: {len(new)} lines compared, {'unchanged' if not diff else 'CHANGED'}")
    for line in diff:
        print("  " + line)
    return not diff


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ref", default=RELEASE_1_0, help="release commit (default: release 1.0's RTL)")
    parser.add_argument("--commit", default=None, help="commit to check (default: the working tree)")
    args = parser.parse_args()

    try:
        checks = [
            compare("LPF pin and clock lines", lpf_lines(read(LPF, args.ref)), lpf_lines(read(LPF, args.commit)), args.ref),
            compare("PLL settings", pll_lines(read(TOP, args.ref)), pll_lines(read(TOP, args.commit)), args.ref),
            compare("floorplan regions", floorplan_lines(read(FLOORPLAN, args.ref)),
                    floorplan_lines(read(FLOORPLAN, args.commit)), args.ref),
        ]
    except FreezeError as error:
        print(f"freeze check: FAIL: {error}")
        return 1
    if all(checks):
        print(f"freeze check: pass: pins, clocks, PLL and regions as at {args.ref}")
        return 0
    print(f"freeze check: FAIL: differences from {args.ref} above")
    return 1


if __name__ == "__main__":
    sys.exit(main())
