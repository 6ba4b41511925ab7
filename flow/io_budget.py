#!/usr/bin/env python3
"""External I/O timing budgets of spume-hdr, recomputed from the figures below."""

import argparse
import os
import re
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KINDS = ("data sheet", "timing model", "design", "assumption")

# Sources
HSIO = "ECP5 and ECP5-5G High-Speed I/O Interface"
HSIO_CENTERED = HSIO + ", GDDRX2_RX.ECLK.Centered preference example at maximum speed (page 20 of version 1.1)"
TRELLIS = "Project Trellis ECP5 timing database, speed grade 8"
SPEC = "spume-hdr specification"
BUDGETS = "spume-hdr I/O timing budgets"
INTERFACE = "spume-hdr interface, QSPI timing"
SOW = "Statement of work"

# Figures: name -> (value, unit, kind, source)
FIGURES = {
    # Sensor inputs
    "lane_rate": (445.5, "Mb/s", "design", SOW + "; " + SPEC + ", Sensor link"),
    "sensor_frequency_window": (1.0, "%", "design", SPEC + ", Sensor loss and return"),
    "ddrx2_max_rate": (800.0, "Mb/s", "data sheet", HSIO_CENTERED + " (400 MHz edge clock)"),
    "ddrx2_centered_setup": (0.320, "ns", "data sheet", HSIO_CENTERED),
    "ddrx2_centered_hold": (0.320, "ns", "data sheet", HSIO_CENTERED),
    "sensor_clock_data_skew": (0.20, "ns", "assumption",
                               "sensor transmitter, data to clock skew with jitter, each side of the eye"),
    "board_lane_skew": (0.05, "ns", "assumption", "board, lane to clock trace mismatch"),
    "clock_bank_route": (0.15, "ns", "assumption",
                         "clock pin outside the lane bank (sensors 0 and 2), either sign"),

    # Output ports
    "pix_frequency": (74.25, "MHz", "design", SPEC + ", Clocks"),
    "pll_duty_error": (5.0, "% of period", "assumption", "PLL output duty cycle within 45 to 55 %"),
    "pll_output_jitter": (0.35, "ns p-p", "assumption", "PLL output period jitter"),
    "oddr_clock_to_out_min": (0.739, "ns", "timing model", TRELLIS + ", IOLOGIC ODDRX1F, CLK to IOLDO"),
    "oddr_clock_to_out_max": (0.743, "ns", "timing model", TRELLIS + ", IOLOGIC ODDRX1F, CLK to IOLDO"),
    "lvcmos33_output_min": (1.819, "ns", "timing model", TRELLIS + ", PIO LVCMOS33, PADDO to PAD"),
    "lvcmos33_output_max": (2.193, "ns", "timing model", TRELLIS + ", PIO LVCMOS33, PADDO to PAD"),
    "output_clock_tree_skew": (0.10, "ns", "assumption", "pix_clk skew between the I/O cells of one bank"),
    "board_port_skew": (0.10, "ns", "assumption", "board, data or sync to port clock trace mismatch"),
    "host_port_setup": (3.0, "ns", "assumption", "host video input, setup before the sampling edge"),
    "host_port_hold": (1.5, "ns", "assumption", "host video input, hold after the sampling edge"),

    # Register port
    "sclk_max": (12.0, "MHz", "design", SOW + ", Clocks"),
    "reg_frequency": (49.5, "MHz", "design", SPEC + ", Clocks"),
    "read_latency_cycles": (3, "reg cycles", "design",
                            "reg_port RTL, two synchronizer flops, edge detect, output register"),
    "qspi_board_flight": (0.5, "ns", "assumption", "board, host to FPGA flight either way, also SCLK to IO skew"),
    "lvcmos33_input_max": (0.970, "ns", "timing model", TRELLIS + ", PIO LVCMOS33, PAD to PADDI"),
    "fabric_route_in": (2.0, "ns", "assumption", "route from a QSPI pad to its synchronizer flop"),
    "slice_clock_to_q": (0.395, "ns", "timing model", TRELLIS + ", SLOGICB, CLK to Q0"),
    "fabric_route_out": (2.0, "ns", "assumption", "route from the output register to a QSPI pad"),
    "lvcmos33_slow_output": (4.0, "ns", "assumption", "LVCMOS33 output buffer, 8 mA, slow slew, host load"),
    "host_qspi_setup": (3.0, "ns", "assumption", "host QSPI read data setup before its SCLK rising edge"),
    "host_qspi_hold": (2.0, "ns", "assumption", "host QSPI read data hold after its SCLK rising edge"),
    "host_sclk_level": (25.0, "ns", "design", INTERFACE + ", SCLK high time, SCLK low time"),
    "host_qspi_output_delay": (5.0, "ns", "assumption", "host IO change after its SCLK falling edge, maximum"),
    "host_cs_lead": (25.0, "ns", "design", INTERFACE + ", CS low to first SCLK rising edge"),
    "host_cs_lag": (25.0, "ns", "design", INTERFACE + ", last SCLK rising edge to CS high"),

    # Oscillator and PLL
    "design_drift": (300.0, "ppm", "design", SPEC + ", Clocks"),
    "oscillator_tolerance": (50.0, "ppm", "assumption", "27 MHz oscillator, total frequency tolerance"),
    "sensor_clock_tolerance": (100.0, "ppm", "assumption", "sensor clock, total frequency tolerance"),
    "oscillator_jitter": (0.05, "ns p-p", "assumption", "27 MHz oscillator period jitter passed by the PLL"),
    "sys_frequency": (99.0, "MHz", "design", SPEC + ", Clocks"),
    "clock_uncertainty_allowance": (0.5, "ns", "design", BUDGETS + ", Oscillator and PLL"),
}


class FigureError(Exception):
    pass


class Figures:
    def __init__(self, table):
        self.table = table
        self.used = set()

    def __call__(self, name):
        if name not in self.table:
            raise FigureError("figure %s is missing" % name)
        value = self.table[name][0]
        if not isinstance(value, (int, float)) or isinstance(value, bool) or value != value:
            raise FigureError("figure %s has no value" % name)
        self.used.add(name)
        return value

    def check(self):
        errors = []
        for name, entry in self.table.items():
            if len(entry) != 4:
                errors.append("figure %s needs value, unit, kind and source" % name)
                continue
            value, unit, kind, source = entry
            if not isinstance(value, (int, float)) or isinstance(value, bool) or value != value:
                errors.append("figure %s has no numeric value" % name)
            elif value < 0:
                errors.append("figure %s is negative" % name)
            if not unit:
                errors.append("figure %s has no unit" % name)
            if kind not in KINDS:
                errors.append("figure %s has kind %r, not one of %s" % (name, kind, ", ".join(KINDS)))
            if not source or not source.strip():
                errors.append("figure %s has no source" % name)
        for name in sorted(set(self.table) - self.used):
            errors.append("figure %s is not used by any budget" % name)
        return errors


def budgets(f):
    checks = []

    # Sensor inputs
    rate_fast = f("lane_rate") * (1 + f("sensor_frequency_window") / 100)
    half_ui = 1000.0 / rate_fast / 2
    skews = [
        ("sensor data to clock skew", f("sensor_clock_data_skew")),
        ("board lane to clock skew", f("board_lane_skew")),
        ("clock route from another bank", f("clock_bank_route")),
    ]
    checks.append(("Sensor lane rate", "Mb/s", [
        ("DDRX2 centred maximum rate", f("ddrx2_max_rate")),
        ("lane rate, sensor 1 % fast", -rate_fast),
    ]))
    checks.append(("Sensor input setup", "ns",
                   [("half unit interval, sensor 1 % fast", half_ui),
                    ("DDRX2 centred setup", -f("ddrx2_centered_setup"))]
                   + [(label, -value) for label, value in skews]))
    checks.append(("Sensor input hold", "ns",
                   [("half unit interval, sensor 1 % fast", half_ui),
                    ("DDRX2 centred hold", -f("ddrx2_centered_hold"))]
                   + [(label, -value) for label, value in skews]))

    # Output ports
    pix_period = 1000.0 / f("pix_frequency")
    output_skew = (f("lvcmos33_output_max") - f("lvcmos33_output_min")
                   + f("oddr_clock_to_out_max") - f("oddr_clock_to_out_min")
                   + f("output_clock_tree_skew"))
    port_terms = [
        ("half pix period", pix_period / 2),
        ("duty cycle error", -pix_period * f("pll_duty_error") / 100),
        ("PLL output jitter", -f("pll_output_jitter")),
        ("output skew at the balls", -output_skew),
        ("board skew", -f("board_port_skew")),
    ]
    checks.append(("Output port setup at the host", "ns", port_terms + [("host setup", -f("host_port_setup"))]))
    checks.append(("Output port hold at the host", "ns", port_terms + [("host hold", -f("host_port_hold"))]))

    # Register port
    sclk_period = 1000.0 / f("sclk_max")
    reg_period = 1000.0 / f("reg_frequency")
    checks.append(("QSPI read setup at the host", "ns", [
        ("SCLK period", sclk_period),
        ("SCLK flight to the FPGA", -f("qspi_board_flight")),
        ("input buffer", -f("lvcmos33_input_max")),
        ("route to the synchronizer", -f("fabric_route_in")),
        ("sampling latency, %d reg cycles" % f("read_latency_cycles"), -f("read_latency_cycles") * reg_period),
        ("register clock to output", -f("slice_clock_to_q")),
        ("route to the pad", -f("fabric_route_out")),
        ("output buffer, slow slew", -f("lvcmos33_slow_output")),
        ("IO flight to the host", -f("qspi_board_flight")),
        ("reg_clk jitter", -f("pll_output_jitter")),
        ("host setup", -f("host_qspi_setup")),
    ]))
    checks.append(("QSPI read hold at the host", "ns", [
        ("shortest sampling latency", (f("read_latency_cycles") - 1) * reg_period),
        ("host hold", -f("host_qspi_hold")),
    ]))
    sclk_level = f("host_sclk_level")
    checks.append(("QSPI write sampling, before SCLK", "ns", [
        ("shortest SCLK low time", sclk_level),
        ("host IO output delay", -f("host_qspi_output_delay")),
        ("board skew, IO to SCLK", -f("qspi_board_flight")),
        ("route skew, IO to SCLK", -f("fabric_route_in")),
    ]))
    checks.append(("QSPI write sampling, after SCLK", "ns", [
        ("shortest SCLK high time", sclk_level),
        ("latest sample, one reg cycle", -reg_period),
        ("board skew, IO to SCLK", -f("qspi_board_flight")),
        ("route skew, IO to SCLK", -f("fabric_route_in")),
        ("reg_clk jitter", -f("pll_output_jitter")),
    ]))

    checks.append(("QSPI CS before the first SCLK", "ns", [
        ("host CS lead", f("host_cs_lead")),
        ("board skew, CS to SCLK", -f("qspi_board_flight")),
        ("route skew, CS to SCLK", -f("fabric_route_in")),
    ]))
    checks.append(("QSPI CS after the last SCLK", "ns", [
        ("host CS lag", f("host_cs_lag")),
        ("latest sample, one reg cycle", -reg_period),
        ("board skew, CS to SCLK", -f("qspi_board_flight")),
        ("route skew, CS to SCLK", -f("fabric_route_in")),
        ("reg_clk jitter", -f("pll_output_jitter")),
    ]))

    # Oscillator and PLL
    checks.append(("Clock drift", "ppm", [
        ("drift the design is built for", f("design_drift")),
        ("oscillator tolerance", -f("oscillator_tolerance")),
        ("sensor clock tolerance", -f("sensor_clock_tolerance")),
    ]))
    checks.append(("Clock uncertainty", "ns", [
        ("slack held back on every PLL clock", f("clock_uncertainty_allowance")),
        ("oscillator jitter", -f("oscillator_jitter")),
        ("PLL output jitter", -f("pll_output_jitter")),
    ]))

    targets = []
    for name in ("sys_frequency", "pix_frequency", "reg_frequency"):
        period = 1000.0 / f(name)
        targets.append((name.split("_")[0], f(name), 1000.0 / (period - f("clock_uncertainty_allowance"))))
    return checks, targets


def doc_margins(path, labels):
    try:
        text = open(path).read()
    except OSError as error:
        raise FigureError("cannot read %s: %s" % (path, error.strerror))
    found = {}
    for label in labels:
        match = re.search(r"^%s\s{2,}(-?\d+\.\d+)\s" % re.escape(label), text, re.MULTILINE)
        if match:
            found[label] = match.group(1)
    return found


# The host limits of the interface document, which the QSPI budgets take as given
HOST_LIMITS = {
    "SCLK high time, SCLK low time": "host_sclk_level",
    "CS low to first SCLK rising edge": "host_cs_lead",
    "last SCLK rising edge to CS high": "host_cs_lag",
}


def host_limits(path, figures):
    try:
        text = open(path).read()
    except OSError as error:
        raise FigureError("cannot read %s: %s" % (path, error.strerror))
    errors = []
    for row, name in HOST_LIMITS.items():
        match = re.search(r"^%s\s{2,}(\d+(?:\.\d+)?) ns min\s" % re.escape(row), text, re.MULTILINE)
        if not match:
            errors.append("%s: no row in the host table of %s" % (row, path))
        elif float(match.group(1)) != figures(name):
            errors.append("%s: the interface document asks %s ns, the budget uses %s ns"
                          % (row, match.group(1), figures(name)))
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--doc", default=os.path.join(REPO, "doc", "io_budgets.rst"),
                        help="document whose margin summary must match")
    parser.add_argument("--interface", default=os.path.join(REPO, "doc", "interface.rst"),
                        help="document whose QSPI host limits the budgets must use")
    args = parser.parse_args()

    figures = Figures(FIGURES)
    try:
        checks, targets = budgets(figures)
        errors = figures.check()
        errors += host_limits(args.interface, figures)
        documented = doc_margins(args.doc, [label for label, _, _ in checks])
    except (FigureError, TypeError, ValueError, ZeroDivisionError) as error:
        print("io_budget: %s" % error, file=sys.stderr)
        sys.stderr.flush()
        print("Result: FAIL")
        return 1

    for label, unit, terms in checks:
        margin = sum(value for _, value in terms)
        print(label)
        for term, value in terms:
            print("  %-38s %+10.3f %s" % (term, value, unit))
        print("  %-38s %+10.3f %s" % ("margin", margin, unit))
        if margin < 0:
            errors.append("%s: margin %.3f %s is negative" % (label, margin, unit))
        shown = "%.2f" % margin
        if label not in documented:
            errors.append("%s: no row in the margin summary of %s" % (label, args.doc))
        elif documented[label] != shown:
            errors.append("%s: the document shows %s %s, the figures give %s"
                          % (label, documented[label], unit, shown))

    print("Jitter-adjusted frequency targets")
    for clock, nominal, target in targets:
        print("  %-6s %7.3f MHz nominal, %7.2f MHz with the allowance" % (clock, nominal, target))

    counts = {kind: sum(1 for entry in FIGURES.values() if len(entry) == 4 and entry[2] == kind) for kind in KINDS}
    print("Figures: " + ", ".join("%d %s" % (counts[kind], kind) for kind in KINDS))
    sys.stdout.flush()
    for error in errors:
        print("io_budget: %s" % error, file=sys.stderr)
    sys.stderr.flush()
    print("Result: %s" % ("FAIL" if errors else "PASS"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
