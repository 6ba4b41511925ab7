#!/usr/bin/env python3
"""Block RAM and multiplier count of every channel in a synthesized JSON netlist."""

import argparse
import json
import re
import sys
from collections import Counter

KINDS = ("DP16KD", "MULT18X18D")


def channel_counts(netlist, top):
    with open(netlist) as handle:
        design = json.load(handle)
    module = design["modules"].get(top)
    if module is None:
        raise SystemExit(f"netlist check: FAIL: no module {top} in {netlist}")
    counts = {n: Counter() for n in range(4)}
    for name, cell in module["cells"].items():
        if cell["type"] not in KINDS:
            continue
        match = re.search(r"g_channel\[(\d)\]\.u_channel\.", name)
        if match:
            counts[int(match.group(1))][cell["type"]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="spume_top")
    args = parser.parse_args()

    counts = channel_counts(args.netlist, args.top)
    listed = "; ".join(f"channel {n} " + " ".join(f"{c[k]} {k}" for k in KINDS) for n, c in counts.items())
    # The four channels are one RTL, so any difference is a synthesis fault.
    if len({tuple(c[k] for k in KINDS) for c in counts.values()}) != 1 or not all(counts[0][k] for k in KINDS):
        print(f"netlist check: FAIL: the channels differ: {listed}")
        return 1
    print(f"netlist check: pass: {listed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
