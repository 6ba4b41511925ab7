#!/usr/bin/env python3
"""Cell census of every channel of a synthesized JSON netlist, checked for four equal channels."""

import argparse
import hashlib
import json
import re
import sys
from collections import Counter, defaultdict

CHANNELS = 4
CHANNEL = re.compile(r"(?:^|\.)g_channel\[(\d+)\]\.u_channel\.")

# Logic cells are compared within bounds. Every other type (block RAM, LUT RAM,
# multiplier) is never shared between channels, so its counts must agree exactly.
SOFT = ("LUT4", "CCU2C", "TRELLIS_FF", "PFUMX", "L6MUX21")
HARD = ("DP16KD", "PDPW16KD", "MULT18X18D", "ALU54B", "TRELLIS_DPR16X4", "DPR16X4")

# Allowed distance of one channel's count from the median of the four: the
# larger of a floor and a fraction of the median. Synthesis merges logic that
# the channels have in common and names the merged cell after one of them, so
# cells move between channels. Each bound is one and a half to two and a half
# times the largest distance measured on six good netlists (run record on
# synthesis determinism).
BOUNDS = {
    "LUT4": (100, 0.15),
    "CCU2C": (40, 0.15),
    "TRELLIS_FF": (25, 0.03),
    "PFUMX": (60, 0.10),
    "L6MUX21": (8, 0.10),
}
# The PFUMX floor is wider because the flywheel's ring tag logic can map into
# PFUMX differently in one channel (94 against 33 to 38, with the same
# flip-flops, which their own bound guards).
TOTAL_BOUNDS = {
    "LUT4": (0, 0.06),
    "CCU2C": (0, 0.06),
    "TRELLIS_FF": (0, 0.01),
    "PFUMX": (0, 0.08),
    "L6MUX21": (16, 0.0),
}
# Most of the register decode sits on the shared register bus and is merged
# into whichever channel synthesis picks, so the register block's logic cells
# get wide bounds. Its flip-flops stay close. The carry cells of that decode
# move as a block of about 110 (39 in three channels, 150 in one).
SHARED_UNITS = {
    "u_regs": {"LUT4": (300, 0.0), "CCU2C": (150, 0.0), "TRELLIS_FF": (100, 0.0), "PFUMX": (60, 0.0),
               "L6MUX21": (16, 0.0)},
}


def load_top(netlist, top):
    with open(netlist) as handle:
        design = json.load(handle)
    module = design["modules"].get(top)
    if module is None:
        raise SystemExit(f"netlist check: FAIL: no module {top} in {netlist}")
    return module


def cell_type(cell):
    # parameterized cell models keep the plain type after the last backslash
    return cell["type"].rsplit("\\", 1)[-1]


def instance(name, match):
    """Instance path of a cell below u_channel, cut after its last module instance."""
    path = name[match.end():].split(".")[:-1]
    while path and not path[-1].startswith("u_"):
        path.pop()
    return ".".join(path) or "(channel)"


def census(module):
    """{(channel, instance, type): count} over the cells of the four channels."""
    counts = Counter()
    for name, cell in module["cells"].items():
        match = CHANNEL.search(name)
        if match:
            counts[(int(match.group(1)), instance(name, match), cell_type(cell))] += 1
    return counts


def by_unit(counts):
    """The census summed over each unit, the first instance below u_channel."""
    units = Counter()
    for (channel, path, kind), number in counts.items():
        units[(channel, path.split(".")[0], kind)] += number
    return units


def drop(module, target):
    """Remove the logic cells of one unit of one channel ("2:u_stats" or
    "1:u_detect_filter.u_detect"), as a lost stage would, to show that the check sees it."""
    channel, _, prefix = target.partition(":")
    removed = 0
    for name in list(module["cells"]):
        match = CHANNEL.search(name)
        if not match or match.group(1) != channel or cell_type(module["cells"][name]) not in SOFT:
            continue
        path = instance(name, match)
        if path == prefix or path.startswith(prefix + "."):
            del module["cells"][name]
            removed += 1
    return removed


def median(values):
    ordered = sorted(values)
    middle = len(ordered) // 2
    return ordered[middle] if len(ordered) % 2 else (ordered[middle - 1] + ordered[middle]) / 2


def allowed(unit, kind, centre):
    if unit == "(total)":
        floor, fraction = TOTAL_BOUNDS[kind]
    else:
        floor, fraction = SHARED_UNITS.get(unit, {}).get(kind, BOUNDS[kind])
    return max(floor, fraction * centre)


def groups_of(counts):
    # Every unit and the whole channel. Instances below a unit are not compared,
    # because synthesis merges equal flip-flops of a unit and its submodules and
    # keeps the name of either, differently in each channel.
    groups = defaultdict(lambda: [0] * CHANNELS)
    for (channel, path, kind), number in by_unit(counts).items():
        groups[(path, kind)][channel] += number
        groups[("(total)", kind)][channel] += number
    return groups


def check(counts):
    """Findings as text lines; an empty list means four equal channels."""
    findings = []
    channels = sorted({key[0] for key in counts})
    if channels != list(range(CHANNELS)):
        return [f"channels found: {channels}, expected 0 to {CHANNELS - 1}"]

    groups = groups_of(counts)
    for (unit, kind), values in sorted(groups.items()):
        if kind not in SOFT:
            if len(set(values)) != 1:
                findings.append(f"{unit} {kind}: {values} differ")
            continue
        centre = median(values)
        bound = allowed(unit, kind, centre)
        for channel, number in enumerate(values):
            if abs(number - centre) > bound:
                findings.append(f"{unit} {kind}: channel {channel} has {number}, median {centre:g}, "
                                f"allowed {bound:.0f} either side ({values})")
    for kind in ("DP16KD", "MULT18X18D"):
        if not groups[("(total)", kind)][0]:
            findings.append(f"no {kind} in channel 0")
    return findings


def spread(counts):
    """The largest distance from the median of each logic cell type, as a share of its bound."""
    worst = {}
    for (path, kind), values in groups_of(counts).items():
        if kind not in SOFT:
            continue
        centre = median(values)
        distance = max(abs(number - centre) for number in values)
        share = distance / allowed(path, kind, centre)
        if kind not in worst or share > worst[kind][0]:
            worst[kind] = (share, path, values, distance, allowed(path, kind, centre))
    return [f"{kind:<12} {path} {values}: {distance:g} from the median, {share:.0%} of the {bound:.0f} allowed"
            for kind, (share, path, values, distance, bound) in sorted(worst.items())]


def table(counts):
    counts = by_unit(counts)
    kinds = [kind for kind in SOFT + HARD if any(key[2] == kind for key in counts)]
    kinds += sorted({key[2] for key in counts} - set(kinds))
    units = sorted({key[1] for key in counts})
    lines = [f"{'unit':<18} {'cell':<16} " + " ".join(f"{'ch' + str(n):>6}" for n in range(CHANNELS))]
    for unit in units + ["(total)"]:
        for kind in kinds:
            if unit == "(total)":
                values = [sum(v for k, v in counts.items() if k[0] == n and k[2] == kind) for n in range(CHANNELS)]
            else:
                values = [counts.get((n, unit, kind), 0) for n in range(CHANNELS)]
            if any(values):
                lines.append(f"{unit:<18} {kind:<16} " + " ".join(f"{v:>6}" for v in values))
    return "\n".join(lines)


def digest(module):
    """sha256 of the cells with their types, parameters and connections, every net named
    by the smallest of its names and every list sorted, so that write order is ignored."""
    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            label = f"{name}[{index}]"
            if isinstance(bit, int) and (bit not in names or label < names[bit]):
                names[bit] = label

    def signal(bits):
        return ",".join(names.get(bit, "?") if isinstance(bit, int) else bit for bit in bits)

    lines = []
    for name, port in module["ports"].items():
        lines.append(f"port {name} {port['direction']} {signal(port['bits'])}")
    for name, cell in module["cells"].items():
        parameters = ";".join(f"{key}={value}" for key, value in sorted(cell.get("parameters", {}).items()))
        connections = ";".join(f"{pin}={signal(bits)}" for pin, bits in sorted(cell["connections"].items()))
        lines.append(f"cell {name} {cell_type(cell)} {parameters} {connections}")
    text = "\n".join(sorted(lines))
    return hashlib.sha256(text.encode()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="spume_top")
    parser.add_argument("--table", action="store_true", help="print the census of every unit")
    parser.add_argument("--digest", action="store_true", help="print the netlist digest")
    parser.add_argument("--spread", action="store_true", help="print the largest distance from the median")
    parser.add_argument("--drop", metavar="CHANNEL:UNIT", help="remove the logic cells of one unit first")
    args = parser.parse_args()

    module = load_top(args.netlist, args.top)
    if args.drop:
        print(f"netlist check: removed {drop(module, args.drop)} logic cells of {args.drop}")
    counts = census(module)
    if args.table:
        print(table(counts))
    if args.digest:
        print(f"netlist digest: {digest(module)}")
    if args.spread:
        print("\n".join(spread(counts)))

    totals = "; ".join(
        f"channel {n} " + " ".join(f"{sum(v for k, v in counts.items() if k[0] == n and k[2] == kind)} {kind}"
                                   for kind in ("LUT4", "TRELLIS_FF", "DP16KD", "MULT18X18D"))
        for n in range(CHANNELS))
    findings = check(counts)
    if findings:
        print("netlist check: FAIL: the channels differ:")
        for line in findings:
            print(f"    {line}")
        print(f"    {totals}")
        return 1
    print(f"netlist check: pass: {totals}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
