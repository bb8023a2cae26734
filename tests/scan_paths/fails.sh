#!/bin/sh
# scripts/scan_paths.py on its failure case: it must exit 1 and name each of
# the three faults that the case holds. Exits 0 only when it does.
set -u
out=$(python3 scripts/scan_paths.py tests/cases/scan_paths_bad.v)
status=$?
echo "$out"
[ $status -eq 1 ] || { echo "scan_paths fails: exit $status on the failure case, not 1"; exit 1; }
for fault in "scan_in[1] reaches NAND2xp5_ASAP7_75t_L u_gate pin A" \
             "SE of u_flop1 is driven by u_gate" \
             "scan_out[1] is driven by AND2x2_ASAP7_75t_L u_out1 pin Y"; do
  echo "$out" | grep -qF "$fault" || { echo "scan_paths fails: not reported: $fault"; exit 1; }
done
echo "scan_paths fails: the failure case fails with its three faults"
