#!/bin/bash
# Load-hit throughput of the workload run at request queue depths 2, 4 and 8
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d "${TMPDIR:-/tmp}/l2c_depths.XXXXXX")
trap 'rm -rf "$work"' EXIT
status=0

for depth in 2 4 8; do
  copy=$work/depth$depth
  mkdir -p "$copy"
  cp -r "$root/rtl" "$root/sram" "$root/tb" "$copy/"

  sed -i -E "s/(localparam int REQ_QUEUE_DEPTH *= *)[0-9]+;/\1$depth;/" "$copy/rtl/l2c_pkg.sv"
  if ! grep -Eq "localparam int REQ_QUEUE_DEPTH *= *$depth;" "$copy/rtl/l2c_pkg.sv"; then
    echo "depth $depth: REQ_QUEUE_DEPTH not found in rtl/l2c_pkg.sv"
    status=1
    continue
  fi

  # Same order as the bench's file list, with the package first
  files="rtl/l2c_pkg.sv $(cd "$copy" && ls rtl/*.sv | grep -v '^rtl/l2c_pkg.sv$' | tr '\n' ' ')"
  files="$files $(cd "$copy" && ls sram/*.v | tr '\n' ' ')"
  files="$files tb/l2c_ref_pkg.sv tb/l2c_test_pkg.sv tb/l2c_fabric.sv tb/l2c_tb.sv"
  if ! (cd "$copy" && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --top-module l2c_tb --Mdir obj -o bench -j 4 $files) \
        > "$copy/build.log" 2>&1; then
    echo "depth $depth: build failed"
    grep -m 5 '%Error' "$copy/build.log" || tail -n 20 "$copy/build.log"
    status=1
    continue
  fi

  (cd "$copy" && obj/bench +test=workload +period_ns=1) > "$copy/run.log" 2>&1
  figure=$(awk '$1 == "FIGURE" && $2 == "hit_lines_per_cycle" {print $3}' "$copy/run.log")

  # Verilator's own report lines follow the verdict
  verdict=$(grep -v '^- ' "$copy/run.log" | tail -n 1)
  if [ "$verdict" != "BENCH PASS" ]; then
    echo "depth $depth: workload run failed"
    grep -m 5 '^error' "$copy/run.log" || tail -n 20 "$copy/run.log"
    status=1
  elif [ -z "$figure" ]; then
    echo "depth $depth: no hit_lines_per_cycle figure"
    status=1
  else
    echo "REQ_QUEUE_DEPTH $depth: hit_lines_per_cycle $figure"
  fi
done

exit $status
