#!/bin/sh
# Scan shift simulation of a level's netlist with Verilator
#   tests/scan/run.sh NETLIST [BANK_NETLIST]
# or SCAN_NETLIST and SCAN_BANK_NETLIST in the environment. The top (l2c)
# needs the bank's netlist for its four banks.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-$SCAN_NETLIST}
bank_netlist=${2:-$SCAN_BANK_NETLIST}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

fail() {
  echo "FAIL scan: $*"
  exit 1
}

# Netlists
[ -s "$netlist" ] || fail "no netlist at '$netlist'"
design=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$netlist" | tail -n 1)
[ -n "$design" ] || fail "no module in $netlist"
netlists=$netlist
block_chains=0
block_flops=0
if grep -q '^ *l2c_bank ' "$netlist"; then
  [ -s "$bank_netlist" ] || fail "$design instantiates l2c_bank, and no bank netlist is given"
  banks=$(grep -c '^ *l2c_bank ' "$netlist")
  bank_width=$(sed -n 's/^ *input \[\([0-9]*\):0\] scan_in;/\1/p' "$bank_netlist")
  [ -n "$bank_width" ] || fail "no scan_in bus in $bank_netlist"
  bank_flops=$(grep -cE '^ *SDFH[^ ]* ' "$bank_netlist" || true)
  block_chains=$((banks * (bank_width + 1)))
  block_flops=$((banks * bank_flops))
  netlists="$bank_netlist $netlist"
fi
width=$(sed -n 's/^ *input \[\([0-9]*\):0\] scan_in;/\1/p' "$netlist")
[ -n "$width" ] || fail "no scan_in bus in $netlist"
chains=$((width + 1))
own_flops=$(grep -cE '^ *SDFH[^ ]* ' "$netlist" || true)
[ "$own_flops" -gt 0 ] || fail "no scan flops in $netlist"

# A pattern longer than any chain can be
pattern=$own_flops
if [ "$block_flops" -gt 0 ] && [ "$bank_flops" -gt "$pattern" ]; then
  pattern=$bank_flops
fi
pattern=$((pattern + 1))

work=${SCAN_OUT:-$root/build/scan/$design}
mkdir -p "$work"

# Cell models
# Functions come from the typical-corner Liberty of every threshold voltage.
# The clock gates and the cells without logic come from cells.v, named after
# the kit's LEF.
libs=$(ls "$platform"/lib/NLDM/asap7sc7p5t_*_*VT_TT_nldm_*.lib* | grep -v FAKE)
{
  for lib in $libs; do
    echo "read_liberty -ignore_miss_func $lib"
  done
  echo "write_verilog -noattr $work/liberty_cells.v"
} > "$work/cells.ys"
yosys -q -l "$work/cells.log" -s "$work/cells.ys" >/dev/null || fail "cell models from Liberty, see $work/cells.log"

awk '
  /^MACRO / { name = $2 }
  /^ *CLASS CORE (SPACER|WELLTAP)/ { print "`ASAP7_NO_LOGIC(" name ")" }
  /^ *CLASS CORE *;/ && name ~ /^ICG/ { print "`ASAP7_ICG(" name ")" }
' "$platform"/lef/asap7sc7p5t_28_*_1x_220121a.lef > "$work/own_cells.v"
grep -q ASAP7_ICG "$work/own_cells.v" || fail "no clock gate in the kit's LEF"

# Build
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module scan_tb -Mdir "$work/obj" -DDUT="$design" \
  -GCHAINS=$chains -GBLOCK_CHAINS=$block_chains -GOWN_FLOPS=$own_flops \
  -GBLOCK_FLOPS=$block_flops -GPATTERN_BITS=$pattern \
  "$root/tests/scan/cells.v" "$work/own_cells.v" "$work/liberty_cells.v" \
  "$root"/sram/*.v $netlists "$root/tests/scan/scan_tb.sv" \
  > "$work/build.log" 2>&1 || fail "Verilator could not build $design, see $work/build.log"

# Run
"$work/obj/Vscan_tb" > "$work/sim.log" 2>&1 || true
cat "$work/sim.log"
grep -q "^PASS scan" "$work/sim.log"
