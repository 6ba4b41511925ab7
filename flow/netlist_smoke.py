#!/usr/bin/env python3
"""Top-level testbench run on the synthesized spume_core netlist instead of the RTL."""

import argparse
import concurrent.futures
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tests" / "top"))
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "flow"))

import bench  # noqa: E402
import netlist_check  # noqa: E402
import run as top_run  # noqa: E402


def datdir():
    result = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        raise bench.BenchError("yosys-config --datdir failed")
    return Path(result.stdout.strip()) / "ecp5"


def sha256(paths, extra=""):
    digest = hashlib.sha256(extra.encode())
    for path in paths:
        digest.update(Path(path).name.encode())
        digest.update(Path(path).read_bytes())
    return digest.hexdigest()


# Channel nets that the probe reads, by probe port, under their names inside one channel. The
# clocks come from the core's own ports.
PROBE_NETS = {
    "ring_wr_en": "ring_wr_en",
    "ring_wr_exposure": "ring_wr_exposure",
    "ring_wr_word": "ring_wr_word",
    "s_wr_gray": "s_wr_gray",
    "line_event": "line_event",
    "line_kind": "line_info [3:0]",
    "s_count_held": "s_count_held",
    "ring_rd_en": "ring_rd_en",
    "ring_rd_word": "ring_rd_word",
    "pass_start": "pass_start",
    "pass_t": "pass_t",
    "frame_live": "frame_live",
    "row_marked": "u_merge.row_marked",
    "lm_short": "u_merge.lm_short",
    "s_overtaken": "u_merge.s_overtaken",
    "motion_fired": "u_merge.disagree8",
    "rad_start": "rad_start",
    "rad_en": "rad_en",
    "rad_t": "rad_t",
    "rad_valid": "rad_valid",
    "rad_subst": "rad_subst",
}
PROBE_CLOCKS = {"sclk": "sclk", "sys_clk": "{4{sys_clk}}"}


def keep_selection():
    """Yosys selections of the probe's nets in the elaborated modules, before flattening."""
    selections = []
    for net in PROBE_NETS.values():
        name = net.split()[0]
        module, wire = ("*merge", name[len("u_merge."):]) if name.startswith("u_merge.") else ("*hdr_channel", name)
        selections.append(f"{module}/w:{wire}")
    return " ".join(selections)


def synthesize(rtl, out, height, frame_rows):
    """synth_ecp5 of spume_core with the frame size of the runs as reset values, as a Verilog netlist."""
    sources = sorted(Path(rtl).glob("*.v"))
    netlist = out / "spume_core_netlist.v"
    version = subprocess.run(["yosys", "-V"], capture_output=True, text=True).stdout.strip()
    stamp = out / "netlist.sha"
    digest = sha256(sources, f"{version} {height} {frame_rows} threads 1 keep {keep_selection()}")
    if netlist.exists() and stamp.exists() and stamp.read_text() == digest:
        return netlist
    out.mkdir(parents=True, exist_ok=True)
    # The probe's nets are kept so that they survive under their own names. All of them drive
    # logic already except rad_subst, which costs one flip-flop a channel, but the kept nets
    # still move the LUT mapping by a few dozen cells.
    script = [
        "read_verilog -defer -sv " + " ".join(str(s) for s in sources),
        f"chparam -set ACTIVE_ROWS_RESET {height} -set FRAME_ROWS_RESET {frame_rows} spume_core",
        "hierarchy -top spume_core",
        f"setattr -set keep 1 {keep_selection()}",
        "synth_ecp5 -top spume_core",
        f"tee -q -o {out / 'utilization.txt'} stat",
        f"write_verilog -noattr {netlist}.tmp",
        f"write_json {netlist.with_suffix('.json')}.tmp",
    ]
    # The tables are read relative to the checkout, as in the flow. One thread,
    # because the threaded opt_clean of this Yosys can crash or delete logic.
    result = subprocess.run(["yosys", "-q", "-l", str(out / "synth.log"), "-p", "; ".join(script)],
                            cwd=ROOT, capture_output=True, text=True, env=dict(os.environ, YOSYS_MAX_THREADS="1"))
    if result.returncode != 0:
        raise bench.BenchError(f"synthesis failed, see {out / 'synth.log'}")
    Path(f"{netlist}.tmp").replace(netlist)
    Path(f"{netlist.with_suffix('.json')}.tmp").replace(netlist.with_suffix(".json"))
    stamp.write_text(digest)
    return netlist


def channel_blocks(netlist):
    """{channel: {cell type: count}} of the block RAMs and multipliers, by instance name."""
    counts = {n: {"DP16KD": 0, "MULT18X18D": 0} for n in range(4)}
    kind = None
    with open(netlist) as handle:
        for line in handle:
            if line.startswith("  DP16KD ") or line.startswith("  MULT18X18D "):
                kind = line.split()[0]
                if line.split()[1] == "#(":
                    continue
                name = line.split()[1]
            elif kind and line.startswith("  ) "):
                name = line.split()[1]
            else:
                continue
            match = re.search(r"g_channel\[(\d)\]\.u_channel\.", name)
            if match:
                counts[int(match.group(1))][kind] += 1
            kind = None
    return counts


def check_channels(netlist, stamp=None):
    """The four channels are the same RTL, so their cell counts must agree. We have seen
    synth_ecp5 drop the Retinex stage and output buffer of one channel in some runs of the
    same input, so a netlist that fails here is never kept as up to date. A netlist given
    without its JSON twin is checked on its block RAMs and multipliers alone."""
    twin = netlist.with_suffix(".json")
    if twin.exists() and twin.stat().st_mtime >= netlist.stat().st_mtime:
        findings = netlist_check.check(netlist_check.census(netlist_check.load_top(twin, "spume_core")))
        if findings:
            if stamp is not None and stamp.exists():
                stamp.unlink()
            raise bench.BenchError("the channels of the netlist differ: " + "; ".join(findings))
    counts = channel_blocks(netlist)
    if len({tuple(sorted(c.items())) for c in counts.values()}) != 1 or not counts[0]["DP16KD"]:
        if stamp is not None and stamp.exists():
            stamp.unlink()
        listed = "; ".join(f"channel {n} {c['DP16KD']} DP16KD {c['MULT18X18D']} MULT18X18D"
                           for n, c in counts.items())
        raise bench.BenchError(f"the channels of the netlist differ: {listed}")
    return counts[0]


# The installed cell library has no behaviour for DP16KD (a black box) and none
# at all for MULT18X18D, so both get a model here for exactly the settings that
# synthesis produces. Any other setting stops the simulation at time zero. The
# block RAM follows the yosys mapping of the 18 Kbit array: 1,024 words of 18
# bits (two 9-bit bytes), INITVAL_nn holding words 16 nn to 16 nn + 15 in
# 20-bit slots, and a 36-bit port taking its low half on the A pins. Ports of
# 1, 2 and 4 bits see only the 16 data bits of a word, bits 0 to 7 and 9 to 16,
# so the 4-bit entry at address a is bits {0, 4, 9, 13}[a mod 4] of word a / 4.
def primitive_models():
    initvals = "\n".join(f"    parameter [319:0] INITVAL_{n:02X} = 320'h0;" for n in range(64))
    rows = "\n".join(f"            {n}: row = INITVAL_{n:02X};" for n in range(64))

    def pins(prefix, count):
        return ", ".join(f"{prefix}{i}" for i in range(count))

    def bus(prefix, count):
        return "{" + ", ".join(f"{prefix}{i}" for i in reversed(range(count))) + "}"

    return f"""\
`default_nettype none

module DP16KD (
    input  wire {pins('DIA', 18)},
    input  wire {pins('ADA', 14)},
    input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA0, CSA1, CSA2,
    output wire {pins('DOA', 18)},
    input  wire {pins('DIB', 18)},
    input  wire {pins('ADB', 14)},
    input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB0, CSB1, CSB2,
    output wire {pins('DOB', 18)}
);
    parameter integer DATA_WIDTH_A = 18;
    parameter integer DATA_WIDTH_B = 18;
    parameter REGMODE_A = "NOREG";
    parameter REGMODE_B = "NOREG";
    parameter RESETMODE = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A = "0b000";
    parameter CSDECODE_B = "0b000";
    parameter WRITEMODE_A = "NORMAL";
    parameter WRITEMODE_B = "NORMAL";
    parameter CLKAMUX = "CLKA";
    parameter CLKBMUX = "CLKB";
    parameter GSR = "ENABLED";
    parameter INIT_DATA = "STATIC";
{initvals}

    function [319:0] row;
        input integer index;
        case (index)
{rows}
            default: row = 320'h0;
        endcase
    endfunction

    reg [8:0] bytes [0:2047];
    integer word;
    reg [319:0] slice;

    initial begin
        if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CSDECODE_A != "0b000" || CSDECODE_B != "0b000"
                || CLKAMUX != "CLKA" || CLKBMUX != "CLKB"
                || !(DATA_WIDTH_A == 1 || DATA_WIDTH_A == 2 || DATA_WIDTH_A == 4 || DATA_WIDTH_A == 9
                     || DATA_WIDTH_A == 18 || DATA_WIDTH_A == 36)
                || !(DATA_WIDTH_B == 1 || DATA_WIDTH_B == 2 || DATA_WIDTH_B == 4 || DATA_WIDTH_B == 9
                     || DATA_WIDTH_B == 18 || DATA_WIDTH_B == 36))
            $fatal(1, "DP16KD model: unsupported settings in %m");
        for (word = 0; word < 1024; word = word + 1) begin
            slice = row(word / 16);
            bytes[2 * word]     = slice[20 * (word % 16) +: 9];
            bytes[2 * word + 1] = slice[20 * (word % 16) + 9 +: 9];
        end
    end

    wire [13:0] address_a = {bus('ADA', 14)};
    wire [13:0] address_b = {bus('ADB', 14)};
    wire [35:0] data_a = {{{bus('DIB', 18)}, {bus('DIA', 18)}}};
    wire [17:0] data_b = {bus('DIB', 18)};
    wire select_a = {{CSA2, CSA1, CSA0}} == 3'b000;
    wire select_b = {{CSB2, CSB1, CSB0}} == 3'b000;

    reg [35:0] out_a = 36'd0;
    reg [35:0] out_b = 36'd0;

    // One port: read the old word, write the enabled bytes, pick the output
    // by write mode. A 36-bit port has byte enables on address bits 3:0, an
    // 18-bit port on bits 1:0.
    task automatic access;
        input integer width;
        input [13:0] address;
        input [35:0] data;
        input write;
        input [127:0] mode;
        output [35:0] result;
        output keep;
        integer count, first, i, bit_index;
        reg [35:0] old;
        reg [3:0] enables;
        begin
            if (width < 9) begin
                old = 36'd0;
                for (i = 0; i < width; i = i + 1) begin
                    bit_index = (address >> (width == 4 ? 2 : width == 2 ? 1 : 0)) * width + i;
                    old[i] = bytes[2 * (bit_index / 16) + (bit_index % 16) / 8][bit_index % 8];
                end
                result = old;
                keep = 1'b0;
                if (write) begin
                    for (i = 0; i < width; i = i + 1) begin
                        bit_index = (address >> (width == 4 ? 2 : width == 2 ? 1 : 0)) * width + i;
                        bytes[2 * (bit_index / 16) + (bit_index % 16) / 8][bit_index % 8] = data[i];
                    end
                    if (mode == "WRITETHROUGH")
                        result = {{32'd0, data[3:0]}} & ((36'd1 << width) - 36'd1);
                    else if (mode == "NORMAL")
                        keep = 1'b1;
                end
            end else begin
            count = width == 36 ? 4 : width == 18 ? 2 : 1;
            first = width == 36 ? {{address[13:5], 2'b00}} : width == 18 ? {{address[13:4], 1'b0}} : address[13:3];
            enables = width == 36 ? address[3:0] : width == 18 ? {{2'b00, address[1:0]}} : 4'b0001;
            old = 36'd0;
            for (i = 0; i < count; i = i + 1)
                old[9 * i +: 9] = bytes[first + i];
            result = old;
            keep = 1'b0;
            if (write) begin
                for (i = 0; i < count; i = i + 1)
                    if (enables[i])
                        bytes[first + i] = data[9 * i +: 9];
                if (mode == "WRITETHROUGH")
                    for (i = 0; i < count; i = i + 1)
                        result[9 * i +: 9] = bytes[first + i];
                else if (mode == "NORMAL")
                    keep = 1'b1;
            end
            end
        end
    endtask

    reg [35:0] next_a, next_b;
    reg keep_a, keep_b;

    generate
        if (RESETMODE == "ASYNC") begin : g_async
            always @(posedge CLKA or posedge RSTA)
                if (RSTA)
                    out_a <= 36'd0;
                else if (CEA && select_a) begin
                    access(DATA_WIDTH_A, address_a, data_a, WEA, WRITEMODE_A, next_a, keep_a);
                    if (!keep_a) out_a <= next_a;
                end
            always @(posedge CLKB or posedge RSTB)
                if (RSTB)
                    out_b <= 36'd0;
                else if (CEB && select_b) begin
                    access(DATA_WIDTH_B, address_b, {{18'd0, data_b}}, WEB, WRITEMODE_B, next_b, keep_b);
                    if (!keep_b) out_b <= next_b;
                end
        end else begin : g_sync
            always @(posedge CLKA)
                if (RSTA)
                    out_a <= 36'd0;
                else if (CEA && select_a) begin
                    access(DATA_WIDTH_A, address_a, data_a, WEA, WRITEMODE_A, next_a, keep_a);
                    if (!keep_a) out_a <= next_a;
                end
            always @(posedge CLKB)
                if (RSTB)
                    out_b <= 36'd0;
                else if (CEB && select_b) begin
                    access(DATA_WIDTH_B, address_b, {{18'd0, data_b}}, WEB, WRITEMODE_B, next_b, keep_b);
                    if (!keep_b) out_b <= next_b;
                end
        end
    endgenerate

    // A 36-bit read port drives both output buses.
    assign {bus('DOA', 18)} = DATA_WIDTH_B == 36 ? out_b[17:0] : out_a[17:0];
    assign {bus('DOB', 18)} = DATA_WIDTH_B == 36 ? out_b[35:18] : out_b[17:0];
endmodule

module MULT18X18D (
    input  wire {pins('A', 18)},
    input  wire {pins('B', 18)},
    input  wire {pins('C', 18)},
    input  wire SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    input  wire CLK0, CLK1, CLK2, CLK3, CE0, CE1, CE2, CE3, RST0, RST1, RST2, RST3,
    output wire {pins('P', 36)}
);
    parameter REG_INPUTA_CLK = "NONE";
    parameter REG_INPUTA_CE = "CE0";
    parameter REG_INPUTA_RST = "RST0";
    parameter REG_INPUTB_CLK = "NONE";
    parameter REG_INPUTB_CE = "CE0";
    parameter REG_INPUTB_RST = "RST0";
    parameter REG_INPUTC_CLK = "NONE";
    parameter REG_PIPELINE_CLK = "NONE";
    parameter REG_OUTPUT_CLK = "NONE";
    parameter REG_OUTPUT_CE = "CE0";
    parameter REG_OUTPUT_RST = "RST0";
    parameter CLK0_DIV = "ENABLED";
    parameter HIGHSPEED_CLK = "NONE";
    parameter GSR = "ENABLED";
    parameter CAS_MATCH_REG = "FALSE";
    parameter SOURCEB_MODE = "B_SHIFT";
    parameter MULT_BYPASS = "DISABLED";
    parameter RESETMODE = "SYNC";

    initial
        if (REG_INPUTA_CLK != "CLK0" || REG_INPUTB_CLK != "CLK0" || REG_OUTPUT_CLK != "CLK0"
                || REG_PIPELINE_CLK != "NONE" || REG_INPUTA_CE != "CE0" || REG_INPUTB_CE != "CE0"
                || REG_OUTPUT_CE != "CE0" || REG_INPUTA_RST != "RST0" || REG_INPUTB_RST != "RST0"
                || REG_OUTPUT_RST != "RST0" || RESETMODE != "SYNC" || MULT_BYPASS != "DISABLED"
                || HIGHSPEED_CLK != "NONE")
            $fatal(1, "MULT18X18D model: unsupported settings in %m");

    reg  [17:0] a = 18'd0;
    reg  [17:0] b = 18'd0;
    reg  [35:0] p = 36'd0;

    wire signed [18:0] a_wide = {{SIGNEDA & a[17], a}};
    wire signed [18:0] b_wide = {{SIGNEDB & b[17], b}};
    wire signed [37:0] product = a_wide * b_wide;

    always @(posedge CLK0)
        if (RST0) begin
            a <= 18'd0;
            b <= 18'd0;
            p <= 36'd0;
        end else if (CE0) begin
            a <= {bus('A', 18)};
            b <= {bus('B', 18)};
            p <= product[35:0];
        end

    assign {bus('P', 36)} = p;
endmodule
"""


def probe_ports():
    """(name, width) of the channel probe's ports, in their order."""
    text = bench.PROBE.read_text()
    header = text[text.index("module channel_probe"):text.index(");")]
    ports = [(name, int(high) + 1 if high else 1)
             for high, name in re.findall(r"input\s+wire\s+(?:\[(\d+):0\]\s+)?(\w+)", header)]
    if not ports:
        raise bench.BenchError(f"no ports found in {bench.PROBE}")
    return ports


def probe_binding(netlist):
    """The probe bound to the kept nets of every channel of the netlist. A net that synthesis
    lost or renamed stops the run here, before the build."""
    text = Path(netlist).read_text()
    missing = []
    ports, connections = [], []
    for name, width in probe_ports():
        ports.append(f"    input wire [{4 * width - 1}:0] {name}")
        if name in PROBE_CLOCKS:
            connections.append(f"    .{name} ({PROBE_CLOCKS[name]})")
            continue
        if name not in PROBE_NETS:
            raise bench.BenchError(f"probe port {name} has no net in the netlist smoke test")
        net, _, select = PROBE_NETS[name].partition(" ")
        nets = []
        for n in reversed(range(4)):
            escaped = f"\\g_channel[{n}].u_channel.{net}"
            if f"{escaped} " not in text:
                missing.append(escaped[1:])
            nets.append(f"{escaped} {select}")
        connections.append(f"    .{name} ({{{', '.join(nets)}}})")
    if missing:
        raise bench.BenchError(f"the netlist lacks {len(missing)} nets of the probe, first {missing[:3]}")
    inner = ",\n".join(f"            .{name} ({name}[{width} * n +: {width}])" for name, width in probe_ports())
    return (f"// Generated by flow/netlist_smoke.py: the channel probe on the nets of {Path(netlist).name}\n"
            "module netlist_probes (\n" + ",\n".join(ports) + "\n);\n"
            "    genvar n;\n"
            "    for (n = 0; n < 4; n = n + 1) begin : g_channel\n"
            "        channel_probe u_probe (\n" + inner + "\n        );\n"
            "    end\n"
            "endmodule\n\n"
            "bind spume_core netlist_probes u_netlist_probes (\n" + ",\n".join(connections) + "\n);\n")


def netlist_build(out, netlists, default_jobs):
    """A replacement for bench.build that verilates the netlist of the frame size with the
    installed cell models and the channel probe bound to its nets."""

    def build(name, core, libraries, height, frame_rows, threads=1, log=None, jobs=None):
        netlist = netlists.get((height, frame_rows))
        if netlist is None:
            raise bench.BenchError(f"no netlist is built for H = {height}, F = {frame_rows}")
        cells = datdir()
        models = out / "models"
        models.mkdir(parents=True, exist_ok=True)
        primitives = models / "primitives.v"
        primitives.write_text(primitive_models())
        # The installed library without its DP16KD black box. common_sim.vh
        # brings in the flip-flop and I/O wrappers itself.
        library = models / "cells.v"
        library.write_text('`include "common_sim.vh"\n`include "ccu2c_sim.vh"\n')

        binding = models / f"probe_bind_{height}_{frame_rows}.sv"
        binding.write_text(probe_binding(netlist))

        obj = out / f"obj_{name}"
        binary = obj / "harness"
        installed = [cells / header for header in ("common_sim.vh", "ccu2c_sim.vh", "cells_ff.vh", "cells_io.vh")]
        digest = sha256([netlist, primitives, library, bench.PROBE, binding, bench.HARNESS, *installed],
                        str(threads))
        stamp = obj / "inputs.sha"
        if binary.exists() and stamp.exists() and stamp.read_text() == digest:
            return binary
        if obj.exists():
            shutil.rmtree(obj)
        obj.mkdir(parents=True)
        command = ["verilator", "--cc", "--exe", "--build", "-j", str(jobs or default_jobs), "--Mdir", str(obj),
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "--top-module", "spume_core",
                   "--threads", str(threads), f"-I{cells}", "+define+SPUME_NETLIST", str(netlist), str(library),
                   str(primitives), str(bench.PROBE), str(binding), str(bench.HARNESS), "-o", "harness",
                   "-CFLAGS", "-O1 -std=c++17",
                   "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1"]
        started = time.time()
        with open(log or obj / "build.log", "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=obj)
        if result.returncode != 0 or not binary.exists():
            raise bench.BenchError(f"verilator build of the netlist failed, see {log or obj / 'build.log'}")
        print(f"netlist smoke: verilated the netlist in {time.time() - started:.0f} s")
        stamp.write_text(digest)
        return binary

    build.probe = True
    return build


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "release" / "netlist")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL folder to synthesize")
    parser.add_argument("--netlist", type=Path, help="simulate this netlist instead of synthesizing one")
    parser.add_argument("--only", nargs="*", help="runs of the CI suite (default: all of them)")
    parser.add_argument("--jobs", type=int, default=4, help="syntheses, compile jobs and simulations at once")
    parser.add_argument("--timeout", type=float, default=28800.0,
                        help="seconds per simulation; ci_wrap alone took 11,691 s at release 2.1.1")
    args = parser.parse_args()

    out = args.out.resolve()
    started = time.time()
    try:
        # the core takes the frame size of the runs as its reset values, so each size has its own netlist
        runs = top_run.SUITES["ci"]
        if args.only:
            unknown = set(args.only) - {run["name"] for run in runs}
            if unknown:
                raise bench.BenchError(f"unknown runs {sorted(unknown)}")
            runs = [run for run in runs if run["name"] in args.only]
        sizes = sorted({top_run.frame_size(run) for run in runs})
        if args.netlist:
            if len(sizes) != 1:
                raise bench.BenchError(f"a given netlist has one frame size, the runs need {sizes}")
            netlists = {sizes[0]: args.netlist.resolve()}
        else:
            with concurrent.futures.ThreadPoolExecutor(max_workers=min(len(sizes), args.jobs)) as pool:
                futures = {size: pool.submit(synthesize, args.rtl.resolve(), out / f"synth_{size[0]}_{size[1]}", *size)
                           for size in sizes}
                netlists = {size: future.result() for size, future in futures.items()}
        for size, netlist in netlists.items():
            blocks = check_channels(netlist, None if args.netlist else netlist.parent / "netlist.sha")
            probe_binding(netlist)
            print(f"netlist smoke: {netlist} ({time.time() - started:.0f} s), per channel {blocks['DP16KD']} "
                  f"DP16KD and {blocks['MULT18X18D']} MULT18X18D, probe nets present")
    except bench.BenchError as error:
        print(f"netlist smoke: FAIL: {error}")
        return 1

    bench.BUILD = out
    bench.build = netlist_build(out, netlists, args.jobs)
    result = top_run.main(["--suite", "ci", "--only", *[run["name"] for run in runs], "--tag", "netlist",
                           "--jobs", str(args.jobs), "--timeout", str(args.timeout)])
    print(f"netlist smoke: {'PASS' if result == 0 else 'FAIL'} in {time.time() - started:.0f} s")
    return result


if __name__ == "__main__":
    sys.exit(main())
