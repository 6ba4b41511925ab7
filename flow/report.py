#!/usr/bin/env python3
"""Summary and pass/fail of nextpnr-ecp5 runs from the JSON report and the log."""

import argparse
import fnmatch
import json
import os
import re
import sys

GLOBAL_PREFIX = "$glbnet$"
# written by flow/route_limit.py when it stops a run at its routing limit
STOPPED_NOTE = "route_stopped.txt"
MAIN_RESOURCES = [
    ("TRELLIS_COMB", "LUT4"), ("TRELLIS_FF", "FF"), ("TRELLIS_RAMW", "RAMW"), ("DP16KD", "EBR"),
    ("MULT18X18D", "MULT18"), ("ALU54B", "ALU54"), ("TRELLIS_IO", "IO"), ("IOLOGIC", "IOLOGIC"),
    ("SIOLOGIC", "SIOLOGIC"), ("DCCA", "DCCA"), ("EHXPLLL", "PLL"), ("ECLKSYNCB", "ECLKSYNCB"),
    ("CLKDIVF", "CLKDIVF"),
]


class ReportError(Exception):
    pass


def lpf_clocks(path):
    clocks = {}
    pattern = re.compile(r'^\s*FREQUENCY\s+(?:PORT|NET)\s+"?([^"\s]+)"?\s+([0-9.]+)\s*MHz\s*;', re.I)
    for line in open(path):
        match = pattern.match(line)
        if match:
            clocks[match.group(1)] = float(match.group(2))
    if not clocks:
        raise ReportError("%s has no FREQUENCY constraint" % path)
    return clocks


def read_log(path):
    text = open(path, errors="replace").read()
    log = {"constrained": {}, "fmax": {}, "cross": [], "warnings": [], "errors": [], "hold": []}
    for match in re.finditer(r"constraining clock net '([^']+)' to ([0-9.]+) MHz", text):
        log["constrained"][match.group(1)] = float(match.group(2))
    for match in re.finditer(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)", text):
        log["fmax"][match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
    crosses = {}
    for match in re.finditer(r"Max delay (.+?)\s+-> (.+?)\s*: ([0-9.]+) ns", text):
        crosses[(match.group(1).strip(), match.group(2).strip())] = float(match.group(3))
    log["cross"] = sorted(crosses.items())
    for line in text.splitlines():
        if line.startswith("Warning:"):
            log["warnings"].append(line)
        elif line.startswith("ERROR:") and "Hold/min time violation" not in line:
            log["errors"].append(line)
        if "Hold/min time violation for" in line:
            log["hold"].append(line.split(":", 1)[1].strip())
        if "out of legal range" in line:
            log["errors"].append(line)
    counts = re.findall(r"(\d+) Hold/min time violations", text)
    log["hold_count"] = int(counts[-1]) if counts else 0
    log["finished"] = "Program finished normally" in text
    return log


def strip_clock(name):
    name = name.replace("posedge ", "").replace("negedge ", "")
    return name[len(GLOBAL_PREFIX):] if name.startswith(GLOBAL_PREFIX) else name


def summarize(run, args, out, achieved_by_clock):
    """Write the summary of one run, fill achieved_by_clock and return the failures."""
    failures = []
    stopped_path = os.path.join(run, STOPPED_NOTE)
    if os.path.exists(stopped_path):
        note = open(stopped_path).read().strip()
        out.write("Run %s\n  not finished: %s\nResult: NOT FINISHED\n\n" % (run, note))
        return ["not finished: %s" % note]
    report_path = os.path.join(run, "report.json")
    log_path = os.path.join(run, "pnr.log")
    for path in (report_path, log_path):
        if not os.path.exists(path):
            failures.append("missing %s" % path)
    if failures:
        out.write("Run %s\n  %s\n\n" % (run, "; ".join(failures)))
        return failures

    report = json.load(open(report_path))
    log = read_log(log_path)
    for section in ("fmax", "utilization"):
        if section not in report or not report[section]:
            failures.append("report section '%s' missing or empty" % section)
    if not log["fmax"]:
        failures.append("log has no 'Max frequency' lines")
    if not log["finished"]:
        failures.append("log does not end normally")
    for line in log["errors"]:
        if "Max frequency" not in line:
            failures.append("nextpnr: %s" % line)

    out.write("Run %s\n\n" % run)
    out.write("Utilization\n")
    out.write("  %-10s %-12s %8s %10s %6s\n" % ("resource", "bel", "used", "available", "use"))
    utilization = report.get("utilization", {})
    shown = [bel for bel, _ in MAIN_RESOURCES]
    shown += sorted(b for b, v in utilization.items() if v.get("used") and b not in shown)
    labels = dict(MAIN_RESOURCES)
    for bel in shown:
        if bel not in utilization:
            failures.append("utilization has no entry for %s" % bel)
            continue
        used, available = utilization[bel]["used"], utilization[bel]["available"]
        share = 100.0 * used / available if available else 0.0
        out.write("  %-10s %-12s %8d %10d %5.1f%%\n" % (labels.get(bel, bel), bel, used, available, share))

    if args.lpf is None:
        targets = None
    else:
        targets = lpf_clocks(args.lpf)
        for name, mhz in targets.items():
            accepted = log["constrained"].get(name)
            if accepted is None:
                failures.append("LPF clock %s was not applied by nextpnr" % name)
            elif abs(accepted - round(mhz, 2)) > 0.011:
                failures.append("LPF clock %s applied at %.2f MHz, not %.3f" % (name, accepted, mhz))

    out.write("\nClocks\n")
    out.write("  %-18s %11s %13s %10s  %s\n" % ("clock", "target MHz", "achieved MHz", "slack ns", "result"))
    timed = set()
    for key in sorted(report.get("fmax", {})):
        entry = report["fmax"][key]
        name = strip_clock(key)
        timed.add(name)
        achieved, constraint = entry["achieved"], entry["constraint"]
        achieved_by_clock[name] = achieved
        if targets is None:
            expected = args.clock_targets.get(name, args.freq)
        else:
            expected = targets.get(name)
        if expected is None:
            result = "UNCONSTRAINED (no target of its own)"
            failures.append("clock %s has no frequency of its own in the %s"
                            % (name, "LPF" if targets is not None else "--clock list"))
        elif abs(constraint - expected) > 1e-3 * expected:
            result = "WRONG TARGET (%.3f MHz applied)" % constraint
            failures.append("clock %s timed at %.3f MHz, target %.3f" % (name, constraint, expected))
        elif achieved < constraint:
            result = "UNMET"
            failures.append("clock %s reaches %.2f MHz of %.3f" % (name, achieved, constraint))
        else:
            result = "met"
        slack = 1000.0 / constraint - 1000.0 / achieved
        logged = log["fmax"].get(key)
        if logged is None or abs(logged[0] - achieved) > 0.01:
            failures.append("clock %s: log and JSON report disagree" % name)
        out.write("  %-18s %11.3f %13.2f %10.3f  %s\n" % (name, expected or constraint, achieved, slack, result))
    if targets is not None:
        for name, mhz in sorted(targets.items()):
            if name in timed:
                continue
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.untimed):
                out.write("  %-18s %11.3f %13s %10s  %s\n" % (name, mhz, "-", "-", "no register paths in nextpnr"))
            else:
                out.write("  %-18s %11.3f %13s %10s  %s\n" % (name, mhz, "-", "-", "NOT TIMED"))
                failures.append("clock %s is constrained but has no timed paths" % name)

    out.write("\nCross-domain maximum delays (not timed by nextpnr)\n")
    if log["cross"]:
        for (source, target), delay in log["cross"]:
            out.write("  %-24s -> %-24s %6.2f ns\n" % (strip_clock(source), strip_clock(target), delay))
    else:
        out.write("  none\n")

    # nextpnr prints the hold section only when it has violations to list
    if log["hold_count"] or log["hold"]:
        out.write("\nHold: %d violations\n" % max(log["hold_count"], len(log["hold"])))
        for line in log["hold"]:
            out.write("  %s\n" % line)
        failures.append("%d hold violations" % max(log["hold_count"], len(log["hold"])))
    else:
        out.write("\nHold: no violations reported\n")
    warnings = [w for w in log["warnings"] if not any(re.search(p, w) for p in args.allow_warning)]
    out.write("Warnings: %s\n" % (len(warnings) if warnings else "none"))
    for warning in warnings:
        out.write("  %s\n" % warning)
        failures.append("nextpnr %s" % warning)

    out.write("Result: %s\n" % ("PASS" if not failures else "FAIL"))
    for failure in failures:
        out.write("  - %s\n" % failure)
    out.write("\n")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="run folders holding report.json and pnr.log")
    parser.add_argument("--lpf", help="constraint file whose FREQUENCY lines are the clock targets")
    parser.add_argument("--freq", type=float, help="target of every clock without --clock (out-of-context runs)")
    parser.add_argument("--clock", action="append", default=[], help="NET=MHZ target of one clock (out of context)")
    parser.add_argument("--untimed", action="append", default=[],
                        help="glob of LPF clocks that drive no timed register (edge clocks, PLL reference)")
    parser.add_argument("--allow-warning", action="append", default=[], help="regex of an accepted warning")
    parser.add_argument("--release", action="store_true",
                        help="first run is the committed seed; it and at least one other must pass")
    args = parser.parse_args()
    if (args.lpf is None) == (args.freq is None and not args.clock):
        parser.error("give either --lpf or --freq and --clock targets")
    try:
        args.clock_targets = {item.split("=")[0]: float(item.split("=")[1]) for item in args.clock}
    except (IndexError, ValueError):
        parser.error("--clock takes NET=MHZ")

    results = []
    achieved = []
    try:
        for run in args.runs:
            achieved.append({})
            results.append((run, summarize(run, args, sys.stdout, achieved[-1])))
    except (OSError, ValueError, KeyError, ReportError) as error:
        print("report: %s" % error, file=sys.stderr)
        return 1

    if args.release:
        clocks = sorted(set().union(*achieved))
        print("Achieved MHz per seed")
        print("  %-12s" % "clock" + "".join("%12s" % os.path.basename(run) for run, _ in results))
        for clock in clocks:
            print("  %-12s" % clock + "".join("%12s" % ("%.2f" % a[clock] if clock in a else "-") for a in achieved))
        stopped = [bool(failures) and failures[0].startswith("not finished") for _, failures in results]
        routed = ["no" if stop else "yes" if a else "-" for stop, a in zip(stopped, achieved)]
        print("  %-12s" % "routed" + "".join("%12s" % word for word in routed))
        print()
        print("Release runs")
        for index, (run, failures) in enumerate(results):
            role = "committed" if index == 0 else "other"
            if not failures:
                verdict = "PASS"
            elif stopped[index]:
                verdict = "NOT FINISHED (%s)" % failures[0].split(": ", 1)[1]
            else:
                verdict = "FAIL (%d)" % len(failures)
            print("  %-40s %-9s %s" % (run, role, verdict))
        committed_ok = not results[0][1]
        others_ok = sum(1 for _, failures in results[1:] if not failures)
        passed = committed_ok and others_ok >= 1 and len(results) >= 4
        print("Release: %s (committed seed %s, %d of %d other seeds pass, not finished: %d)"
              % ("PASS" if passed else "FAIL", "passes" if committed_ok else "fails", others_ok, len(results) - 1,
                 sum(stopped)))
        return 0 if passed else 1
    return 0 if all(not failures for _, failures in results) else 1


if __name__ == "__main__":
    sys.exit(main())
