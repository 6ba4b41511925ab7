#!/usr/bin/env python3
"""Plant one fault per check in a copy of the RTL and confirm that the check fails.

Each fault names the file, the exact text to replace (it must occur exactly once), the
replacement, the testbench to run and the check that has to report a failure. A fault
that is not caught, a text that is not found and a testbench that cannot be built all
fail the run.
"""
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

TESTBENCHES = {
    "tb_channel_regs": ["channel_regs.v", "clock_reset.v"],
    "tb_regs": ["reg_port.v", "channel_regs.v", "clock_reset.v", "clock_monitor.v"],
    "tb_clock_monitor": ["clock_monitor.v", "clock_reset.v"],
    "tb_clock_reset": ["clock_reset.v"],
}
PRIMITIVES = ["sync_bit.v", "sync_event.v", "clock_reset_sync.v"]

# (name, testbench, check, [(file, original, replacement), ...])
FAULTS = [
    ("knee_reset_value", "tb_channel_regs", "reset_values",
     [("channel_regs.v", "KNEE_T0_RESET     = 12'd3072", "KNEE_T0_RESET     = 12'd3071")]),
    ("offset_clamp", "tb_channel_regs", "rw_all",
     [("channel_regs.v", "data[9:0] > 10'd600 ? 16'd600", "data[9:0] > 10'd601 ? 16'd601")]),
    ("live_staging", "tb_channel_regs", "commit_frame",
     [("channel_regs.v", "        if (commit_seen) begin\n            staging",
       "        if (1'b1) begin\n            staging")]),
    ("capture_lost_at_frame_start", "tb_channel_regs", "commit_boundary",
     [("channel_regs.v", "            if (commit_seen)\n                pend <= 1'b1;\n            else if (frame_start)\n                pend <= 1'b0;",
       "            if (frame_start)\n                pend <= 1'b0;\n            else if (commit_seen)\n                pend <= 1'b1;")]),
    ("table_low_half", "tb_channel_regs", "table_idle",
     [("channel_regs.v", "bus_addr[10:1], bus_wdata[1:0], table_low}", "bus_addr[10:1], bus_wdata[1:0], bus_wdata}")]),
    ("table_while_pending", "tb_channel_regs", "table_pending",
     [("channel_regs.v", "table_end & ~pending & ~busy_s", "table_end & ~busy_s"),
      ("channel_regs.v", "wire table_refuse = pend | tbl_busy", "wire table_refuse = tbl_busy")]),
    ("table_while_busy", "tb_channel_regs", "table_busy",
     [("channel_regs.v", "table_end & ~pending & ~busy_s", "table_end & ~pending"),
      ("channel_regs.v", "wire table_refuse = pend | tbl_busy", "wire table_refuse = pend")]),
    ("table_double_report", "tb_channel_regs", "table_race",
     [("channel_regs.v", "tbl_refused <= table_result;", "tbl_refused <= 1'b1;")]),
    ("snapshot_per_read", "tb_channel_regs", "snapshot",
     [("channel_regs.v", "is_status & ~snap_valid & ~read_wait", "is_status & ~read_wait")]),
    ("access_in_reset", "tb_channel_regs", "reset_refuse",
     [("channel_regs.v", "if (!sys_up || !init_done)", "if (!init_done)")]),
    ("reg_view_ahead_of_release", "tb_channel_regs", "first_cycle",
     [("clock_reset.v", "assign sys_up_reg  = ~sys_held & sys_seen;", "assign sys_up_reg  = ~sys_held;")]),
    ("frame_size_unchecked", "tb_channel_regs", "frame_size",
     [("channel_regs.v", "wire shadow_go = set_write & (is_param | is_curve) & ~size_bad;",
       "wire shadow_go = set_write & (is_param | is_curve);")]),
    ("frame_size_one_row_short", "tb_channel_regs", "frame_size",
     [("channel_regs.v", "frame_needed = {1'b0, bus_wdata} + 17'd9;", "frame_needed = {1'b0, bus_wdata} + 17'd8;")]),
    ("lane_fields_swapped", "tb_channel_regs", "lane_status",
     [("channel_regs.v", "? {2'd0, lanes_failed_s, 2'd0, lanes_down_s} :", "? {2'd0, lanes_down_s, 2'd0, lanes_failed_s} :")]),
    ("snapshot_never_answers", "tb_channel_regs", "read_latency",
     [("channel_regs.v", "end else if (!snap_busy) begin", "end else if (!snap_busy && bus_rd_ack) begin")]),
    ("motion_in_readback_copy", "tb_channel_regs", "motion",
     [("channel_regs.v", "wire        copy_write = init_done ? shadow_go : 1'b1;",
       "wire        copy_write = init_done ? shadow_go | motion_go : 1'b1;")]),
    ("motion_from_shadow", "tb_channel_regs", "motion",
     [("channel_regs.v", "    assign {cfg_motion, cfg_curve_c,",
       "    assign cfg_motion = motion;\n    wire unused_motion;\n    assign {unused_motion, cfg_curve_c,")]),
    ("motion_meets_handshake", "tb_channel_regs", "motion",
     [("channel_regs.v", "(is_commit || is_param || is_curve || is_motion)", "(is_commit || is_param || is_curve)")]),
    ("noise_flag_lost", "tb_channel_regs", "noise_write",
     [("channel_regs.v", "{1'b1, bus_addr[9:0], 14'd0, bus_wdata[3:0]}", "{1'b0, bus_addr[9:0], 14'd0, bus_wdata[3:0]}")]),
    ("noise_unguarded", "tb_channel_regs", "noise_refuse",
     [("channel_regs.v", "wire table_go  = table_end & ~pending & ~busy_s",
       "wire table_go  = table_end & (is_noise | ~pending & ~busy_s)"),
      ("channel_regs.v", "tbl_wr_en      <= table_seen & ~table_refuse;",
       "tbl_wr_en      <= table_seen & (table_payload[28] | ~table_refuse);")]),
    ("noise_reset_unreported", "tb_channel_regs", "motion_noise_reset",
     [("channel_regs.v", "if (!linked || (commit_busy", "if ((!linked && !is_noise) || (commit_busy")]),
    ("table_link_late", "tb_channel_regs", "motion_noise_first",
     [("channel_regs.v", "    wire table_end = bus_wr & linked &",
       "    reg linked_late = 1'b0;\n    always @(posedge reg_clk) linked_late <= linked;\n"
       "    wire table_end = bus_wr & linked_late &")]),
    ("wrong_id", "tb_regs", "qspi_map",
     [("reg_port.v", "ID        = 16'h5348", "ID        = 16'h5349")]),
    ("previous_version", "tb_regs", "qspi_map",
     [("reg_port.v", "VERSION   = 16'h0201", "VERSION   = 16'h0100")]),
    ("motion_alias_at_pins", "tb_regs", "qspi_motion",
     [("channel_regs.v", "wire        copy_write = init_done ? shadow_go : 1'b1;",
       "wire        copy_write = init_done ? shadow_go | motion_go : 1'b1;")]),
    ("noise_half_decoded", "tb_regs", "qspi_noise",
     [("channel_regs.v", "wire is_noise  = bus_addr[11:10] == 2'b01;", "wire is_noise  = bus_addr[11:9] == 3'b010;")]),
    ("no_read_increment", "tb_regs", "qspi_burst",
     [("reg_port.v", "fetch_addr   <= addr + 16'd1;", "fetch_addr   <= addr;")]),
    ("late_edge_detect", "tb_regs", "qspi_timing",
     [("reg_port.v", "    wire rise = sclk_s & ~sclk_last;",
       "    reg sclk_late = 1'b0;\n    always @(posedge reg_clk) sclk_late <= sclk_last;\n    wire rise = sclk_last & ~sclk_late;")]),
    ("pending_bit_lost", "tb_regs", "qspi_commit",
     [("channel_regs.v", "{14'd0, busy_s, pending}", "{14'd0, busy_s, 1'b0}")]),
    ("table_error_bits", "tb_regs", "qspi_table",
     [("reg_port.v", "error_set = {value_refused, tbl_refused, reset_refusal};",
       "error_set = {value_refused, 4'd0, reset_refusal};")]),
    ("value_error_bits", "tb_regs", "qspi_refuse",
     [("reg_port.v", "error_set = {value_refused, tbl_refused, reset_refusal};",
       "error_set = {4'd0, tbl_refused, reset_refusal};")]),
    ("lanes_shown_in_sclk_reset", "tb_regs", "qspi_lanes",
     [("channel_regs.v", "lane_status = sclk_up ? {2'd0, lanes_failed_s, 2'd0, lanes_down_s} : 16'h003F;",
       "lane_status = {2'd0, lanes_failed_s, 2'd0, lanes_down_s};")]),
    ("irq_pin_polarity", "tb_regs", "qspi_irq",
     [("reg_port.v", "irq_n <= ~|(irq_status & irq_enable);", "irq_n <= |(irq_status & irq_enable);")]),
    ("read_refusal_unreported", "tb_regs", "chan_reset",
     [("reg_port.v", "bus_wr_refused | (first_taken ? word_refused : 4'd0)", "bus_wr_refused")]),
    ("reset_ctrl_bits_swapped", "tb_regs", "chan_reset_edge",
     [("reg_port.v", "reset_ctrl <= write_data[4:0];",
       "reset_ctrl <= {write_data[4], write_data[2], write_data[3], write_data[1:0]};")]),
    ("pix_hold_wrong_bit", "tb_regs", "pix_reset",
     [("clock_reset.v", "wire       pix_next  = reset_ctrl[4]", "wire       pix_next  = reset_ctrl[3]")]),
    ("port_joins_mid_transaction", "tb_regs", "reg_reset",
     [("reg_port.v", "            state        <= S_WAIT;", "            state        <= S_CMD;")]),
    ("cs_ignored_after_reset", "tb_regs", "reg_reset_edge",
     [("reg_port.v", "            if (cs_n_s) begin\n                state      <= S_CMD;",
       "            if (cs_n_s && state != S_WAIT) begin\n                state      <= S_CMD;\n            end else if (state == S_WAIT && sclk_last) begin\n                state      <= S_CMD;")]),
    ("bus_kept_after_read", "tb_regs", "qspi_bus",
     [("reg_port.v", "                count      <= 2'd0;\n                qspi_io_oe <= 1'b0;", "                count      <= 2'd0;")]),
    ("divider_in_sclk_reset", "tb_clock_monitor", "power_up",
     [("clock_monitor.v", "    always @(posedge sclk)\n        divider <= divider + 4'd1;",
       "    always @(posedge sclk)\n        if (!clk_ok)\n            divider <= 4'd0;\n        else\n            divider <= divider + 4'd1;")]),
    ("stall_too_short", "tb_clock_monitor", "stop",
     [("clock_monitor.v", "STALL_CYCLES = 7'd99", "STALL_CYCLES = 7'd80")]),
    ("window_low_too_high", "tb_clock_monitor", "return_fast",
     [("clock_monitor.v", "SPAN_LOW     = 11'd1014", "SPAN_LOW     = 11'd1019")]),
    ("window_high_too_low", "tb_clock_monitor", "return_slow",
     [("clock_monitor.v", "SPAN_HIGH    = 11'd1034", "SPAN_HIGH    = 11'd1029")]),
    ("window_low_wide", "tb_clock_monitor", "off_2_fast",
     [("clock_monitor.v", "SPAN_LOW     = 11'd1014", "SPAN_LOW     = 11'd1000")]),
    ("window_high_wide", "tb_clock_monitor", "off_2_slow",
     [("clock_monitor.v", "SPAN_HIGH    = 11'd1034", "SPAN_HIGH    = 11'd1050")]),
    ("window_low_loose", "tb_clock_monitor", "off_1_25",
     [("clock_monitor.v", "SPAN_LOW     = 11'd1014", "SPAN_LOW     = 11'd1010")]),
    ("pauses_never_lost", "tb_clock_monitor", "pause",
     [("clock_monitor.v", "                if (voided)\n                    clk_ok <= 1'b0;\n", "")]),
    ("divider_in_reg_reset", "tb_clock_monitor", "reg_reset",
     [("clock_monitor.v", "    always @(posedge sclk)\n        divider <= divider + 4'd1;",
       "    always @(posedge sclk or negedge reg_rst_n)\n        if (!reg_rst_n)\n            divider <= 4'd0;\n        else\n            divider <= divider + 4'd1;")]),
    ("sclk_hold_ignores_monitor", "tb_clock_monitor", "sclk_reset",
     [("clock_reset.v", "wire [3:0] sclk_next = ~clk_ok | (sclk_held & sclk_seen);",
       "wire [3:0] sclk_next = sclk_held & sclk_seen;")]),
    ("sys_before_reg", "tb_clock_reset", "order",
     [("clock_reset.v", "        .clk   (sys_clk),\n        .hold  (~reg_rst_n),",
       "        .clk   (sys_clk),\n        .hold  (power_on_hold),")]),
    ("pix_released_on_reg_clock", "tb_clock_reset", "sync_release",
     [("clock_reset.v", "        .clk   (pix_clk),\n        .hold  (pix_hold),",
       "        .clk   (reg_clk),\n        .hold  (pix_hold),")]),
    ("channel_bits_rotated", "tb_clock_reset", "each_alone",
     [("clock_reset.v", "wire [3:0] sys_next  = reset_ctrl[3:0] |", "wire [3:0] sys_next  = {reset_ctrl[2:0], reset_ctrl[3]} |")]),
    ("hold_not_stretched", "tb_clock_reset", "short_request",
     [("clock_reset.v", "wire [3:0] sys_next  = reset_ctrl[3:0] | (sys_held & sys_seen);",
       "wire [3:0] sys_next  = reset_ctrl[3:0];")]),
    ("synchronous_assert", "tb_clock_reset", "async_assert",
     [("clock_reset_sync.v", "always @(posedge clk or posedge hold)", "always @(posedge clk)")]),
]


def run(command, cwd, log):
    with open(log, "w") as handle:
        return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT).returncode


def plant(fault, root, build):
    name, testbench, check, edits = fault
    work = os.path.join(build, name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    files = {}
    for source in TESTBENCHES[testbench] + PRIMITIVES:
        files[source] = os.path.join(root, "rtl", source)
    for source, original, replacement in edits:
        if source not in files:
            return name, check, False, f"{source} is not part of {testbench}"
        text = open(files[source]).read()
        if text.count(original) != 1:
            return name, check, False, f"text to replace found {text.count(original)} times in {source}"
        copy = os.path.join(work, source)
        open(copy, "w").write(text.replace(original, replacement))
        files[source] = copy
    here = os.path.join(root, "sim", "unit", "regs")
    sources = [os.path.join(here, testbench + ".v")] + list(files.values())
    if testbench == "tb_regs":
        sources.append(os.path.join(here, "regs_harness.v"))
    image = os.path.join(work, "sim.vvp")
    build_log = os.path.join(work, "build.log")
    if run(["iverilog", "-g2012", "-I", here, "-o", image] + sources, work, build_log) != 0:
        return name, check, False, "testbench did not build, see " + build_log
    log = os.path.join(work, "sim.log")
    run(["vvp", "-n", image], work, log)
    text = open(log).read()
    match = re.search(rf"^CHECK {re.escape(check)} passes=\d+ fails=(\d+)$", text, re.M)
    if match and int(match.group(1)) > 0:
        return name, check, True, f"{match.group(1)} failures"
    if match is None:
        return name, check, False, "check did not report (testbench ended early?)"
    return name, check, False, "fault not caught"


def plant_lint(root, build):
    work = os.path.join(build, "lint_unused_signal")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    text = open(os.path.join(root, "rtl", "reg_port.v")).read()
    original = "    wire rise = sclk_s & ~sclk_last;"
    if text.count(original) != 1:
        return "lint_unused_signal", "lint", False, "text to replace not found"
    copy = os.path.join(work, "reg_port.v")
    open(copy, "w").write(text.replace(original, original + "\n    wire spare = rise & cs_n_s;"))
    sources = [copy] + [os.path.join(root, "rtl", p) for p in PRIMITIVES]
    status = run(["verilator", "--lint-only", "-Wall", "-Wno-PROCASSINIT", "--top-module", "reg_port"] + sources,
                 work, os.path.join(work, "lint.log"))
    return "lint_unused_signal", "lint", status != 0, "lint failed as it should" if status else "lint passed"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--only", default=None)
    parser.add_argument("--jobs", type=int, default=8)
    arguments = parser.parse_args()
    faults = [f for f in FAULTS if arguments.only is None or f[0] == arguments.only]
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        jobs = [pool.submit(plant, fault, arguments.root, arguments.build) for fault in faults]
        if arguments.only is None:
            jobs.append(pool.submit(plant_lint, arguments.root, arguments.build))
        for job in jobs:
            results.append(job.result())
    missed = 0
    print("| Fault | Check | Caught | Note |")
    print("|---|---|---|---|")
    for name, check, caught, note in results:
        print(f"| {name} | {check} | {'yes' if caught else 'NO'} | {note} |")
        missed += not caught
    if missed:
        sys.exit(f"{missed} planted faults were not caught")


if __name__ == "__main__":
    main()
