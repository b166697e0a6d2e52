# run as: ODB=... SPEF=... LIBERTY="CELLS SRAM" MODEL_SDC=... CORNER=slow_1p08V_125C LIB_OUT=... \
#   openroad -exit -no_init scripts/views_liberty.tcl
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(ODB)
read_sdc $::env(MODEL_SDC)
read_spef $::env(SPEF)
write_timing_model -library_name antlia_sce_$::env(CORNER) -cell_name antlia_sce $::env(LIB_OUT)
