#!/usr/bin/env python3
"""Plant known faults in copies of the RTL and check that the unit testbenches catch each."""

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
     "else if (w_copy && w_addr == 10'd1023)",
     "else if (w_copy && w_addr == 10'd1000)", "short"),
    ("copy_source", "merge_table.v",
     "wire [17:0] copy_word = live ? spare_q[1] : spare_q[0];",
     "wire [17:0] copy_word = live ? spare_q[0] : spare_q[1];", "short"),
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
    result = subprocess.run([sys.executable, str(HERE / "run.py"), test, "--rtl", str(rtl),
                             "--work", str(WORK / name / "sim")], capture_output=True, text=True)
    lines = (result.stdout + result.stderr).strip().splitlines()
    summary = lines[-1] if lines else "no output"
    return name, "caught" if result.returncode == 1 else f"missed (status {result.returncode})", summary


def main():
    with ThreadPoolExecutor(max_workers=4) as pool:
        results = list(pool.map(plant, FAULTS))
    missed = 0
    for name, outcome, summary in results:
        print(f"{name:18s} {outcome:12s} {summary}")
        missed += outcome != "caught"
    print(f"{len(results) - missed} of {len(results)} planted faults caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
