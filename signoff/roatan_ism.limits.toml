# roatan_ism: the merger block, four ism_lane partitions and the top
kind = "block"
kit = "asap7"
# planned size at RTL freeze: about 60,000 cells at synthesis, lanes as blocks
cells = 120000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_256x256 = 10.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_cycles_per_container"
max = 256

# outline set at RTL freeze: 119,161.5 um2 of synthesized content, SRAMs included,
# at 47% starting utilization (rtl-freeze-7, lanes with a 128-beat input buffer in SRAM)
[[goal]]
figure = "die_area_um2"
max = 253535
