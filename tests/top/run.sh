#!/bin/sh
# Build and run the top-level unit benches with Verilator
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build/rtl_top}
rtl="l2c_pkg l2c_reset l2c_ingress l2c_arbiter l2c_crossbar l2c_fill_egress l2c_mem_request l2c_writeback l2c_refill l2c_regs l2c_sram_buffer l2c"
rtl_files=$(for unit in $rtl; do printf '%s ' "$root/rtl/$unit.sv"; done)
flags="--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4"

mkdir -p "$work"

verilator $flags --top-module arbiter_tb -Mdir "$work/arbiter" \
  "$root/rtl/l2c_pkg.sv" "$root/rtl/l2c_arbiter.sv" "$root/tests/top/arbiter_tb.sv" > "$work/arbiter.build.log"
"$work/arbiter/Varbiter_tb" | tee "$work/arbiter.log"

verilator $flags --top-module top_tb -Mdir "$work/top" \
  $rtl_files "$root/sram/fakeregfile_64x64.v" "$root/tests/top/bank_model.sv" "$root/tests/top/top_tb.sv" > "$work/top.build.log"
"$work/top/Vtop_tb" | tee "$work/top.log"

grep -q "^PASS arbiter" "$work/arbiter.log"
grep -q "^PASS top" "$work/top.log"
