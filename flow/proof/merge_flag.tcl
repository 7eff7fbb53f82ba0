# merge and encoder before the flag, renamed so that both revisions load together
set case_dir tests/cases/merge_flag
yosys read_verilog -sv $case_dir/ism_merge.v $case_dir/ism_encoder.v
yosys rename ism_merge ism_merge_before
yosys rename ism_encoder ism_encoder_before

# merge and encoder with the flag, and the unchanged submodules of both
yosys read_verilog -sv $::env(PROOF_MERGE) rtl/ism_encoder.v rtl/ism_encoder_lowest.v rtl/ism_encoder_extract.v \
    rtl/ism_encoder_pack.v rtl/ism_clock_gate.v tb/models/ICGx2_ASAP7_75t_R.v
yosys read_verilog -sv $case_dir/merge_encoder_before.v $case_dir/merge_encoder_after.v
yosys hierarchy -check
yosys proc
yosys flatten
yosys memory
yosys opt_clean

# The clock gate model is a latch and an AND. Each register behind a gate is
# clocked by clk with the latch input (enable or scan enable) as its enable,
# which is what the gate passes at a rising edge. A latch left over is a gate
# that was not converted.
yosys formalff -declockgate
yosys opt_clean
yosys select -assert-none merge_encoder_before/t:\$dlatch merge_encoder_after/t:\$dlatch

# Signals are paired by name, outputs included. Identical cells of the two
# sides are merged, registers too, so both sides start from the same register
# contents. Every pair left is proven combinationally except the encoder's
# write_nonzero, the reduction of merged_data before and the flag register
# after. The induction step proves it from a start in which the flag equals
# the reduction.
yosys equiv_make merge_encoder_before merge_encoder_after equiv
yosys hierarchy -top equiv
yosys opt_clean
yosys equiv_struct -icells
yosys equiv_simple
yosys equiv_induct -seq 2
yosys equiv_status -assert
