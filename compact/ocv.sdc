# the flow's constraints beside the database, with the sign-off's 5% OCV
source [file rootname $::env(ODB)].sdc
set_timing_derate -early 0.95
set_timing_derate -late 1.05
