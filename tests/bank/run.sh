#!/bin/sh
# Unit benches of the bank partition: ECC round trip, bank traffic at each
# queue depth (Verilator), and the four-state reset check (Icarus).
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/rtl_bank}
rtl="$root/rtl/l2c_pkg.sv $root/rtl/l2c_bank.sv $root/rtl/l2c_bank_queue.sv $root/rtl/l2c_bank_pipeline.sv
     $root/rtl/l2c_bank_miss.sv $root/rtl/l2c_bank_registers.sv $root/rtl/l2c_bank_plru.sv
     $root/rtl/l2c_ecc_encode.sv $root/rtl/l2c_ecc_decode.sv
     $root/rtl/l2c_sram_data.sv $root/rtl/l2c_sram_ecc.sv $root/rtl/l2c_sram_tag.sv"
models="$root/sram/fakeram_256x128.v $root/sram/fakeram7_256x32.v $root/sram/fakeram7_64x28.v"
status=0

check() {
    if grep -q "^PASS" "$1"; then
        grep "^PASS" "$1"
    else
        echo "FAIL $1"
        status=1
    fi
}

mkdir -p "$build/ecc"
verilator --binary --timing -Wno-fatal -Mdir "$build/ecc" --top-module tb_ecc -j 4 \
    "$root/tests/bank/tb_ecc.sv" "$root/rtl/l2c_ecc_encode.sv" "$root/rtl/l2c_ecc_decode.sv" > "$build/ecc/build.log" 2>&1
"$build/ecc/Vtb_ecc" > "$build/ecc/run.log" 2>&1 || true
check "$build/ecc/run.log"

for depth in 2 4 8; do
    mkdir -p "$build/bank_$depth"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -GDEPTH=$depth -Mdir "$build/bank_$depth" \
        --top-module tb_bank -j 4 "$root/tests/bank/tb_bank.sv" $rtl $models > "$build/bank_$depth/build.log" 2>&1
    "$build/bank_$depth/Vtb_bank" +verilator+seed+$depth > "$build/bank_$depth/run.log" 2>&1 || true
    check "$build/bank_$depth/run.log"
done

# Icarus 13 cannot take a variable index into a packed two-dimensional array
# followed by a further select, so the bank is simulated as Yosys's reading
# of it after proc alone, as in tests/reset4/run.sh.
mkdir -p "$build/reset"
sources=$(echo $models $rtl)
yosys -q -l "$build/reset/bank.log" -p "read_slang --top l2c_bank --ignore-assertions \
    --blackboxed-module fakeram_256x128 --blackboxed-module fakeram7_256x32 --blackboxed-module fakeram7_64x28 \
    $sources; hierarchy -check -top l2c_bank; proc; opt_clean; bwmuxmap; bmuxmap; demuxmap;
  write_verilog -noattr $build/reset/l2c_bank.v"
iverilog -g2012 -o "$build/reset/tb_bank_reset.vvp" -s tb_bank_reset "$root/tests/bank/tb_bank_reset.sv" \
    "$build/reset/l2c_bank.v" $models > "$build/reset/build.log" 2>&1
vvp -n "$build/reset/tb_bank_reset.vvp" > "$build/reset/run.log" 2>&1 || true
check "$build/reset/run.log"

exit $status
