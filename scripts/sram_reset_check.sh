#!/usr/bin/env bash
# run as: SOURCES=build/eco/src scripts/sram_reset_check.sh checks the RTL of a staged copy of the sources
# ODB=build/flow/results/ihp-sg13g2/antlia_sce/base/6_final.odb checks the netlist of a routed database instead, and
# NETLIST=build/flow/results/ihp-sg13g2/antlia_sce/base/1_2_yosys.v a synthesized netlist.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
simulation=sram_reset_check
testbench=$root/eco/sram_reset_tb.sv

# simulation build
# Icarus does not take the RTL, so the RTL runs in Verilator, compiled without optimization because the run itself
# takes a fraction of a second. Netlists run four-state in Icarus, where an unknown A_MEN also counts as an access.
if [ -n "${SOURCES:-}" ]; then
  if [ ! -f "$SOURCES/rtl/antlia_sce.sv" ] || [ ! -f "$SOURCES/tests/cells/sg13g2_slgcp_1.sv" ]; then
    echo "FAIL no staged sources in $SOURCES"
    exit 1
  fi
  work=$root/build/dft/$simulation/$(basename "$SOURCES")_$(realpath "$SOURCES" | cksum | cut -d" " -f1)
  rm -rf "$work"
  mkdir -p "$work"
  sram_models=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
  sram_files=("$sram_models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
  if ! verilator --binary --timing --assert -j 1 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -DFUNCTIONAL --x-initial unique --x-assign unique --top-module sram_reset_tb --Mdir "$work/obj" "$testbench" \
    "$SOURCES"/rtl/*.sv "$SOURCES/tests/cells/sg13g2_slgcp_1.sv" "${sram_files[@]}" >"$work/build.log" 2>&1; then
    echo "FAIL simulation not built (see $work/build.log)"
    exit 1
  fi
  run=("$work/obj/Vsram_reset_tb")
else
  source "$root/scripts/gate_netlist.sh"
  if ! iverilog -g2012 -DFUNCTIONAL -DFLAT_NETLIST -s sram_reset_tb -o "$work/sram_reset.vvp" "$testbench" \
    "${cell_models[@]}" "${sram_files[@]}" "$netlist" >"$work/build.log" 2>&1; then
    echo "FAIL simulation not built (see $work/build.log)"
    exit 1
  fi
  run=(vvp -n "$work/sram_reset.vvp")
fi

# run and results
timeout 600 "${run[@]}" >"$work/simulation.log" 2>&1
status=$?
grep -E '^(PASS|FAIL)' "$work/simulation.log"
if [ "$status" -ne 0 ] || ! grep -q '^sram reset check:' "$work/simulation.log"; then
  echo "FAIL simulation ended with status $status before its results (see $work/simulation.log)"
  exit 1
fi
grep '^sram reset check:' "$work/simulation.log"
if grep -q '^FAIL' "$work/simulation.log"; then
  exit 1
fi
