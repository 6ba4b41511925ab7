#!/usr/bin/env python3
"""Plant known faults in copies of the RTL and check that the unit testbenches catch each."""

import argparse
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
WORK = ROOT / "build" / "merge_lum" / "plant"

# name, file, original text, planted text, testbench case
FAULTS = [
    ("right_mirror", "lum_log.v",
     "wire [24:0] right6 = last_column ? column6 : column4;",
     "wire [24:0] right6 = column4;", "lum"),
    ("top_mirror", "lum_log.v",
     "mirror_top    <= row == 10'd1;",
     "mirror_top    <= row == 10'd0;", "lum"),
    ("log_index", "lum_log.v",
     "log_table[norm13[25:17]]",
     "log_table[norm13[24:16]]", "lum"),
    ("dark_threshold", "lum_log.v",
     "dark14        <= zeros13 > 5'd22;",
     "dark14        <= zeros13 > 5'd23;", "lum"),
    ("ratio_rounding", "merge.v",
     "wire [27:0] round_m4 = prod_m4 + 28'd32;",
     "wire [27:0] round_m4 = prod_m4 + 28'd31;", "short"),
    ("overtake_compare", "merge.v",
     "ring_rd_word >= s_written",
     "ring_rd_word > s_written", "short"),
    ("short_line_compare", "merge.v",
     "if (ring_rd_word >= row_limit)",
     "if (ring_rd_word > row_limit)", "short"),
    ("sub_alignment", "merge.v",
     "parameter SUB_LATENCY = 5",
     "parameter SUB_LATENCY = 4", "short"),
    ("slot_high_bits", "merge.v",
     "mod5 = residue5({high, 1'b0} + {2'b00, low});",
     "mod5 = residue5({2'b00, high} + {2'b00, low});", "full"),
    ("burst_length", "merge.v",
     "localparam LAST_COLUMN = 1279;",
     "localparam LAST_COLUMN = 1278;", "short"),
    ("log_valid_row0", "lum_log.v",
     "row_log       <= row != 10'd0 && row <= cfg_active_rows;",
     "row_log       <= row <= cfg_active_rows;", "lum"),
    ("busy_length", "merge_table.v",
     "if (w_addr == 10'd1023)",
     "if (w_addr == 10'd1000)", "short"),
    ("copy_source", "merge_table.v",
     "wire [17:0] copy_word = live ? spare_data[1] : spare_data[0];",
     "wire [17:0] copy_word = live ? spare_data[0] : spare_data[1];", "short"),
    ("check_enable", "merge.v",
     "disagree8 <= motion && threshold7[19:17] == 3'd0",
     "disagree8 <= threshold7[19:17] == 3'd0", "short"),
    ("fallback_order", "merge.v",
     "fall1 <= {full_s0 && !full_m0, full_s0 && full_m0 && !full_l0};",
     "fall1 <= {full_s0 && !full_m0 && full_l0, full_s0 && !full_l0};", "short"),
    ("threshold_shift", "merge.v",
     "wire       [19:0] threshold7 = {threshold_base7, 3'd0} >> noise_shift7;",
     "wire       [19:0] threshold7 = {threshold_base7, 3'd0} >> (noise_shift7 + 3'd1);", "short"),
    ("floor_base", "merge.v",
     "floor7 ? {9'd0, floor_base7} : base7;",
     "base7;", "short"),
    ("negative_difference", "merge.v",
     "(diff7[17] ^ !sum7[18])",
     "(!sum7[18])", "short"),
    ("threshold_reach", "merge.v",
     "threshold7[19:17] == 3'd0",
     "threshold7[19:18] == 2'd0", "short"),
    ("noise_copy_bank", "merge_table.v",
     "wire noise_bank = (busy && !copy_write) ? live : !live;",
     "wire noise_bank = !live;", "short"),
    ("noise_write_bits", "merge_table.v",
     "noise_w_data <= busy ? noise_copy : wr_data[3:0];",
     "noise_w_data <= busy ? noise_copy : wr_data[4:1];", "short"),
]


def plant(fault):
    name, filename, original, planted, test = fault
    rtl = WORK / name / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(ROOT / "rtl", rtl)
    text = (rtl / filename).read_text()
    if text.count(original) != 1:
        return name, "not applied", f"'{original}' is not unique in {filename}"
    (rtl / filename).write_text(text.replace(original, planted))
    result = subprocess.run([sys.executable, str(HERE / "run.py"), test, "--rtl", str(rtl), "--jobs", "1",
                             "--work", str(WORK / name / "sim")], capture_output=True, text=True)
    lines = (result.stdout + result.stderr).strip().splitlines()
    summary = lines[-1] if lines else "no output"
    return name, "caught" if result.returncode == 1 else f"missed (status {result.returncode})", summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=4, help="faults run side by side")
    args = parser.parse_args()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(plant, FAULTS))
    missed = 0
    for name, outcome, summary in results:
        print(f"{name:18s} {outcome:12s} {summary}")
        missed += outcome != "caught"
    print(f"{len(results) - missed} of {len(results)} planted faults caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
