#!/usr/bin/env python3
"""Reset values of ACTIVE_ROWS and FRAME_ROWS built into the core, against the frame size rule."""

import argparse
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PARAMETERS = ("ACTIVE_ROWS_RESET", "FRAME_ROWS_RESET")
# Every level that carries the two parameters, from the image top down.
DEFAULT_TOPS = ("spume_top", "spume_core", "hdr_channel", "channel_regs")
BENCH_TOP = "spume_core"

MODULE_RE = re.compile(r"^module (\S+)$")
PARAMETER_RE = re.compile(r"^  parameter \\(\w+) (\S+)$")
SIZED_RE = re.compile(r"^(\d+)'(s?)([01]+)$")


class CheckError(RuntimeError):
    pass


def rule_breaks(height, frame_rows):
    """The frame size rule of the specification (Channel pipeline): H >= 10 and H + 9 <= F <= 1023."""
    faults = []
    if height < 10:
        faults.append(f"H = {height}, below 10")
    if frame_rows < height + 9:
        faults.append(f"F = {frame_rows}, below H + 9 = {height + 9}")
    if frame_rows > 1023:
        faults.append(f"F = {frame_rows}, above 1023")
    return faults


def bench_sizes():
    """(H, F) of every top-level run, as the benches build the core for them."""
    sys.path.insert(0, str(ROOT / "tests" / "top"))
    try:
        import long as long_runs
        import run as top_run
        from suites import SUITES
    except Exception as error:
        raise CheckError(f"cannot load the top-level run lists: {error}") from error
    sizes = {}
    runs = [run for suite in SUITES.values() for run in suite] + list(long_runs.LONG)
    for run in runs:
        try:
            size = top_run.frame_size(run)
        except Exception as error:
            raise CheckError(f"run {run['name']}: {error}") from error
        sizes.setdefault(size, []).append(run["name"])
    if not sizes:
        raise CheckError("no top-level run found")
    return sizes


def value(text, where):
    if re.fullmatch(r"-?\d+", text):
        return int(text)
    match = SIZED_RE.match(text)
    if not match:
        raise CheckError(f"{where}: cannot read the value {text!r}")
    width, signed, bits = int(match.group(1)), match.group(2), match.group(3)
    number = int(bits, 2)
    if signed and bits[0] == "1" and len(bits) == width:
        number -= 1 << width
    return number


def elaborate(rtl, top, sizes, work):
    """Return {module: {parameter: value}} of every module that carries the parameters."""
    sources = sorted(str(path) for path in Path(rtl).glob("*.v"))
    if not sources:
        raise CheckError(f"{rtl}: no Verilog sources")
    out = Path(work) / f"{top}_{'_'.join(str(n) for n in sizes) or 'default'}.il"
    chparam = " ".join(f"-chparam {name} {number}" for name, number in zip(PARAMETERS, sizes))
    # Device primitives stay black boxes, and a missing channel_regs is caught below.
    script = f"read_verilog -defer {' '.join(sources)}; hierarchy -top {top} {chparam}; write_rtlil {out}"
    result = subprocess.run(["yosys", "-q", "-p", script], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0 or not out.exists():
        lines = [line for line in (result.stdout + result.stderr).splitlines() if "ERROR" in line]
        raise CheckError(f"yosys could not elaborate {top}: {' '.join(lines) or 'no output'}")

    found, module = {}, None
    for line in out.read_text().splitlines():
        if match := MODULE_RE.match(line):
            module = match.group(1)
        elif (match := PARAMETER_RE.match(line)) and match.group(1) in PARAMETERS:
            found.setdefault(module, {})[match.group(1)] = value(match.group(2), f"{top} {module}")
    for module, values in found.items():
        if set(values) != set(PARAMETERS):
            raise CheckError(f"{top}: {module} carries only {sorted(values)}")
    if not any(module.endswith("channel_regs") for module in found):
        raise CheckError(f"{top}: no channel_regs in the elaborated design")
    return found


def check(rtl, top, sizes, work):
    """Return the faults of one elaboration; sizes are the values given to the top, or ()."""
    found = elaborate(rtl, top, sizes, work)
    faults = []
    given = tuple(sizes) or None
    for module, values in sorted(found.items()):
        height, frame_rows = values["ACTIVE_ROWS_RESET"], values["FRAME_ROWS_RESET"]
        name = module.split("\\")[-1]
        for fault in rule_breaks(height, frame_rows):
            faults.append(f"{top}: {name} has {fault}")
        if given and (height, frame_rows) != given:
            faults.append(f"{top}: {name} has H = {height}, F = {frame_rows} instead of {given}")
    return found, faults


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="folder of the core's sources")
    parser.add_argument("--size", action="append", default=[], metavar="H,F",
                        help="another (H, F) to build the bench core with")
    args = parser.parse_args(argv)

    failures = []
    try:
        if shutil.which("yosys") is None:
            raise CheckError("yosys is not on PATH")
        sizes = bench_sizes()
        for text in args.size:
            height, frame_rows = (int(part) for part in text.split(","))
            sizes.setdefault((height, frame_rows), []).append("--size")

        with tempfile.TemporaryDirectory(prefix="reset_values_") as work:
            for top in DEFAULT_TOPS:
                found, faults = check(args.rtl, top, (), work)
                values = sorted({(v["ACTIVE_ROWS_RESET"], v["FRAME_ROWS_RESET"]) for v in found.values()})
                print(f"{top}, default values: (H, F) {values} at {len(found)} levels")
                failures += faults
            for size, runs in sorted(sizes.items()):
                found, faults = check(args.rtl, BENCH_TOP, size, work)
                print(f"{BENCH_TOP}, H = {size[0]} and F = {size[1]} for {', '.join(runs)}: {len(found)} levels")
                failures += faults
    except (CheckError, OSError, ValueError) as error:
        failures.append(str(error))

    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"reset values: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
