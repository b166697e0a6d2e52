# hold, slew and load repair on the sign-off's extraction after the SRAM clock delay
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
report_worst_slack -max
report_worst_slack -min

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -hold -hold_margin 0.03
report_worst_slack -max
report_worst_slack -min
