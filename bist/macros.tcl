# SRAM rows and fences as in the grade, and the self-test regions for the placement without pins
source $::env(GRADE_SCRIPTS)/macros.tcl
source $::env(BIST_SCRIPTS)/regions.tcl
make_bist_regions
