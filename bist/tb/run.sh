#!/usr/bin/env bash
# run as: bash bist/tb/run.sh [build folder], after make bist-sources; ODB=.../6_final.odb runs the routed netlist
# The sign-off runs this bench only inside coverage and mutants, so this gives its runs alone in about two minutes.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "${1:-$root/build/bist/tb}")
mkdir -p "$build"
cd "$root"

# defines and runs, as the sign-off configuration lists them
bench_setting() {
  python3 -c '
import sys, tomllib
config = tomllib.load(open("signoff/antlia_sce_bist.toml", "rb"))
for bench in config.get("extra_bench", []):
    if bench["top"] == "antlia_sce_bist_tb":
        print("\n".join(bench.get(sys.argv[1], [])))
' "$1"
}
mapfile -t defines < <(bench_setting defines)
mapfile -t runs < <(bench_setting plusargs)
if [ "${#runs[@]}" -eq 0 ]; then
  echo "FAIL no run of antlia_sce_bist_tb in signoff/antlia_sce_bist.toml"
  exit 1
fi

# bench, on the RTL or, with ODB set, on the netlist of that database
if [ -n "${ODB:-}" ]; then
  simulation=bist_bench
  source "$root/scripts/gate_netlist.sh"
  design=("${cell_models[@]}" "$netlist")
else
  design=(tests/cells/sg13g2_slgcp_1.sv $(python3 -c 'import json; print(" ".join(json.load(open("bist/design.json"))["files"]))'))
fi
if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
  --x-initial unique --x-assign unique --top-module antlia_sce_bist_tb --Mdir "$build/obj" "${defines[@]/#/-D}" \
  bist/sim/sram_fault_model.v "${design[@]}" bist/tb/antlia_sce_bist_tb.sv \
  >"$build/build.log" 2>&1; then
  echo "FAIL bench not built (see $build/build.log)"
  exit 1
fi

failures=0
for number in "${!runs[@]}"; do
  log=$build/run$number.log
  start=$(date +%s%N)
  "$build/obj/Vantlia_sce_bist_tb" +verilator+seed+1 ${runs[$number]} +period_ns=9.708 >"$log" 2>&1
  status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  last=$(grep -v -e '^- ' -e '^$' "$log" | tail -1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    printf 'PASS %6.2f s  %s\n' "$milliseconds.0e-3" "${runs[$number]}"
  else
    printf 'FAIL %6.2f s  %s\n' "$milliseconds.0e-3" "${runs[$number]}"
    grep -m 2 -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log" | sed 's/^/     /'
    failures=$((failures + 1))
  fi
done
echo "$failures of ${#runs[@]} runs failed (logs in $build)"
[ "$failures" -eq 0 ]
