#!/usr/bin/env python3
"""Routed delay of every clock-domain crossing against the specification's bounds."""

import argparse
import hashlib
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
DEVICE = ["--85k", "--package", "CABGA756", "--speed", "8"]

SYNC_FILES = ("sync_bit.v", "clock_reset_sync.v")

# Clock nets by domain group. Every net is its own domain; the group only
# picks the row of the crossing table.
GROUPS = [
    (r"sys_clk", "sys"),
    (r"pix_clk", "pix"),
    (r"reg_clk", "reg"),
    (r"sclk\[\d\]", "sclk"),
    (r"eclk\[\d\]", "eclk"),
    (r"pin", "pins"),
]

# Held-payload captures: (row, source group, destination group, source
# register, RTL file of the receiving flops, bound in ns). Source registers
# are matched by the flattened names that yosys gives their flops, which keep
# the RTL name. Receiving flops are matched by their RTL file alone, because
# yosys often names them after a wire further down.
CAPTURES = [
    ("line events and payload", "sclk", "sys", r"\.u_event\.src_hold$", "sync_event.v", 10.1),
    ("pass ticks and payload", "sys", "pix", r"\.u_tick\.src_hold$", "sync_event.v", 13.4),
    ("register and table writes", "reg", "sys",
     r"\.u_regs\.(table_payload|curve|knee_t0|knee_shift|det_t[123]|dark_t|out_(lo|mid|hi)|leak|line_offset|"
     r"row_period|tick_window|active_rows|frame_rows|motion)$", "channel_regs.v", 10.1),
    ("status snapshots and events", "sys", "reg", r"\.u_regs\.(snap_data|table_result)$", "channel_regs.v", 20.2),
    ("status snapshots and events", "sys", "reg", r"\.u_applied\.src_hold$", "sync_event.v", 20.2),
]

# Synchronizer inputs carry no bound, except the Gray-coded ring count. These
# rows are matched by the first flop, whose name never changes because its
# output feeds the second flop alone.
SYNCHRONIZED = [
    ("S ring written-word count", "sclk", "sys", r"\.u_count_sync\.meta$", 8.9),
]

# Every bounded row must be found in the routed design.
EXPECTED_ROWS = ["S ring written-word count", "line events and payload", "pass ticks and payload",
                 "register and table writes", "status snapshots and events"]


class CheckError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def register_name(cell):
    """Flattened RTL register name of a flop cell, or the cell name."""
    return re.sub(r"_TRELLIS_FF_.*$", "", cell)


def group_of(domain):
    for pattern, group in GROUPS:
        if re.fullmatch(pattern, domain):
            return group
    return domain


def write_sdf(routed, sdf, log):
    """Delays of the routed design as nextpnr computes them, without routing again."""
    command = ["nextpnr-ecp5", *DEVICE, "--json", str(routed), "--no-pack", "--no-place", "--no-route",
               "--threads", "1", "--sdf", str(sdf) + ".tmp", "-l", str(log), "-q"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"nextpnr could not load {routed}: {result.stderr.strip()[-400:]}")
    Path(str(sdf) + ".tmp").replace(sdf)


def read_sdf(path):
    """Interconnect, cell arcs and timing checks of an SDF file in ns, the worst of each min:typ:max."""
    pin = r"(?:\((?:posedge|negedge) ([^()\s]+)\)|([^()\s]+))"
    triple = r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)"
    interconnect = re.compile(rf"^\s*\(INTERCONNECT (\S+) (\S+) {triple}(?: {triple})?\)\s*$")
    iopath = re.compile(rf"^\s*\(IOPATH {pin} {pin} {triple}(?: {triple})?\)\s*$")
    check = re.compile(rf"^\s*\((SETUPHOLD|SETUP) {pin} {pin} {triple}")
    instance = re.compile(r"^\s*\(INSTANCE ?(.*)\)\s*$")
    celltype = re.compile(r'^\s*\(CELLTYPE "([^"]+)"\)\s*$')
    skipped = re.compile(r"^\s*(\(DELAYFILE|\(SDFVERSION|\(DESIGN|\(VENDOR|\(PROGRAM|\(DIVIDER|\(TIMESCALE|"
                         r"\(CELL\s*$|\(DELAY\s*$|\(ABSOLUTE\s*$|\(TIMINGCHECK\s*$|\)+\s*$|\(HOLD |\(WIDTH |"
                         r"\(RECOVERY |\(REMOVAL |\(PERIOD |\s*$)")

    def worst(groups):
        values = [float(v) for v in groups if v not in (None, "")]
        if not values:
            raise CheckError(f"{path}: a delay without a value")
        return max(values) / 1000.0

    def split_pin(text):
        cell, _, port = unescape(text).rpartition("/")
        return cell, port

    wires = {}
    arcs = defaultdict(list)
    checks = defaultdict(dict)
    types = {}
    cell = current_type = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = interconnect.match(line)
            if match:
                wires[split_pin(match.group(2))] = (split_pin(match.group(1)), worst(match.groups()[2:]))
                continue
            match = iopath.match(line)
            if match:
                source = match.group(1) or match.group(2)
                target = match.group(3) or match.group(4)
                arcs[(cell, target)].append((source, worst(match.groups()[4:])))
                continue
            match = check.match(line)
            if match:
                data = match.group(2) or match.group(3)
                clock = match.group(4) or match.group(5)
                # SETUPHOLD lists each pin twice (rising and falling data), so keep the worst
                value = worst(match.groups()[5:8])
                known = checks[cell].get((data, clock))
                checks[cell][(data, clock)] = value if known is None else max(known, value)
                continue
            match = celltype.match(line)
            if match:
                current_type = match.group(1)
                continue
            match = instance.match(line)
            if match:
                cell = unescape(match.group(1).strip())
                types[cell] = current_type
                continue
            if not skipped.match(line):
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()[:120]}")
    if not wires or not checks:
        raise CheckError(f"{path} holds no interconnect or no timing check")
    checks = {cell: [(data, clock, value) for (data, clock), value in items.items()] for cell, items in checks.items()}
    return wires, arcs, checks, types


def read_netlist(path):
    """Clock net name of every (cell, port) and the src attribute of every cell."""
    design = json.load(open(path))
    modules = design.get("modules", {})
    tops = [m for m in modules.values() if m.get("attributes", {}).get("top")] or list(modules.values())
    if len(tops) != 1:
        raise CheckError(f"{path}: cannot tell the top module")
    top = tops[0]
    names = {}
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, []).append(name)
    ports, sources = {}, {}
    for name, cell in top["cells"].items():
        sources[name] = cell.get("attributes", {}).get("src", "")
        for port, bits in cell["connections"].items():
            if len(bits) == 1 and isinstance(bits[0], int):
                ports[(name, port)] = bits[0]
    return names, ports, sources


def net_name(names, bit):
    """The name nextpnr gives a net: its global name without the prefix, else the shortest public name."""
    candidates = names.get(bit, [])
    for name in candidates:
        if name.startswith("$glbnet$"):
            return name[len("$glbnet$"):]
    public = [n for n in candidates if not n.startswith("$")] or candidates
    return min(public, key=len) if public else f"bit{bit}"


def analyse(sdf_data, netlist):
    wires, arcs, checks, types = sdf_data
    names, ports, sources = netlist

    def clock_of(cell, port):
        bit = ports.get((cell, port))
        if bit is None:
            raise CheckError(f"{cell}.{port} is in the SDF but not in the netlist")
        return net_name(names, bit)

    clock_pins = {(cell, clock) for cell, items in checks.items() for _, clock, _ in items}
    clock_bits = {ports[pin] for pin in clock_pins if pin in ports}

    # start points: clock-to-out arcs, then undriven-by-arc outputs of I/O cells
    starts = {}
    combinational = defaultdict(list)
    for (cell, output), items in arcs.items():
        for source, delay in items:
            if ports.get((cell, source)) in clock_bits:
                clock = clock_of(cell, source)
                if (cell, output) not in starts or starts[(cell, output)][1] < delay:
                    starts[(cell, output)] = (clock, delay)
            else:
                combinational[(cell, output)].append((source, delay))

    def start_of(pin):
        if pin in starts:
            return starts[pin]
        if pin not in combinational and types.get(pin[0]) == "TRELLIS_IO":
            return ("pin", 0.0)
        return None

    domains_memo = {}

    def domains(pin):
        """Domains that reach a driver pin."""
        if pin in domains_memo:
            return domains_memo[pin]
        domains_memo[pin] = frozenset()
        start = start_of(pin)
        if start:
            result = frozenset([start[0]])
        else:
            result = frozenset()
            for source, _ in combinational.get(pin, []):
                driver = wires.get((pin[0], source))
                if driver:
                    result |= domains(driver[0])
        domains_memo[pin] = result
        return result

    arrival_memo = {}

    def arrivals(pin, local):
        """{start pin: (delay, logic levels, domain)} of the foreign starts that reach a driver pin."""
        key = (pin, local)
        if key in arrival_memo:
            return arrival_memo[key]
        arrival_memo[key] = {}
        result = {}
        start = start_of(pin)
        if start:
            if start[0] != local:
                result[pin] = (start[1], 0, start[0])
        else:
            for source, delay in combinational.get(pin, []):
                driver = wires.get((pin[0], source))
                if not driver or not (domains(driver[0]) - {local}):
                    continue
                for origin, (value, levels, domain) in arrivals(driver[0], local).items():
                    total = value + driver[1] + delay
                    if origin not in result or result[origin][0] < total:
                        result[origin] = (total, levels + 1, domain)
        arrival_memo[key] = result
        return result

    crossings = []
    for cell, items in checks.items():
        for data, clock, setup in items:
            local = clock_of(cell, clock)
            driver = wires.get((cell, data))
            if not driver or not (domains(driver[0]) - {local}):
                continue
            for origin, (value, levels, domain) in arrivals(driver[0], local).items():
                crossings.append({
                    "source": origin[0], "source_port": origin[1], "source_domain": domain,
                    "target": cell, "target_port": data, "target_domain": local,
                    "delay": value + driver[1] + setup, "levels": levels,
                    "net": net_name(names, ports[origin]) if origin in ports else origin[0],
                })
    return crossings, clock_of


def source_file(sources, cell):
    """RTL file of a cell by name alone, so that a synthesized copy of rtl/ is checked the same way."""
    return Path(sources.get(cell, "").split("|")[0].split(":")[0]).name


def classify(crossings, wires, checks, sources, types, clock_of):
    """Give every crossing its row and bound, or the reason it is not allowed."""
    loads = defaultdict(list)
    for sink, (driver, _) in wires.items():
        loads[driver].append(sink)

    def flop_clock(cell):
        return next((clock_of(cell, clock) for _, clock, _ in checks.get(cell, [])), None)

    def is_sync_flop(cell):
        return types.get(cell) == "TRELLIS_FF" and source_file(sources, cell) in SYNC_FILES

    def first_of_two(cell):
        sinks = loads.get((cell, "Q"), [])
        return (len(sinks) == 1 and sinks[0][1] in ("M", "DI") and is_sync_flop(sinks[0][0])
                and flop_clock(sinks[0][0]) == flop_clock(cell))

    for crossing in crossings:
        source_group = group_of(crossing["source_domain"])
        target_group = group_of(crossing["target_domain"])
        source_register = register_name(crossing["source"])
        target = crossing["target"]
        crossing.update(row=None, bound=None, fault=None)

        # asynchronous assertion of a reset synchronizer
        if crossing["target_port"] == "LSR" and is_sync_flop(target) \
                and source_file(sources, target) == "clock_reset_sync.v":
            crossing["row"] = "reset assertion"
            continue

        # synchronizer inputs
        if is_sync_flop(target) and crossing["target_port"] in ("M", "DI"):
            if not first_of_two(target):
                crossing["fault"] = "reaches a synchronizer flop that does not feed a second flop alone"
            elif crossing["levels"]:
                crossing["fault"] = f"{crossing['levels']} logic levels in front of a synchronizer"
            else:
                crossing["row"] = f"{source_group} to {target_group} synchronizer"
                for row, source, destination, pattern, bound in SYNCHRONIZED:
                    if (source, destination) == (source_group, target_group) \
                            and re.search(pattern, register_name(target)):
                        crossing.update(row=row, bound=bound)
            continue

        # held payloads
        for row, source, destination, pattern, capture_file, bound in CAPTURES:
            if (source, destination) == (source_group, target_group) and re.search(pattern, source_register) \
                    and source_file(sources, target) == capture_file:
                crossing.update(row=row, bound=bound)
                break
        else:
            crossing["fault"] = "not the first flop of a synchronizer or a held-payload capture register"


def logged_maxima(log):
    """Largest cross-domain delay per clock pair from the routed part of a nextpnr log."""
    text = Path(log).read_text(errors="replace")
    routed = text[text.rfind("Info: Routing complete"):] if "Info: Routing complete" in text else ""
    if not routed:
        raise CheckError(f"{log} has no routed timing report")
    maxima = {}
    for match in re.finditer(r"Max delay (.+?)\s+-> (.+?)\s*: ([0-9.]+) ns", routed):
        source, target = (re.sub(r"^(posedge|negedge) (\$glbnet\$)?", "", side.strip()) for side in match.groups()[:2])
        maxima[("pin" if source == "<async>" else source, target)] = float(match.group(3))
    return maxima


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="run folder with routed.json and pnr.log")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "release" / "cdc",
                        help="the SDF and the listing go to a folder named after the run in here")
    args = parser.parse_args()

    run = args.run.resolve()
    build = (ROOT / "build").resolve()
    name = re.sub(r"[^\w.-]+", "_", str(run.relative_to(build) if run.is_relative_to(build) else run).strip("/"))
    out = (args.out / name).resolve()
    routed, log = run / "routed.json", run / "pnr.log"
    try:
        for path in (routed, log):
            if not path.is_file():
                raise CheckError(f"missing {path}")
        out.mkdir(parents=True, exist_ok=True)

        # SDF of the routed design, kept while the routed design is unchanged
        digest = hashlib.sha256()
        with open(routed, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 24), b""):
                digest.update(block)
        sdf, stamp = out / "routed.sdf", out / "routed.sha"
        if not (sdf.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest()):
            write_sdf(routed, sdf, out / "sdf.log")
            stamp.write_text(digest.hexdigest())

        sdf_data = read_sdf(sdf)
        netlist = read_netlist(routed)
        crossings, clock_of = analyse(sdf_data, netlist)
        if not crossings:
            raise CheckError("no crossing found in the routed design")
        classify(crossings, sdf_data[0], sdf_data[2], netlist[2], sdf_data[3], clock_of)
        maxima = logged_maxima(log)
    except (OSError, ValueError, KeyError, RecursionError, CheckError) as error:
        print(f"cdc_bounds: FAIL: {error}")
        return 1

    failures = []

    # every path against its bound
    for crossing in crossings:
        if crossing["fault"]:
            failures.append(crossing)
        elif crossing["bound"] is not None and crossing["delay"] > crossing["bound"]:
            crossing["fault"] = f"{crossing['delay']:.2f} ns, over its bound of {crossing['bound']} ns"
            failures.append(crossing)

    # listing of every path
    order = sorted(crossings, key=lambda c: (c["row"] or "~", c["source_domain"], c["target_domain"], -c["delay"]))
    lines = [f"{'row':34s} {'from':8s} {'to':8s} {'ns':>6s} {'bound':>6s} {'levels':>6s}  net -> capture"]
    for c in order:
        bound = f"{c['bound']:.1f}" if c["bound"] is not None else "-"
        lines.append(f"{c['row'] or 'NOT ALLOWED':34s} {c['source_domain']:8s} {c['target_domain']:8s} "
                     f"{c['delay']:6.2f} {bound:>6s} {c['levels']:6d}  {c['net']} -> {c['target']}.{c['target_port']}"
                     + (f"  FAIL: {c['fault']}" if c["fault"] else ""))
    (out / "crossings.txt").write_text("\n".join(lines) + "\n")

    # summary by row
    rows = defaultdict(list)
    for c in crossings:
        rows[c["row"] or "not allowed"].append(c)
    print(f"Clock-domain crossings of {run}")
    print(f"  {len(crossings)} paths, each listed in {out / 'crossings.txt'}")
    print()
    print(f"  {'row':34s} {'paths':>6s} {'worst ns':>9s} {'bound ns':>9s}  worst net -> capture")
    for row in sorted(rows, key=lambda r: (r == "not allowed", r)):
        worst = max(rows[row], key=lambda c: c["delay"])
        bounds = {c["bound"] for c in rows[row]}
        bound = "-" if bounds == {None} else "/".join(f"{b:.1f}" for b in sorted(b for b in bounds if b))
        print(f"  {row:34s} {len(rows[row]):6d} {worst['delay']:9.2f} {bound:>9s}  "
              f"{worst['net']} -> {worst['target']}.{worst['target_port']}")
    for row in EXPECTED_ROWS:
        if row not in rows:
            failures.append({"fault": f"no path of '{row}' found", "net": "-", "target": "-", "target_port": "-"})

    # agreement with nextpnr's own cross-domain figures
    print()
    print(f"  {'clock pair':28s} {'this check':>10s} {'nextpnr':>8s}")
    pairs = defaultdict(float)
    for c in crossings:
        pair = (c["source_domain"], c["target_domain"])
        pairs[pair] = max(pairs[pair], c["delay"])
    for pair in sorted(set(pairs) | {p for p in maxima if p[1] != "<async>"}):
        mine, theirs = pairs.get(pair), maxima.get(pair)
        print(f"  {pair[0] + ' -> ' + pair[1]:28s} {mine if mine is not None else float('nan'):10.2f} "
              f"{theirs if theirs is not None else float('nan'):8.2f}")
        if mine is None or theirs is None or abs(mine - theirs) > 0.02:
            fault = (f"largest delay {pair[0]} -> {pair[1]} is {mine or 0:.2f} ns here "
                     f"and {theirs or 0:.2f} ns in {log.name}")
            failures.append({"fault": fault, "net": "-", "target": "-", "target_port": "-"})

    print()
    for failure in failures[:40]:
        where = "" if failure["net"] == "-" else f": {failure['net']} -> {failure['target']}.{failure['target_port']}"
        print(f"  FAIL: {failure['fault']}{where}")
    if len(failures) > 40:
        print(f"  ... {len(failures) - 40} more in {out / 'crossings.txt'}")
    print(f"cdc_bounds: {'PASS' if not failures else 'FAIL'} ({len(failures)} failures)")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
