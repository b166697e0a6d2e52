# hold, slew and load repair on release 1.1's sign-off extraction, with the kit's cell Liberty
# Release 1.1's ECO held 0.1 ns of hold. Here only endpoints under 0.03 ns are mended, so that the change stays
# small.
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
report_worst_slack -max
report_worst_slack -min

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -hold -hold_margin 0.03
report_worst_slack -max
report_worst_slack -min
