yosys read_verilog -sv $::env(PROOF_MERGE) rtl/ism_clock_gate.v tb/models/ICGx2_ASAP7_75t_R.v
yosys read_verilog -formal tests/cases/merge_flag/merge_flag_read.v
yosys hierarchy -check -top merge_flag_read
yosys proc
yosys flatten
yosys chformal -lower
yosys opt_clean
yosys formalff -declockgate
yosys opt_clean
yosys select -assert-none t:\$dlatch

# Registers start from any contents. The first cycle is left out, because the
# flag and merged_valid hold their power-up values until the first edge.
yosys sat -tempinduct -prove-asserts -seq 1 -maxsteps 8 -verify -show-regs
