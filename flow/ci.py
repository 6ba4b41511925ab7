#!/usr/bin/env python3
"""Run every CI check side by side and print one summary line."""

import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
LOGS = ROOT / "build" / "ci"

# name, command, time-out in seconds
CHECKS = [
    ("lint", "make lint", 600),
    ("tables", "python3 -m spume.tables --check", 300),
    ("frame size reset values", "python3 flow/reset_values.py", 300),
    ("pin plan", "python3 flow/pinplan.py --check", 120),
    ("pin table", "python3 flow/pin_table.py --check", 120),
    ("I/O budgets", "python3 flow/io_budget.py", 120),
    ("model tests", "python3 -m pytest -q -p no:cacheprovider tests/model -m 'not fullsize'", 1500),
    ("model tests, full-size scenes", "python3 -m pytest -q -p no:cacheprovider tests/model -m fullsize "
                                      "-k 'not test_ghost_figures'", 1800),
    ("ghost figures", "python3 -m pytest -q -p no:cacheprovider tests/model/test_motion_figures.py "
                      "-k test_ghost_figures", 1500),
    ("unit detect_filter", "sh sim/unit/detect_filter/run.sh", 1500),
    ("unit merge and lum_log", "make -C sim/unit/merge_lum test", 1500),
    ("unit receiver and flywheel", "make -C sim/unit/rx test", 1500),
    ("unit retinex and port", "make -C sim/unit/retinex_out test", 1500),
    ("unit registers and resets", "make -C sim/unit/regs test", 1500),
    ("top-level testbench", "python3 tests/top/run.py --suite ci", 2400),
    ("four-state run", "sh sim/four_state/run.sh", 900),
    ("synthesis and pack", "make synth pack", 2400),
    ("planted faults", "python3 tests/faults/faults.py run", 5400),
]


def run(check):
    name, command, timeout = check
    log = LOGS / (name.replace(" ", "_").replace("/", "_") + ".log")
    start = time.time()
    env = dict(os.environ, PYTHONPATH=str(ROOT / "model"), TMPDIR="/tmp")
    with log.open("w") as handle:
        try:
            result = subprocess.run(command, shell=True, cwd=ROOT, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout, env=env)
            status = "passed" if result.returncode == 0 else f"failed (exit {result.returncode})"
        except subprocess.TimeoutExpired:
            status = f"failed (time-out after {timeout} s)"
    return name, status, time.time() - start, log


def main():
    LOGS.mkdir(parents=True, exist_ok=True)
    only = set(sys.argv[1:])
    checks = [check for check in CHECKS if not only or check[0] in only]
    jobs = int(os.environ.get("CI_JOBS", "8"))
    results = []
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        for name, status, seconds, log in pool.map(run, checks):
            print(f"ci: {name}: {status} in {seconds:.0f} s", flush=True)
            if status != "passed":
                print(f"ci: last lines of {log.relative_to(ROOT)}:")
                lines = log.read_text(errors="replace").splitlines()[-25:]
                print("\n".join("    " + line for line in lines), flush=True)
            results.append(status)
    passed = sum(status == "passed" for status in results)
    failed = len(results) - passed
    print(f"ci: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
