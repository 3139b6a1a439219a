#!/bin/sh
# Scan chain check
# Usage: scan_check.sh NETLIST CHAIN_REPORT CHAIN_COUNT FOLDER MODEL...
# SIMULATOR_GATES_RUN holds the simulator's command line up to the top module.

netlist=$1
report=$2
count=$3
folder=$4
shift 4
checks=$(dirname "$0")

for file in "$netlist" "$report" "$@"; do
  if [ ! -f "$file" ]; then
    echo "check-scan: FAIL, no file '$file'"
    exit 1
  fi
done
if [ -z "$SIMULATOR_GATES_RUN" ]; then
  echo "check-scan: FAIL, SIMULATOR_GATES_RUN is not set"
  exit 1
fi
mkdir -p "$folder"

# Trace the chains and write their lengths and polarities
lefs=$(tclsh "$checks/../flow/kit_list.tcl" lef) || exit 1
python3 "$checks/scan_chains.py" --netlist "$netlist" --report "$report" --chains "$count" \
  --package "$folder/scan_chains_pkg.sv" $lefs || exit 1

# Shift through every chain
"$checks/run_logged.sh" "$folder/shift.log" "scan shift: PASS" $SIMULATOR_GATES_RUN scan_shift_tb \
  "$folder/scan_chains_pkg.sv" "$checks/scan_shift_tb.sv" "$@" "$netlist" || exit 1
echo "check-scan: PASS on $netlist"
