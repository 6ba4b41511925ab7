#!/usr/bin/env python3
"""Line coverage of rtl/*.v by the top-level testbench's CI suite."""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tests" / "top"))
sys.path.insert(0, str(ROOT / "model"))

import bench  # noqa: E402
import run as top_run  # noqa: E402

TARGET = 90.0

# The harness never writes Verilator's coverage counters, so a module bound
# into spume_core writes them from its final block, which the harness runs
# before it returns. Each run's file lands beside its harness.cfg.
DUMP_MODULE = """\
/*verilator coverage_off*/
module coverage_dump;
    import "DPI-C" function void coverage_dump_write();
    final coverage_dump_write();
endmodule

bind spume_core coverage_dump u_coverage_dump ();
"""

DUMP_WRITER = r"""
#include <fstream>
#include <string>
#include "verilated.h"
#include "verilated_cov.h"

extern "C" void coverage_dump_write() {
    std::ifstream cmdline("/proc/self/cmdline", std::ios::binary);
    std::string program, config;
    std::getline(cmdline, program, '\0');
    std::getline(cmdline, config, '\0');
    std::string folder = config.substr(0, config.find_last_of('/') + 1);
    Verilated::threadContextp()->coveragep()->write(folder + "coverage.dat");
}
"""


def coverage_build(out):
    """A replacement for bench.build that adds line coverage and the dump module."""

    def build(name, core, libraries, height, frame_rows, threads=1, log=None):
        obj = out / f"obj_{name}"
        binary = obj / "harness"
        helpers = out / "helpers"
        helpers.mkdir(parents=True, exist_ok=True)
        dump_module = helpers / "coverage_dump.sv"
        dump_writer = helpers / "coverage_dump.cpp"
        dump_module.write_text(DUMP_MODULE)
        dump_writer.write_text(DUMP_WRITER)

        files = [Path(core)] + [path for folder in libraries for path in sorted(Path(folder).glob("*.v"))]
        flags = ["-O2", f"-GACTIVE_ROWS_RESET={height}", f"-GFRAME_ROWS_RESET={frame_rows}",
                 "--threads", str(threads), "--coverage-line"]
        digest = hashlib.sha256(" ".join(flags).encode())
        for path in files + [bench.PROBE, bench.HARNESS, dump_module, dump_writer]:
            digest.update(path.name.encode())
            digest.update(path.read_bytes())
        stamp = obj / "inputs.sha"
        if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
            return binary
        if obj.exists():
            shutil.rmtree(obj)
        obj.mkdir(parents=True)

        library_flags = [item for folder in libraries for item in ("-y", str(Path(folder).resolve()))]
        command = ["verilator", "--cc", "--exe", "--build", "-j", str(os.cpu_count() or 4), "--Mdir", str(obj),
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "spume_core", *flags, *library_flags,
                   str(Path(core).resolve()), str(bench.PROBE), str(dump_module), str(bench.HARNESS), str(dump_writer),
                   "-o", "harness", "-CFLAGS", "-O2 -std=c++17",
                   "-MAKEFLAGS", "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"]
        with open(log or obj / "build.log", "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=obj)
        if result.returncode != 0 or not binary.exists():
            raise bench.BenchError(f"coverage build {name} failed, see {log or obj / 'build.log'}")
        stamp.write_text(digest.hexdigest())
        return binary

    # The probe is bound in as in the testbench's own build, so the S ring
    # assertion and the cut-line check run here too.
    build.probe = True
    return build


def read_info(path):
    """Per source file, {line: hits} from verilator_coverage's lcov output."""
    files, current = {}, None
    for line in Path(path).read_text().splitlines():
        if line.startswith("SF:"):
            current = files.setdefault(str(Path(line[3:]).resolve()), {})
        elif line.startswith("DA:"):
            if current is None:
                raise ValueError(f"{path}: DA line outside a source file")
            number, hits = line[3:].split(",")[:2]
            current[int(number)] = max(current.get(int(number), 0), int(hits))
        elif line == "end_of_record":
            current = None
    return files


def uncovered_ranges(lines):
    """Uncovered line numbers folded into 'a-b' ranges."""
    ranges, start, last = [], None, None
    for number in sorted(n for n, hits in lines.items() if hits == 0):
        if start is not None and number == last + 1:
            last = number
            continue
        if start is not None:
            ranges.append((start, last))
        start = last = number
    if start is not None:
        ranges.append((start, last))
    return ", ".join(str(a) if a == b else f"{a}-{b}" for a, b in ranges)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "release" / "coverage")
    parser.add_argument("--suite", default="ci")
    parser.add_argument("--only", nargs="*", help="runs of the suite")
    parser.add_argument("--rtl", type=Path, help="another copy of the RTL, as for tests/top/run.py")
    parser.add_argument("--target", type=float, default=TARGET, help="percent of rtl/*.v lines")
    parser.add_argument("--reuse", action="store_true", help="merge the coverage files already in --out")
    args = parser.parse_args()

    out = args.out.resolve()
    runs_dir = out / "runs" / "coverage"
    if not args.reuse:
        if runs_dir.exists():
            shutil.rmtree(runs_dir)

        # testbench on the coverage build
        bench.BUILD = out
        bench.build = coverage_build(out)
        argv = ["--suite", args.suite, "--tag", "coverage"]
        if args.only:
            argv += ["--only", *args.only]
        if args.rtl:
            argv += ["--rtl", str(args.rtl)]
        testbench = top_run.main(argv)
        print(f"coverage: top-level testbench {'passed' if testbench == 0 else 'FAILED'} "
              f"(its verdict does not decide this check)")

    # one coverage file per run
    expected = [run["name"] for run in top_run.SUITES[args.suite] if not args.only or run["name"] in args.only]
    data = []
    for name in expected:
        path = runs_dir / name / "coverage.dat"
        if not path.is_file() or path.stat().st_size == 0:
            print(f"coverage: FAIL: run {name} wrote no coverage data ({path})")
            return 1
        data.append(path)

    merged = out / "merged.dat"
    info = out / "merged.info"
    for command in (["verilator_coverage", "--write", str(merged), *map(str, data)],
                    ["verilator_coverage", "--write-info", str(info), str(merged)]):
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            print(f"coverage: FAIL: {' '.join(command[:2])}: {result.stderr.strip()}")
            return 1
    try:
        files = read_info(info)
    except (OSError, ValueError) as error:
        print(f"coverage: FAIL: {error}")
        return 1

    # Verilator's dependency list tells a structural file from one never read
    read = set()
    for listing in out.glob("obj_coverage_*/Vspume_core__ver.d"):
        read |= {str(Path(word).resolve()) for word in listing.read_text().split() if word.endswith(".v")}

    # per file, rtl/*.v only
    rtl = (args.rtl or ROOT / "rtl").resolve()
    rows, total_lines, total_hit = [], 0, 0
    for source in sorted(rtl.glob("*.v")):
        lines = files.get(str(source))
        if lines is None:
            note = "simulated, no procedural line" if str(source) in read else "not simulated"
            rows.append((source.name, None, None, note))
            continue
        hit = sum(1 for hits in lines.values() if hits)
        total_lines += len(lines)
        total_hit += hit
        rows.append((source.name, hit, len(lines), uncovered_ranges(lines)))
    if total_lines == 0:
        print("coverage: FAIL: the coverage data holds no line of rtl/*.v")
        return 1

    report = [f"Line coverage of {rtl.relative_to(ROOT) if rtl.is_relative_to(ROOT) else rtl}/*.v, "
              f"suite {args.suite}, {len(data)} runs merged", "",
              f"{'file':28s} {'lines':>7s} {'covered':>8s} {'share':>7s}  uncovered lines"]
    for name, hit, count, missed in rows:
        if count is None:
            report.append(f"{name:28s} {'-':>7s} {'-':>8s} {'-':>7s}  {missed}")
        else:
            report.append(f"{name:28s} {count:7d} {hit:8d} {100.0 * hit / count:6.1f}%  {missed}")
    share = 100.0 * total_hit / total_lines
    passed = share >= args.target
    report += ["", f"{'total':28s} {total_lines:7d} {total_hit:8d} {share:6.1f}%",
               f"coverage: {'PASS' if passed else 'FAIL'}: {share:.1f}% of lines, target {args.target:.0f}%"]
    text = "\n".join(report) + "\n"
    (out / "coverage.txt").write_text(text)
    print(text, end="")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
