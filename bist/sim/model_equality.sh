#!/usr/bin/env bash
# run as: bash bist/sim/model_equality.sh [build folder]
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "${1:-$root/build/bist/model_equality}")
kit_core=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
if [ ! -f "$kit_core" ]; then
  echo "FAIL the PDK's SRAM core model is missing ($kit_core)"
  exit 1
fi
mkdir -p "$build"

# benches, the second with the model watching the bench's reset
build_bench() {
  local folder=$1
  shift
  if ! verilator --binary --timing -j 3 -Wno-fatal --timescale 1ns/1ps --top-module sram_fault_model_tb "$@" \
    --Mdir "$build/$folder" "$root/bist/sim/sram_fault_model_tb.sv" "$root/bist/sim/sram_fault_model.v" "$kit_core" \
    >"$build/$folder.log" 2>&1; then
    echo "FAIL bench not built (see $build/$folder.log)"
    exit 1
  fi
}
build_bench obj
build_bench obj_reset -DSRAM_RESET_N=sram_fault_model_tb.reset_n
bench=$build/obj/Vsram_fault_model_tb

# A run ends equal (exit 0 and EQUAL), mismatch (MISMATCH and a nonzero exit), refused (a
# plusarg check stopped it), select or reset (the model's rule checks), and the model says whether it
# armed a fault in u_project. A reset access is reported at the end of a run that never leaves the reset,
# with exit status 0, so its message alone decides.
runs=0
failures=0
run() {
  local name=$1
  local expected=$2
  shift 2
  local log=$build/$name.log
  echo "run $name: ${bench#$build/} $*"
  timeout 60 "$bench" "$@" >"$log" 2>&1
  local status=$?
  local outcome=other
  if grep -q 'sram reset access: .* in .*u_project' "$log"; then
    outcome=reset
  elif [ "$status" -eq 0 ] && grep -q '^EQUAL ' "$log"; then
    outcome=equal
  elif [ "$status" -ne 0 ] && grep -q '^MISMATCH ' "$log"; then
    outcome=mismatch
  elif [ "$status" -ne 0 ] && grep -q 'sram fault: +sram_' "$log"; then
    outcome=refused
  elif [ "$status" -ne 0 ] && grep -q 'sram select rule: .* in .*u_project' "$log"; then
    outcome=select
  fi
  if grep -q '^sram fault: .* in .*u_project' "$log"; then
    outcome="$outcome, fault armed"
  fi
  grep -E '^(sram fault|mix|EQUAL|MISMATCH)|%Fatal|%Error: .*sram reset' "$log" \
    | sed -e 's/^.*%Fatal: [^ ]* /fatal /' -e 's/^.*%Error: [^ ]* /error /' -e 's/^/  /'
  runs=$((runs + 1))
  if [ "$outcome" != "$expected" ]; then
    echo "FAIL $name: expected $expected, got $outcome with status $status (see $log)"
    failures=$((failures + 1))
  fi
}

# fault-free
run equal_seed1 equal +seed=1
run equal_seed2 equal +seed=2
run equal_seed3 equal +seed=3
run other_macro equal +seed=1 +sram_macro=u_count_bank1 +sram_fault=stuck1 +sram_address=5 +sram_bit=7

# a planted fault must fail the comparison
run stuck1_full "mismatch, fault armed" +seed=1 +sram_macro=u_project +sram_fault=stuck1 +sram_address=5 +sram_bit=7

# every fault class
for fault in stuck0:5:7 stuck1:9:0 rise:5:63 fall:12:30 coupling:5:7 alias:5:1 mask0:0:6 mask1:0:7; do
  IFS=: read -r class address bit <<<"$fault"
  run "$class" "mismatch, fault armed" +seed=4 +cycles=20000 +sram_macro=u_project "+sram_fault=$class" \
    "+sram_address=$address" "+sram_bit=$bit" +sram_alias=9
done

# plusarg checks
run unknown_class refused +sram_macro=u_project +sram_fault=stuck2 +sram_address=5 +sram_bit=7
run no_bit refused +sram_macro=u_project +sram_fault=stuck0 +sram_address=5
run address_range refused +sram_macro=u_project +sram_fault=rise +sram_address=1024 +sram_bit=7
run address_text refused +sram_macro=u_project +sram_fault=rise +sram_address=0x5 +sram_bit=7
run no_alias refused +sram_macro=u_project +sram_fault=alias +sram_address=5 +sram_bit=7

# the select rule: a port change with a read on the newly selected port must stop the run in both models' bench
run select_violation select +seed=5 +cycles=20000 +select_violation

# reset accesses: ignored unless the model watches a reset, and then an enable on either port must stop the run
run reset_unwatched equal +seed=6 +cycles=20000 +reset_access
bench=$build/obj_reset/Vsram_fault_model_tb
run reset_quiet equal +seed=6 +cycles=20000 +reset_quiet
run reset_access reset +seed=6 +cycles=20000 +reset_access
run reset_bist_access reset +seed=6 +cycles=20000 +reset_bist_access
run reset_open reset +seed=6 +cycles=20000 +reset_access +reset_open

# verdict
if [ "$failures" -ne 0 ]; then
  echo "model equality: $failures of $runs runs failed"
  exit 1
fi
echo "model equality: all $runs runs as expected"
