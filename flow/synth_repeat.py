#!/usr/bin/env python3
"""Repeated synthesis of one source tree, with the netlist digest and channel check of every run."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "flow"))

import netlist_check  # noqa: E402

LABELS = ["begin", "coarse", "map_ram", "map_ffram", "map_gates", "map_ffs", "map_luts", "map_cells", "check"]


def slang_primitives(tree, path):
    """Blackbox declarations, with their parameters, of the device primitives that the RTL
    instantiates, because read_slang cannot see parameters of modules that Yosys already holds."""
    datdir = Path(subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                                 check=True).stdout.strip()) / "ecp5"
    library = {file: file.read_text() for file in sorted(datdir.glob("*.v")) + sorted(datdir.glob("*.vh"))}
    used = set()
    for source in sorted((tree / "rtl").glob("*.v")):
        used |= set(re.findall(r"^\s*([A-Z][A-Z0-9_]+)\s*(?:#|u_)", source.read_text(), re.M))
    blocks = []
    for name in sorted(used):
        for file, text in library.items():
            match = re.search(rf"^module {name}\b.*?endmodule", text, re.M | re.S)
            if not match:
                continue
            body = match.group(0)
            if file.name != "cells_bb.v":
                header = body[:body.index(";") + 1]
                parameters = re.findall(r"^\s*parameter\b[^;]*;", body, re.M)
                body = "\n".join([header] + parameters + ["endmodule"])
            blocks.append("(* blackbox *)\n" + body)
            break
        else:
            raise SystemExit(f"synth repeat: no model of {name} in {datdir}")
    path.write_text("\n\n".join(blocks) + "\n")


def script(tree, out, args):
    sources = " ".join(str(path.relative_to(tree)) for path in sorted((tree / "rtl").glob("*.v")))
    if args.frontend == "slang":
        slang_primitives(tree, out / "primitives.v")
        lines = [f"read_slang -D SYNTHESIS --top {args.top} {out / 'primitives.v'} {sources}"]
    elif args.chparam:
        # as the netlist smoke test: the core with other reset values
        settings = " ".join(f"-set {name} {value}" for name, value in (item.split("=") for item in args.chparam))
        lines = [f"read_verilog -defer -sv {sources}", f"chparam {settings} {args.top}"]
    else:
        lines = [f"read_verilog -sv {sources}"]
    flags = " ".join(args.flags)
    if args.until:
        lines.append(f"synth_ecp5 {flags} -top {args.top} -run begin:{args.until}")
        lines.append(f"write_rtlil {out / 'partial.il'}")
    elif args.stages:
        # one RTLIL dump after every step of synth_ecp5
        for first, last in zip(LABELS, LABELS[1:] + [""]):
            lines.append(f"synth_ecp5 {flags} -top {args.top} -run {first}:{last}")
            lines.append(f"write_rtlil {out / ('after_' + first + '.il')}")
        lines.append(f"write_json {out / 'netlist.json'}")
    else:
        lines.append(f"synth_ecp5 {flags} -top {args.top} -json {out / 'netlist.json'}")
    return lines


def rtlil_census(path):
    """Digest of an RTLIL dump and the cell count of every channel's units in it."""
    units = {}
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for raw in handle:
            digest.update(raw)
            if not raw.startswith(b"  cell "):
                continue
            name = raw.split()[2].decode().replace("\\", "")
            match = netlist_check.CHANNEL.search(name)
            if match:
                path_below = name[match.end():].split(".")[:-1]
                key = path_below[0] if path_below else "(channel)"
                units.setdefault(key, [0] * netlist_check.CHANNELS)[int(match.group(1))] += 1
    return digest.hexdigest()[:16], units


def synthesize(number, tree, args):
    out = args.out / f"run{number}"
    out.mkdir(parents=True, exist_ok=True)
    for old in out.iterdir():
        old.unlink()
    (out / "synth.ys").write_text("\n".join(script(tree, out, args)) + "\n")
    env = dict(os.environ)
    if args.threads is not None:
        env["YOSYS_MAX_THREADS"] = str(args.threads)
    command = ["yosys", "-l", str(out / "synth.log"), "-s", str(out / "synth.ys")]
    if args.cpus:
        command = ["taskset", "-c", args.cpus] + command
    started = time.time()
    with open(out / "stdout.txt", "w") as handle:
        process = subprocess.Popen(command, cwd=tree, env=env, stdout=handle, stderr=subprocess.STDOUT)
        _, status, usage = os.wait4(process.pid, 0)
    seconds = time.time() - started
    code = os.waitstatus_to_exitcode(status)

    log = (out / "synth.log").read_text(errors="replace") if (out / "synth.log").exists() else ""
    passes = re.findall(r"^[\d.]+ Executing (\S+) pass", log, re.M)
    row = {"run": number, "seconds": seconds, "peak_mb": usage.ru_maxrss / 1024,
           "exit": "ok" if code == 0 else (f"signal {-code}" if code < 0 else f"exit {code}"),
           "last_pass": passes[-1] if passes else "-"}
    stages = []
    for label in LABELS:
        dump = out / f"after_{label}.il"
        if dump.exists():
            stages.append(hashlib.sha256(dump.read_bytes()).hexdigest()[:12])
            if not args.keep:
                dump.unlink()
    row["stages"] = " ".join(stages)
    partial = out / "partial.il"
    if code == 0 and partial.exists():
        row["digest"], row["units"] = rtlil_census(partial)
        if not args.keep:
            partial.unlink()
    netlist = out / "netlist.json"
    if code == 0 and netlist.exists():
        module = netlist_check.load_top(netlist, args.top)
        counts = netlist_check.census(module)
        row["digest"] = netlist_check.digest(module)[:16]
        row["findings"] = netlist_check.check(counts)
        row["totals"] = {kind: [sum(v for k, v in counts.items() if k[0] == n and k[2] == kind)
                                for n in range(netlist_check.CHANNELS)]
                         for kind in ("LUT4", "TRELLIS_FF", "DP16KD", "MULT18X18D")}
        (out / "census.txt").write_text(netlist_check.table(counts) + "\n")
        if not args.keep:
            netlist.unlink()
    print(f"synth repeat: run {number} {row['exit']} after {seconds:.0f} s", flush=True)
    return row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tree", type=Path, default=ROOT, help="folder with rtl/ and model/tables/")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--runs", type=int, default=5)
    parser.add_argument("--jobs", type=int, default=1, help="syntheses side by side")
    parser.add_argument("--threads", type=int, help="YOSYS_MAX_THREADS of every run")
    parser.add_argument("--cpus", help="taskset CPU list of every run")
    parser.add_argument("--frontend", choices=["verilog", "slang"], default="verilog")
    parser.add_argument("--top", default="spume_top")
    parser.add_argument("--chparam", nargs="*", default=[], help="NAME=VALUE parameters of the top, read with -defer")
    parser.add_argument("--until", choices=LABELS[1:], help="stop synth_ecp5 before this step and digest the design")
    parser.add_argument("--stages", action="store_true", help="digest the design after every synth_ecp5 step")
    parser.add_argument("--keep", action="store_true", help="keep netlists and dumps")
    parser.add_argument("flags", nargs="*", help="extra synth_ecp5 options, after --")
    args = parser.parse_args()
    args.tree = args.tree.resolve()
    args.out = args.out.resolve()

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        rows = list(pool.map(lambda n: synthesize(n, args.tree, args), range(1, args.runs + 1)))

    lines = ["| Run | Result | Last pass | Time (s) | Peak (MB) | DP16KD per channel | MULT18X18D per channel "
             "| LUT4 per channel | TRELLIS_FF per channel | Channel check | Netlist digest |",
             "|---|---|---|---|---|---|---|---|---|---|---|"]
    for row in rows:
        totals = row.get("totals")
        cells = [" ".join(map(str, totals[kind])) if totals else "-"
                 for kind in ("DP16KD", "MULT18X18D", "LUT4", "TRELLIS_FF")]
        verdict = "-" if "findings" not in row else ("pass" if not row["findings"] else "FAIL")
        lines.append(f"| {row['run']} | {row['exit']} | {row['last_pass']} | {row['seconds']:.0f} | "
                     f"{row['peak_mb']:.0f} | " + " | ".join(cells) + f" | {verdict} | {row.get('digest', '-')} |")
    if any(row["stages"] for row in rows):
        lines.append("")
        lines.append("Design digest after each step (" + ", ".join(LABELS) + "):")
        lines += [f"run {row['run']}: {row['stages']}" for row in rows]
    for row in rows:
        uneven = {unit: values for unit, values in sorted(row.get("units", {}).items()) if len(set(values)) > 1}
        if uneven:
            lines.append(f"run {row['run']}: cells per channel differ in " +
                         ", ".join(f"{unit} {values}" for unit, values in uneven.items()))
        for finding in row.get("findings", []):
            lines.append(f"run {row['run']}: {finding}")
    summary = "\n".join(lines)
    (args.out / "summary.md").write_text(summary + "\n")
    print(summary)
    digests = {row.get("digest") for row in rows}
    same = len(digests) == 1 and None not in digests and all(not row.get("findings") for row in rows)
    print(f"synth repeat: {'every run gave the same design' if same else 'runs differ or failed'}")
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
