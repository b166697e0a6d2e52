# placement for the scan chains
# With every pin placed from release 1.1's list, the flow skips its placement without pins, which the chains are
# stitched by. It runs here with the flow's own arguments, inside the fences.
if {[all_pins_placed]} {
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}
source $::env(GRADE_SCRIPTS)/scan_chains.tcl
