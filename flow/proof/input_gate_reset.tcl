set case_dir tests/cases/input_gate
yosys read_verilog -sv -I rtl $case_dir/ism_input_stage.v
yosys rename ism_input_stage ism_input_stage_before
yosys read_verilog -sv -I rtl $::env(PROOF_STAGE) rtl/ism_clock_gate.v tb/models/ICGx2_ASAP7_75t_R.v
yosys read_verilog -sv $case_dir/lane_capture.v $case_dir/input_stage_before.v $case_dir/input_stage_after.v
yosys hierarchy -check
yosys proc
yosys flatten
yosys opt_clean
yosys formalff -declockgate
yosys opt_clean
yosys select -assert-none input_stage_before/t:\$dlatch input_stage_after/t:\$dlatch

# Both sides start from zeros with the stage and the lanes in reset and
# scan_en low. A beat taken in the first free cycle reaches its lane in the
# sixth, so six cycles show a copy that drops a send.
yosys miter -equiv -flatten -make_outputs input_stage_before input_stage_after miter
yosys hierarchy -top miter
yosys opt_clean
yosys sat -verify -prove trigger 0 -seq 6 -set-init-zero -set in_scan_en 0 -set-at 1 in_rst 1 -set-at 1 in_lane_rst 4'b1111 \
    -show in_s_axis_tvalid,gold_in_valid,gold_lane_write,gold_sent_data,gate_sent_data,trigger miter
