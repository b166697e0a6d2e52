# slew and load repair after release 1.0's antenna diodes, on the sign-off extraction of the flow's layout
# Each net is read from the extraction, per corner, once the placement estimate is made; a diode that a net gained
# has its pin load but not its short wire. Hold is not repaired: the diodes only add load, which delays the paths that
# they touch, and release 1.0's sign-off judges hold on the result.
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
report_worst_slack -max
report_worst_slack -min

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
report_worst_slack -max
report_worst_slack -min
