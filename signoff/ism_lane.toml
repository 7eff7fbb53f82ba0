include = "signoff/ism_lane.limits.toml"
design = "designs/ism_lane.json"
patience = 2

[vars]
# the closure round judged, and the clk period (the ECO revision's 952 ps
# reads a closure candidate as the ECO will find it)
round = "fixed"
period = "1000"

[files]
synth = "build/ism_lane/ism_lane.synth.v"
odb = "build/ism_lane/ism_lane.$round.odb"
gds = "build/ism_lane/ism_lane.$round.gds"

[[mode]]
name = "func"
sdc = ["constraints/ism_lane.func.sdc"]
vars = { CLK_PERIOD_PS = "$period" }

[[mode]]
name = "shift"
sdc = ["constraints/ism_lane.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# the lane buffer's SRAM, whose platform model is an empty stub
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# the lane's share of each lane-to-top hop, derived in the specification
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# the top's output buffers, which the lane's bench simulates around it
[[macro]]
name = "fakeram7_256x256"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the lane's reset is synchronous and its clock has no mux, so test mode has nothing to select inside the lane; the port keeps the scan interface of both levels alike"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, where the RTL ties the chain outputs low"

[[coverage.exclude]]
module = "ism_loader"
text = ["if (available < take)"]
reason = "With ENTRIES_PER_CYCLE = 16, which divides 32, every array window starts at entry 0 or 16 of its beat, so the beat holds every entry that the window takes. The clamp to the entries left in the beat acts only for an N that does not divide 32."
