#!/usr/bin/env bash
# run as: ODB=build/flow/results/ihp-sg13g2/antlia_sce/base/4_cts.odb scripts/reset_xcheck.sh
# NETLIST=build/flow/results/ihp-sg13g2/antlia_sce/base/1_2_yosys.v checks the synthesized netlist instead.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
simulation=reset_xcheck
source "$root/scripts/gate_netlist.sh"

# four-state simulation
# The Liberty models update Q by a nonblocking assignment, so a flop deeper in the clock tree still samples the
# old value. The kit's own cell models change Q in the same step as the clock, and Icarus rejects their specify blocks.
if ! iverilog -g2012 -DFUNCTIONAL -s reset_xcheck_tb -o "$work/reset_xcheck.vvp" \
  "$root/tests/reset_xcheck_tb.sv" "${cell_models[@]}" "${sram_files[@]}" "$netlist" >"$work/build.log" 2>&1; then
  echo "FAIL simulation not built (see $work/build.log)"
  exit 1
fi
vvp -n "$work/reset_xcheck.vvp" >"$work/simulation.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|note)' "$work/simulation.log"
if [ "$status" -ne 0 ] || ! grep -q '^reset x-check:' "$work/simulation.log"; then
  echo "FAIL simulation ended with status $status before its results (see $work/simulation.log)"
  exit 1
fi
failed=$(grep -c '^FAIL' "$work/simulation.log")
if [ "$failed" -ne 0 ]; then
  echo "reset x-check: $failed failures"
  exit 1
fi
grep '^reset x-check:' "$work/simulation.log"
