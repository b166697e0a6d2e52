#!/usr/bin/env bash
# usage: [RESULTS=flow results] [SIGNOFF_RUN=sign-off output] [VIEWS=output folder] scripts/views.sh
set -uo pipefail
cd "$(dirname "$0")/.."

results=${RESULTS:-build/flow/results/ihp-sg13g2/antlia_sce/base}
signoff=${SIGNOFF_RUN:-build/signoff/full}
views=${VIEWS:-build/views}
log=$views/log
design=antlia_sce

# libraries as the flow and the sign-off read them
# The cell Liberty comes from the flow's platform, which the flow and the sign-off time with. The kit's own copy
# in $PDK_ROOT is a later revision with other delays.
cells=$FLOW_HOME/platforms/ihp-sg13g2/lib
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
sram=RM_IHPSG13_1P_1024x64_c2_bm_bist
layer_map=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
corners=(slow_1p08V_125C fast_1p32V_m40C)
declare -A sram_corner=([slow_1p08V_125C]=slow_1p08V_125C [fast_1p32V_m40C]=fast_1p32V_m55C)
modes=(func shift)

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
      "${model[@]}" openroad -exit -no_init -threads 2 scripts/views_sdc.tcl
  done

  # timing model, one corner a session
  # With several corners loaded, every model would take the slow clock-to-output.
  step "liberty_$corner" env ODB="$odb" SPEF="$views/${design}_$corner.spef" LIBERTY="$liberty" \
    MODEL_SDC="$log/model_$corner.sdc" CORNER="$corner" LIB_OUT="$views/${design}_$corner.lib" \
    openroad -exit -no_init -threads 2 scripts/views_liberty.tcl
done

# checks of the views as an integrator reads them
step abstract env ODB="$odb" GDS="$results/6_final.gds" LEF="$views/$design.lef" REPORT="$report" \
  openroad -exit -no_init -threads 2 scripts/views_abstract.tcl
step gds env GDS="$views/$design.gds" LEF="$views/$design.lef" LAYER_MAP="$layer_map" "$PYTHON_EXE" scripts/views_gds.py
for corner in "${corners[@]}"; do
  liberty="$cells/sg13g2_stdcell_$corner.lib $srams/${sram}_${sram_corner[$corner]}.lib"
  for mode in "${modes[@]}"; do
    step "timing_${mode}_$corner" env NETLIST="$views/$design.v" LIBERTY="$liberty" SPEF="$views/${design}_$corner.spef" \
      SDC="$views/${design}_${mode}_$corner.sdc" MODE="$mode" CORNER="$corner" REPORT="$report" \
      SIGNOFF_TIMING="$signoff/timing" PORTS="$log/ports_${mode}_$corner.tsv" sta -no_splash -exit scripts/views_timing.tcl
    step "model_${mode}_$corner" env MODEL="$views/${design}_$corner.lib" CELLS="$cells/sg13g2_stdcell_$corner.lib" \
      NETLIST="$views/$design.v" SDC="$views/${design}_${mode}_$corner.sdc" PORTS="$log/ports_${mode}_$corner.tsv" \
      WORK="$log" sta -no_splash -exit scripts/views_model.tcl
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
