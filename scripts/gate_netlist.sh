# sourced by the gate-level simulations once root and simulation are set
results=$root/build/antenna/flow/results/ihp-sg13g2/antlia_sce/base
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# input database or netlist
# A missing routed database fails the run, so that a simulation never passes on an older stage by default.
if [ -n "${NETLIST:-}" ]; then
  input=$NETLIST
else
  input=${ODB:-$results/6_final.odb}
fi
if [ ! -f "$input" ]; then
  echo "FAIL no such file: $input"
  exit 1
fi
# one folder for each input file, so that the releases' checks may run side by side
work=$root/build/dft/$simulation/$(basename "${input%.*}")_$(realpath "$input" | cksum | cut -d" " -f1)
rm -rf "$work"
mkdir -p "$work"

# netlist
netlist=$work/netlist.v
if [ -n "${NETLIST:-}" ]; then
  cp "$NETLIST" "$netlist"
else
  if ! ODB=$input NETLIST_FILE=$netlist openroad -exit -no_init -threads 2 "$root/scripts/write_netlist.tcl" \
    >"$work/write_netlist.log" 2>&1 || [ ! -s "$netlist" ]; then
    echo "FAIL netlist not written from $input (see $work/write_netlist.log)"
    exit 1
  fi
fi

# cell models from the Liberty functions
# The clock gate has no function in the Liberty file and the lockup latch is replaced, so both come from tests/cells.
if ! yosys -q -p "read_liberty -ignore_miss_func $liberty; delete sg13g2_dllrq_1; write_verilog -noattr $work/cells.v" \
  >"$work/cells.log" 2>&1; then
  echo "FAIL cell models not written (see $work/cells.log)"
  exit 1
fi
cell_models=("$work/cells.v" "$root/tests/cells/sg13g2_slgcp_1.sv" "$root/tests/cells/sg13g2_dllrq_1.sv")
sram_files=("$sram_models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
