#!/usr/bin/env bash
# Tests of review rows D1 to D6 against the release 2.1 RTL, with the testbench and model of
# this tree. Every case must fail on its own rule; the script passes only when each does.
set -euo pipefail
cd "$(dirname "$0")/../.."

release=${RELEASE:-05f5ee1}
out=${1:-build/defects_on_2.1}
rm -rf "$out"
mkdir -p "$out/rtl"
git archive "$release" rtl | tar -x -C "$out/rtl"

status=0
SPUME_TB_BUILD=$PWD/$out/tb python3 tests/top/run.py --only ci_fly ci_rings ci_regs \
    --rtl "$out/rtl/rtl" --tag rtl21 --jobs 3 > "$out/top.log" 2>&1 || status=$?
echo "release 2.1 RTL, top level: run.py exit $status, log $out/top.log"

suites=""
for suite in pause_inside pause_end pause_pair stop_window; do
    suites="$suites $PWD/$out/regs/sim/tb_clock_monitor_$suite.pass"
done
make -k -C sim/unit/regs RTL="$PWD/$out/rtl/rtl" BUILD="$PWD/$out/regs" $suites > "$out/monitor.log" 2>&1 || true
echo "release 2.1 RTL, clock monitor: log $out/monitor.log"

# one pattern per case, each a failure line of its own rule
missing=0
while IFS='|' read -r log pattern; do
    if ! grep -Eq "$pattern" "$out/$log"; then
        echo "not failed as expected: $pattern"
        missing=$((missing + 1))
    fi
done <<'PATTERNS'
top.log|FAIL: port 0: fly_no_ratio sensor frame [0-9]+ .* not sent
top.log|FAIL: port 0: read commit0_applied
top.log|FAIL: port 1: fly_out_of_range sensor frame [0-9]+ .* not sent
top.log|FAIL: port 2: fly_return sensor frame [0-9]+ .* not sent
top.log|FAIL: port 3: fly_late_start sensor frame [0-9]+ \(late S\(0\)\)
top.log|FAIL: port 0: ring_stale_l: frame [0-9]+ row [0-9]+ from column -1
top.log|FAIL: port 1: ring_stale_m: frame [0-9]+ row [0-9]+ from column -1
top.log|FAIL: port 2: ring_s_tag: frame [0-9]+ row [0-9]+ from column 0
top.log|FAIL: port 3: ring_s_tag_far: frame [0-9]+ row [0-9]+ from column 0
top.log|FAIL: read err_code0: 
top.log|FAIL: status read rst2_status
top.log|FAIL: snapshot assertion
monitor.log|check pause_inside failed
monitor.log|check pause_end failed
monitor.log|check pause_pair failed
monitor.log|check stop_window failed
PATTERNS

if [ "$status" -ne 1 ] || [ "$missing" -ne 0 ]; then
    echo "defects on release 2.1: FAIL ($missing cases did not fail on their rule)"
    exit 1
fi
echo "defects on release 2.1: PASS (every case fails on its rule)"
