# hold, slew and load repair on the sign-off extraction
# The global-route estimate puts about twice the extracted capacitance on long nets, so the flow's hold repair
# after routing saw none of the misses at the SRAM inputs. Untouched nets take the 1.0 sign-off extraction, read per
# corner. The placement estimate, made first, stays on the nets that the patch and the repair change.
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
report_worst_slack -max
report_worst_slack -min

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -hold -hold_margin 0.1
report_worst_slack -max
report_worst_slack -min
