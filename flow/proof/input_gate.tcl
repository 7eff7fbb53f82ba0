# input stage before the gate change, renamed so that both revisions load together
set case_dir tests/cases/input_gate
yosys read_verilog -sv -I rtl $case_dir/ism_input_stage.v
yosys rename ism_input_stage ism_input_stage_before

# input stage under proof, the lanes' input registers and the gate model
yosys read_verilog -sv -I rtl $::env(PROOF_STAGE) rtl/ism_clock_gate.v tb/models/ICGx2_ASAP7_75t_R.v
yosys read_verilog -sv $case_dir/lane_capture.v $case_dir/input_stage_before.v $case_dir/input_stage_after.v
yosys hierarchy -check
yosys proc
yosys flatten
yosys opt_clean

# gated registers become registers on clk with the latch input as enable
yosys formalff -declockgate
yosys opt_clean
yosys select -assert-none input_stage_before/t:\$dlatch input_stage_after/t:\$dlatch

# Signals are paired by name, except in_data, the lanes' in_data_q and the
# data gate's enable, which may differ. Those are compared only through
# sent_data and the lanes' beats, which are zero while no beat is valid.
# Multiplexers are merged in forward sweeps only, because a backward sweep
# from sent_data would pair the two in_data registers and their enables.
# Registers that are merged start from the same contents on both sides. The
# induction step proves every pair in a cycle from all pairs in the cycle
# before, so a start in which in_data or in_data_q differ while no beat is
# valid is covered as well.
yosys equiv_make -blacklist $case_dir/unpaired input_stage_before input_stage_after equiv
yosys hierarchy -top equiv
yosys opt_clean
yosys equiv_struct -icells -fwonly \$mux
yosys equiv_simple
yosys equiv_induct -seq 2
yosys equiv_status -assert
