# release 1.4: release 1.1 with the SRAM self-test, a drop-in for the 103 MHz macro
include = ["signoff/antlia_sce_bist.limits.toml", "signoff/antlia_sce.common.toml", "signoff/kit_liberty.toml"]
design = "bist/design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[vars]
results = "build/bist/flow/results/ihp-sg13g2/antlia_sce/base"
start = "build/eco/flow/results/ihp-sg13g2/antlia_sce/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The chip swaps release 1.1's abstract for this release's without moving anything.
[frozen]
start = "$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the self-test release drops into the 103 MHz macro's place with its ports, pins and outline"

# The project's SRAM model, fault-free unless a plusarg plants a fault, so that the BIST bench can fail a macro.
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = "bist/sim/sram_fault_model.v"

# Each fault run names its fault for the SRAM model and the result that the algorithm must give for it: the SRAM
# (0 and 1 for the count banks, 2 to 5 for the membrane banks), its first failing address and failing bits. The SRAM
# model watches the bench's rst_n and stops a run on any SRAM enable during a core reset.
[[extra_bench]]
top = "antlia_sce_bist_tb"
files = ["bist/tb/antlia_sce_bist_tb.sv"]
defines = ["SRAM_RESET_N=antlia_sce_bist_tb.rst_n"]
plusargs = [
  "+test=bist_pass",
  "+test=refusals",
  "+test=under_events",
  "+test=core_reset",
  "+test=end_reset",
  "+test=idle_reset",
  # bit 13 of the odd address 517 is 1 in the checkerboard, so the first read that expects 0 is the up r1
  "+test=fault +sram_fault=stuck1 +sram_macro=u_count_bank1 +sram_address=517 +sram_bit=13 +expect_macro=1 +expect_address=517 +expect_bits_low=00002000 +expect_bits_high=0",
  # the cell keeps the 1 of the up r0 w1, and the down r0 is the first read to expect 0 again
  "+test=fault +sram_fault=fall +sram_macro=u_membrane_bank0 +sram_address=300 +sram_bit=41 +expect_macro=2 +expect_address=300 +expect_bits_low=0 +expect_bits_high=00000200",
  # the w0 of the up r1 w0 at 700 sets bit 22 and inverts the 1 just written at 701, which is read next
  "+test=fault +sram_fault=coupling +sram_macro=u_membrane_bank1 +sram_address=700 +sram_bit=22 +expect_macro=3 +expect_address=701 +expect_bits_low=00400000 +expect_bits_high=0",
  # 200 and 712 share a background word, so the up r0 of 712 finds the complement that the w1 of 200 put there
  "+test=fault +sram_fault=alias +sram_macro=u_membrane_bank2 +sram_address=200 +sram_alias=712 +sram_bit=0 +expect_macro=4 +expect_address=712 +expect_bits_low=ffffffff +expect_bits_high=ffffffff",
  # A bit under a mask stuck at 0 is never written, not even by initialization, so the first failing address
  # depends on the memory's fill at power-up and is not checked; the failing bit is.
  "+test=fault +sram_fault=mask0 +sram_macro=u_membrane_bank3 +sram_address=0 +sram_bit=6 +expect_macro=5 +expect_address=-1 +expect_bits_low=00000040 +expect_bits_high=0",
  "+test=fault +sram_fault=mask0 +sram_macro=u_count_bank0 +sram_address=0 +sram_bit=37 +expect_macro=0 +expect_address=-1 +expect_bits_low=0 +expect_bits_high=00000020",
  # a mask bit stuck at 1 changes its bit in the mask element's first word, the odd one at its first read
  # and the even one at its second
  "+test=fault +sram_fault=mask1 +sram_macro=u_count_bank1 +sram_address=0 +sram_bit=50 +expect_macro=1 +expect_address=0 +expect_bits_low=0 +expect_bits_high=00040000",
  "+test=fault +sram_fault=mask1 +sram_macro=u_membrane_bank2 +sram_address=0 +sram_bit=11 +expect_macro=4 +expect_address=0 +expect_bits_low=00000800 +expect_bits_high=0",
]

# faults planted in the self-test logic
# The sign-off runs the BIST bench only inside coverage and mutants, where a failing run is an error rather than a
# failed item, so each fault is judged by the bench's own runner, which fails and prints the bench's failure.
[[fault]]
patch = "bist/faults/stuck_compare_bit.patch"
build = "make bist-sources"
command = "bash bist/tb/run.sh build/bist/tb_fault"
says = "BENCH FAIL"

[[fault]]
patch = "bist/faults/stuck_background_bit.patch"
build = "make bist-sources"
command = "bash bist/tb/run.sh build/bist/tb_fault"
says = "BENCH FAIL"

# SRAM enables left open during the core reset, which the SRAM model stops in every run
[[fault]]
patch = "bist/faults/sram_enable_in_reset.patch"
build = "make bist-sources"
command = "bash bist/tb/run.sh build/bist/tb_fault"
says = "sram reset access"
