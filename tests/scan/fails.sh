#!/bin/sh
# The scan simulation must fail, naming the chain, on a netlist in which one
# scan flop's SI is tied low.
#   tests/scan/fails.sh NETLIST [BANK_NETLIST]
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-$SCAN_NETLIST}
bank_netlist=${2:-$SCAN_BANK_NETLIST}
work=${SCAN_OUT:-$root/build/scan/broken}
mkdir -p "$work"

[ -s "$netlist" ] || { echo "FAIL scan-fails: no netlist at '$netlist'"; exit 1; }
sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" "$netlist" > "$work/broken.v"
if cmp -s "$netlist" "$work/broken.v"; then
  echo "FAIL scan-fails: no SI pin to break in $netlist"
  exit 1
fi

if SCAN_OUT="$work" "$root/tests/scan/run.sh" "$work/broken.v" "$bank_netlist" > "$work/run.log" 2>&1; then
  echo "FAIL scan-fails: the simulation passed a broken chain"
  exit 1
fi
if ! grep "^FAIL chain" "$work/run.log"; then
  echo "FAIL scan-fails: the simulation failed without naming a chain, see $work/run.log"
  exit 1
fi
echo "PASS scan-fails"
