#!/usr/bin/env bash
# run as: ODB=build/flow/results/ihp-sg13g2/antlia_sce/base/4_cts.odb scripts/scan_shift_sim.sh
# NETLIST=file.v simulates that netlist in place of a database.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
simulation=scan_shift
source "$root/scripts/gate_netlist.sh"

# chains traced from scan_out back to scan_in
if ! python3 "$root/scripts/scan_trace.py" "$netlist" "${cell_models[@]}" >"$work/chains.txt" 2>"$work/trace.log"; then
  echo "FAIL chains not traced (see $work/trace.log)"
  exit 1
fi
grep '^chain ' "$work/chains.txt"
plusargs=($(awk '$3 == "length" {print "+length" $2 "=" $4, "+inverted" $2 "=" $8}' "$work/chains.txt"))
read -r _ chains _ _ scan_cells _ unchained names <<<"$(grep '^chains ' "$work/chains.txt")"
if [ "$chains" -eq 0 ] || [ "$scan_cells" -eq 0 ]; then
  echo "FAIL no scan ports or no scan registers in $netlist"
  exit 1
fi
failures=0
if [ "$unchained" -ne 0 ]; then
  echo "FAIL $unchained of $scan_cells scan registers in no chain: $names"
  failures=1
fi

# shift simulation
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
  --x-assign unique --x-initial unique -j 2 --top-module scan_shift_tb --Mdir "$work/obj" \
  "$root/tests/scan_shift_tb.sv" "${cell_models[@]}" "${sram_files[@]}" "$netlist" >"$work/build.log" 2>&1; then
  echo "FAIL simulation not built (see $work/build.log)"
  exit 1
fi
"$work/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 "${plusargs[@]}" >"$work/simulation.log" 2>&1
status=$?
grep -E '^(PASS|FAIL)' "$work/simulation.log"
results=$(grep -cE '^(PASS|FAIL) chain' "$work/simulation.log")
if [ "$status" -ne 0 ] || [ "$results" -ne "$chains" ]; then
  echo "FAIL simulation ended with status $status after $results of $chains chain results (see $work/simulation.log)"
  exit 1
fi

# verdict
failures=$((failures + $(grep -c '^FAIL' "$work/simulation.log")))
if [ "$failures" -ne 0 ]; then
  echo "scan shift: $failures failures"
  exit 1
fi
echo "scan shift: all $chains chains passed"
