"""Plant one fault at a time in a copy of the RTL and check that its testbench catches it.

Each fault names the check that must report it. A fault that builds and
passes, or that fails without that check's message, makes the script fail.
"""

import argparse
import concurrent.futures
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]

# name, file, text, replacement, testbench, message of the check that must fire
FAULTS = [
    ("rounding", "retinex.v",
     "pix_out <= window_14[12:1] + {11'd0, window_14[0]};", "pix_out <= window_14[12:1];",
     "retinex", ": pix_out "),
    ("contrast clamp", "retinex.v",
     "c_pos_3 <= 11'd2047;", "c_pos_3 <= 11'd2046;",
     "retinex", ": pix_out "),
    ("radiance delay", "retinex_delay.v",
     "wr_addr - DELAY[9:0] + 10'd2;", "wr_addr - DELAY[9:0] + 10'd1;",
     "retinex", ": pix_out "),
    ("burst valid", "retinex.v",
     "burst_valid <= hold_valid & code_late[12];", "burst_valid <= hold_valid;",
     "retinex", " pix_valid "),
    ("latency", "retinex.v",
     "pix_start <= start_pipe[LATENCY-1];", "pix_start <= start_pipe[LATENCY-2];",
     "retinex", "cycles after ill_start"),
    ("burst length", "retinex.v",
     "pix_en    <= en_pipe[LATENCY-1];", "pix_en    <= en_pipe[LATENCY-1] && en_pipe[LATENCY-2];",
     "retinex", "pix_en high for"),
    ("no forwarding", "frame_stats.v",
     "wire        forward = last_valid && last_bin == bin_3;", "wire        forward = 1'b0;",
     "stats", "curve or anchors differ"),
    ("negative slope", "frame_stats.v",
     "factor <= ~quotient[14:0] + {14'd0, remainder == 14'd0};", "factor <= ~quotient[14:0] + 15'd1;",
     "stats", "curve or anchors differ"),
    ("node rounding", "frame_stats.v",
     "upper  <= 17'sd128;", "upper  <= 17'sd0;",
     "stats", "curve or anchors differ"),
    ("dead frame", "frame_stats.v",
     "state <= live ? S_DIFF : S_ANCHOR;", "state <= S_DIFF;",
     "stats", "curve or anchors differ"),
    ("odd row count", "frame_stats.v",
     "half_rows  <= cfg_active_rows[9:1] + {8'd0, cfg_active_rows[0]};", "half_rows  <= cfg_active_rows[9:1];",
     "stats", "curve or anchors differ"),
    ("early switch", "frame_stats.v",
     "(initial_curve || frame_start);", "1'b1;",
     "stats", "curve changed outside a frame start"),
    ("one-line buffer", "out_port.v",
     "write_addr <= {stream_half, word};", "write_addr <= {1'b0, word};",
     "port", "buffer_check: word"),
    ("status order", "out_port.v",
     "status_ratio_s, status_ratio_m,", "status_ratio_m, status_ratio_s,",
     "port", "status word differs"),
    ("black frames shown", "out_port.v",
     "stream_pixel  <= frame_live ? pix_out : 12'd0;", "stream_pixel  <= pix_out;",
     "port", "image pixel differs"),
    ("data between lines", "out_port.v",
     "default: out_d <= (active_1 && !black_1) ? read_data[35:24] : 12'd0;",
     "default: out_d <= (active_1 && !black_1) ? read_data[35:24] : read_data[11:0];",
     "port", "data outside line valid"),
    ("first line late", "out_port.v",
     "wire        is_first = pass_t == 10'd5;", "wire        is_first = pass_t == 10'd6;",
     "port", "line started by the wrong pass"),
    ("pix reset late", "out_port.v",
     "            out_fv     <= 1'b0;\n            out_lv     <= 1'b0;",
     "            out_fv     <= out_fv;\n            out_lv     <= out_lv;",
     "port", "frame or line valid during a pix reset"),
    ("frame valid late", "out_port.v",
     "wire       frame_valid = frame_open || (active_1 && first_1);", "wire       frame_valid = frame_open;",
     "port", "line valid outside frame valid"),
    ("line start late", "out_port.v",
     "line_start <= pending && !line_start && elapsed[9:0] == offset;",
     "line_start <= pending && !line_start && elapsed[9:0] == offset + 10'd1;",
     "port", "line start is off its tick"),
    ("short line", "out_port.v",
     "wire        line_end = read_word == 9'd426 && read_phase == 2'd1;",
     "wire        line_end = read_word == 9'd426 && read_phase == 2'd0;",
     "port", "line valid not 1,280 cycles"),
    ("rejoin mid-frame", "out_port.v",
     "wire start_frame = tick_seen && !in_frame && armed && tick_first;",
     "wire start_frame = tick_seen && !in_frame && tick_first;",
     "port", "sent 1 times"),
    ("sys reset ignored", "out_port.v",
     "wire abort = in_frame && ((tick_seen && !in_order) || !sys_running || elapsed == 12'hFFF);",
     "wire abort = in_frame && ((tick_seen && !in_order) || elapsed == 12'hFFF);",
     "port", "frame valid held after a sys reset"),
]


def run(fault, build):
    name, filename, text, replacement, bench, message = fault
    folder = build / "faults" / name.replace(" ", "_")
    if folder.exists():
        shutil.rmtree(folder)
    rtl = folder / "rtl"
    shutil.copytree(ROOT / "rtl", rtl)
    source = (rtl / filename).read_text()
    if source.count(text) != 1:
        return name, "NOT PLANTED", f"pattern found {source.count(text)} times in {filename}"
    (rtl / filename).write_text(source.replace(text, replacement))
    result = subprocess.run(["make", "-C", str(HERE), f"run-{bench}", f"RTL={rtl}", f"OBJ={folder}/obj",
                             "CTR_DELAYS=38"],
                            capture_output=True, text=True)
    log = result.stdout + result.stderr
    (folder / "log.txt").write_text(log)
    if result.returncode == 0:
        return name, "MISSED", "the testbench passed"
    if message not in log:
        return name, "WRONG CHECK", f"failed without '{message}'"
    return name, "caught", message


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "retinex_out")
    parser.add_argument("--jobs", type=int, default=6)
    args = parser.parse_args()
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda fault: run(fault, args.build), FAULTS))
    caught = 0
    for name, verdict, detail in results:
        print(f"{name:20s} {verdict:12s} {detail}")
        caught += verdict == "caught"
    print(f"{caught} passed, {len(results) - caught} failed")
    return 0 if caught == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
