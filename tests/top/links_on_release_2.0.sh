#!/usr/bin/env bash
# Link-event runs link_a to link_c against the release 2.0 receiver and channel model.
# Each run is expected to fail; the script passes only when all six runs fail.
set -euo pipefail
cd "$(dirname "$0")/../.."

release=${RELEASE:-9eb6d58}
out=${1:-build/links_on_2.0}
rm -rf "$out"
mkdir -p "$out/rtl" "$out/model"

# release 2.0 RTL; the probe binds to s_count_held, which 2.0 lacks, so the net reads 0
git archive "$release" rtl | tar -x -C "$out/rtl"
if ! grep -q "s_count_held" "$out/rtl/rtl/hdr_channel.v"; then
    sed -i 's|^    wire \[8:0\]  s_wr_gray;$|&\n    wire        s_count_held = 1'"'"'b0;|' "$out/rtl/rtl/hdr_channel.v"
    grep -q "s_count_held = 1'b0" "$out/rtl/rtl/hdr_channel.v"
fi

# release 2.1 model and scene generator with the channel model of release 2.0
git archive HEAD model | tar -x -C "$out/model"
git show "$release:model/spume/channel.py" > "$out/model/model/spume/channel.py"

status=0
SPUME_TB_BUILD=$PWD/$out/tb_rtl python3 tests/top/run.py --only link_a link_b link_c \
    --rtl "$out/rtl/rtl" --tag rtl20 > "$out/rtl.log" 2>&1 || status=$?
echo "release 2.0 RTL: run.py exit $status, log $out/rtl.log"
rtl_status=$status

status=0
SPUME_TB_BUILD=$PWD/$out/tb_model SPUME_TB_MODEL=$PWD/$out/model/model \
    python3 tests/top/run.py --only link_a link_b link_c > "$out/model.log" 2>&1 || status=$?
echo "release 2.0 model: run.py exit $status, log $out/model.log"
model_status=$status

failed=$(cat "$out/rtl.log" "$out/model.log" | awk '/verdict FAIL/ {n++} END {print n + 0}')
echo "runs failed: $failed of 6"
if [ "$rtl_status" -ne 1 ] || [ "$model_status" -ne 1 ] || [ "$failed" -ne 6 ]; then
    echo "links on release 2.0: FAIL (every run should fail)"
    exit 1
fi
echo "links on release 2.0: PASS (every run fails)"
