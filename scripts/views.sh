#!/usr/bin/env bash
# usage: [RESULTS=flow results] [SIGNOFF_RUN=sign-off output] [VIEWS=output folder] [OCV_DERATE=0.05] \
#   [FUNC_SDC=functional constraints] scripts/views.sh
set -uo pipefail
cd "$(dirname "$0")/.."

results=${RESULTS:-build/antenna/flow/results/ihp-sg13g2/antlia_sce/base}
signoff=${SIGNOFF_RUN:-build/signoff/full}
views=${VIEWS:-build/views}
log=$views/log
design=antlia_sce

# libraries as the sign-off reads them
# The cell Liberty is the kit's (revision 0.1.4), not the flow platform's copy (0.1.3), which gives each input pin
# one capacitance where the kit gives a range.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
sram=RM_IHPSG13_1P_1024x64_c2_bm_bist
layer_map=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
corners=(slow_1p08V_125C fast_1p32V_m40C)
declare -A sram_corner=([slow_1p08V_125C]=slow_1p08V_125C [fast_1p32V_m40C]=fast_1p32V_m55C)
modes=(func shift)

# timing models
# With OCV_DERATE the models carry the derate in their arcs. A clock-to-output arc holds one value, which is the
# late one at the slow corner for setup and the early one at the fast corner for hold.
ocv=${OCV_DERATE:-}
# An empty setting, as make passes it for release 1.1, means no derate.
[ -n "$ocv" ] || unset OCV_DERATE
declare -A output_side=([slow_1p08V_125C]=late [fast_1p32V_m40C]=early)
if [ -n "$ocv" ] && ! [[ $ocv =~ ^0?\.[0-9]*[1-9][0-9]*$ ]]; then
  echo "views: OCV_DERATE=$ocv is not a fraction such as 0.05"
  exit 1
fi

failed=()
step() {
  local name=$1
  shift
  if "$@" >"$log/$name.log" 2>&1; then
    echo "passed  $name"
  else
    echo "FAILED  $name (see $log/$name.log)"
    failed+=("$name")
  fi
  grep -E '^(FAIL|INFO) ' "$log/$name.log" || true
}

# inputs
inputs=("$results/6_final.odb" "$results/6_final.gds" "$signoff/report.json")
for corner in "${corners[@]}"; do
  inputs+=("$signoff/parasitics/$corner.spef")
done
missing=0
for file in "${inputs[@]}"; do
  if [ ! -f "$file" ]; then
    echo "views: $file is missing" >&2
    missing=1
  fi
done
if [ "$missing" = 1 ]; then
  echo "views: failed, inputs missing (make signoff writes them)"
  exit 1
fi
case $(realpath -m "$views") in
  "$PWD" | "$PWD/build" | /)
    echo "views: $views would empty the repository"
    exit 1
    ;;
esac
rm -rf "$views"
mkdir -p "$log"
odb=$results/6_final.odb
report=$signoff/report.json

# layout, abstract and netlists
cp "$results/6_final.gds" "$views/$design.gds"
cell_lefs="$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram.lef"
step layout env ODB="$odb" VIEWS="$views" CELL_LEFS="$cell_lefs" openroad -exit -no_init -threads 2 scripts/views_layout.tcl

# parasitics from the sign-off extraction
for corner in "${corners[@]}"; do
  cp "$signoff/parasitics/$corner.spef" "$views/${design}_$corner.spef"
done

# constraints by mode and corner
# A budget at the boundary holds the clock's arrival, which moves by more than 1 ns between the corners, so each
# mode gets one file per corner.
for corner in "${corners[@]}"; do
  liberty="$cells/sg13g2_stdcell_$corner.lib $srams/${sram}_${sram_corner[$corner]}.lib"
  for mode in "${modes[@]}"; do
    model=()
    [ "$mode" = func ] && model=(MODEL_SDC="$log/model_$corner.sdc")
    step "sdc_${mode}_$corner" env ODB="$odb" SPEF="$views/${design}_$corner.spef" LIBERTY="$liberty" \
      CORNER="$corner" MODE="$mode" REPORT="$report" SDC_OUT="$views/${design}_${mode}_$corner.sdc" \
      FUNC_SDC="${FUNC_SDC:-}" "${model[@]}" openroad -exit -no_init -threads 2 scripts/views_sdc.tcl
  done

  # timing model, one corner a session
  # With several corners loaded, every model would take the slow clock-to-output.
  settings=(WORK="$log")
  [ -n "$ocv" ] && settings+=(OCV_DERATE="$ocv")
  if [ "${output_side[$corner]}" = early ]; then
    step "liberty_early_$corner" env ODB="$odb" SPEF="$views/${design}_$corner.spef" LIBERTY="$liberty" \
      MODEL_SDC="$log/model_$corner.sdc" CORNER="$corner" LIB_OUT="$log/early_$corner.lib" "${settings[@]}" \
      ONE_SIDE=early openroad -exit -no_init -threads 2 scripts/views_liberty.tcl
    settings+=(OUTPUT_ARCS="$log/early_$corner.lib")
  fi
  step "liberty_$corner" env ODB="$odb" SPEF="$views/${design}_$corner.spef" LIBERTY="$liberty" \
    MODEL_SDC="$log/model_$corner.sdc" CORNER="$corner" LIB_OUT="$views/${design}_$corner.lib" "${settings[@]}" \
    openroad -exit -no_init -threads 2 scripts/views_liberty.tcl
done

# checks of the views as an integrator reads them
step abstract env ODB="$odb" GDS="$results/6_final.gds" LEF="$views/$design.lef" REPORT="$report" \
  openroad -exit -no_init -threads 2 scripts/views_abstract.tcl
step gds env GDS="$views/$design.gds" LEF="$views/$design.lef" LAYER_MAP="$layer_map" "$PYTHON_EXE" scripts/views_gds.py
for corner in "${corners[@]}"; do
  liberty="$cells/sg13g2_stdcell_$corner.lib $srams/${sram}_${sram_corner[$corner]}.lib"
  settings=(OUTPUT_SIDE="${output_side[$corner]}")
  [ -n "$ocv" ] && settings+=(OCV_DERATE="$ocv")
  for mode in "${modes[@]}"; do
    step "timing_${mode}_$corner" env NETLIST="$views/$design.v" LIBERTY="$liberty" SPEF="$views/${design}_$corner.spef" \
      SDC="$views/${design}_${mode}_$corner.sdc" MODE="$mode" CORNER="$corner" REPORT="$report" \
      SIGNOFF_TIMING="$signoff/timing" PORTS="$log/ports_${mode}_$corner.tsv" "${settings[@]}" \
      sta -no_splash -exit scripts/views_timing.tcl
    step "model_${mode}_$corner" env MODEL="$views/${design}_$corner.lib" CELLS="$cells/sg13g2_stdcell_$corner.lib" \
      NETLIST="$views/$design.v" SDC="$views/${design}_${mode}_$corner.sdc" PORTS="$log/ports_${mode}_$corner.tsv" \
      WORK="$log" MODE="$mode" OCV_TABLE="$log/ocv_${mode}_$corner.tsv" "${settings[@]}" \
      sta -no_splash -exit scripts/views_model.tcl
  done

  # what a clock-to-output arc leaves out, per output and mode
  printf 'port\tmode\tcheck\tsubtract_ns\n' >"$views/${design}_${corner}_ocv.tsv"
  for mode in "${modes[@]}"; do
    cat "$log/ocv_${mode}_$corner.tsv" >>"$views/${design}_${corner}_ocv.tsv" || failed+=("ocv_table_$corner")
  done
done
corner=${corners[0]}
step timing_supply_netlist env NETLIST="$views/$design.pg.v" \
  LIBERTY="$cells/sg13g2_stdcell_$corner.lib $srams/${sram}_${sram_corner[$corner]}.lib" \
  SPEF="$views/${design}_$corner.spef" SDC="$views/${design}_func_$corner.sdc" MODE=func CORNER="$corner" \
  REPORT="$report" SIGNOFF_TIMING="$signoff/timing" sta -no_splash -exit scripts/views_timing.tcl

ls -l "$views"
if [ ${#failed[@]} -ne 0 ]; then
  echo "views: ${#failed[@]} failed (${failed[*]})"
  exit 1
fi
echo "views: passed"
