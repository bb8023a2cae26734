#!/bin/sh
# Usage: scripts/flat_sta.sh REPORT
# Sign-off's final netlists and SPEF are read unless TOP_NETLIST,
# BANK_NETLIST, TOP_SPEF or BANK_SPEF name others ({corner} in a SPEF path
# stands for the corner).
set -eu

report=${1:?usage: scripts/flat_sta.sh REPORT}
mkdir -p "$(dirname "$report")"
report=$(cd "$(dirname "$report")" && pwd)/$(basename "$report")
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
logs=${BUILD_DIR:-build/flat_sta}
mkdir -p "$logs"
: > "$report"

export FLAT_TOP_NETLIST=${TOP_NETLIST:-build/signoff/l2c/layout/final.v}
export FLAT_BANK_NETLIST=${BANK_NETLIST:-build/signoff/l2c_bank/layout/final.v}
top_spef=${TOP_SPEF:-"build/signoff/l2c/parasitics/{corner}.spef"}
bank_spef=${BANK_SPEF:-"build/signoff/l2c_bank/parasitics/{corner}.spef"}
export FLAT_UNANNOTATED_MAX=${UNANNOTATED_MAX:-0}
export FLAT_REPORT=$report

if command -v sta > /dev/null; then
    tool="sta -no_init -no_splash -threads ${THREADS:-4} -exit"
else
    tool="openroad -no_init -no_splash -threads ${THREADS:-4} -exit"
fi

status=0
for corner in ${CORNERS:-SS FF}; do
    start=$(date +%s)
    export FLAT_CORNER=$corner
    export FLAT_TOP_SPEF=$(echo "$top_spef" | sed "s/{corner}/$corner/g")
    export FLAT_BANK_SPEF=$(echo "$bank_spef" | sed "s/{corner}/$corner/g")
    for mode in ${MODES:-func shift}; do
        export FLAT_MODE=$mode
        export FLAT_SDC=constraints/l2c_$mode.sdc
        log=$logs/${mode}_$corner.log
        if ! $tool scripts/flat_sta.tcl > "$log" 2>&1; then
            grep "^FAIL" "$log" || echo "FAIL flat timing $mode $corner: the session stopped, see $log" | tee -a "$report"
            status=1
            continue
        fi
        summary=$(grep "^flat $mode $corner " "$log") || {
            echo "FAIL flat timing $mode $corner: no result in $log" | tee -a "$report"
            status=1
            continue
        }
        echo "$summary"
        case "$summary" in
            *" -"[0-9]*) status=1 ;;
        esac
    done
    echo "corner $corner: $(($(date +%s) - start)) s" | tee -a "$report"
done

if [ $status -eq 0 ]; then
    echo "PASS flat timing, report in $report"
else
    echo "FAIL flat timing, report in $report"
fi
exit $status
