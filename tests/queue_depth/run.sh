#!/bin/sh
# Usage: tests/queue_depth/run.sh DEPTH [+test=NAME ...]
# The bench may not override parameters, so the depth is set in a copy of the
# RTL package. Each test named runs once, by default issue_order.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
depth=${1:?usage: tests/queue_depth/run.sh DEPTH [+test=NAME ...]}
shift
[ $# -gt 0 ] || set -- +test=issue_order
build=${BUILD_DIR:-$root/build/queue_depth}/depth$depth
rm -rf "$build"
mkdir -p "$build"
cp -r "$root/rtl" "$root/sram" "$root/tb" "$build/"

sed -i -E "s/(localparam int REQ_QUEUE_DEPTH *= *)[0-9]+;/\1$depth;/" "$build/rtl/l2c_pkg.sv"
grep -Eq "localparam int REQ_QUEUE_DEPTH *= *$depth;" "$build/rtl/l2c_pkg.sv" || {
    echo "FAIL depth $depth: REQ_QUEUE_DEPTH not found in rtl/l2c_pkg.sv"
    exit 1
}

# Sources in the order of the bench's list, with the package first
cd "$build"
files=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join(design["files"] + design["bench"]["files"]))' "$root/designs/l2c.json")
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    --top-module l2c_tb --Mdir obj -o bench -j 4 $files sram/*.v > build.log 2>&1 || {
    grep -m 5 '%Error' build.log || tail -n 20 build.log
    echo "FAIL depth $depth: the bench did not build"
    exit 1
}

status=0
for run in "$@"; do
    name=${run#+test=}
    obj/bench "$run" +period_ns=1 > "$name.log" 2>&1 || true
    # Verilator's own report lines follow the verdict
    if [ "$(grep -v '^- ' "$name.log" | tail -n 1)" = "BENCH PASS" ]; then
        echo "PASS depth $depth $name"
    else
        grep -m 10 '^error' "$name.log" || tail -n 10 "$name.log"
        echo "FAIL depth $depth $name"
        status=1
    fi
done
exit $status
