# the flow's constraints beside the database, with the sign-off's 5% OCV and its functional-mode case analysis
# The sign-off holds scan_en and test_mode at 0 in func. Without that, the worst path read was scan_en into a clock
# gate's SCE pin, 0.32 to 0.54 ns below the sign-off's worst setup (the derivative in run r21, release 1.0 in r22).
source [file rootname $::env(ODB)].sdc
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_case_analysis 0 [get_ports {scan_en test_mode}]
