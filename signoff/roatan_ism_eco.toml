include = "signoff/roatan_ism.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/roatan_ism/base/roatan_ism.synth.v"
odb = "build/roatan_ism/base/eco/roatan_ism.eco.odb"
gds = "build/roatan_ism/base/eco/roatan_ism.eco.gds"

# the 1.05 GHz revision: clk at 952 ps, its port budgets as the same share
[[mode]]
name = "func"
sdc = ["constraints/roatan_ism.func.sdc"]
vars = { CLK_PERIOD_PS = "952" }

[[mode]]
name = "shift"
sdc = ["constraints/roatan_ism.shift.sdc"]

[[goal]]
figure = "period_ns"
max = 0.952

# The ECO resizes, swaps and adds buffers on the 1.0 GHz database and keeps
# the rest. Placement is left out: legalizing a resized or added cell moves it
# by up to 5 um, which the placement item would fail, and which cells move is
# known only after a round. check-eco holds every move to 5 um, and the lanes,
# output buffers, pins, outline and clock tree to their frozen places.
[frozen]
start = "build/roatan_ism/base/roatan_ism.fix.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline", "clock_tree"]
reason = "1.05 GHz timing ECO of the frozen 1.0 GHz top: only sizes, threshold swaps and buffers may differ"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

# the lane buffer's SRAM, whose platform model is an empty stub
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# the lane after its own ECO rounds, signed off by signoff/ism_lane_eco.toml
[[macro]]
name = "ism_lane"
lef = "build/ism_lane/eco/views/ism_lane.lef"
gds = "build/ism_lane/eco/ism_lane.eco.gds"
lib = { slow = "build/ism_lane/eco/views/ism_lane_slow.lib", typical = "build/ism_lane/eco/views/ism_lane_typical.lib", fast = "build/ism_lane/eco/views/ism_lane_fast.lib" }
report = "build/signoff/ism_lane_eco/report.json"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, where the RTL ties the chain outputs low"

[[allow]]
what = "unread_input"
names = ["s_axis_tkeep"]
reason = "the interface accepts the input byte qualifiers and does not use them, because each container's header gives its length (Interface, port list)"

# register port: a four-phase handshake between reg_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request_level", "u_reg_file.acknowledge_level"]
reason = "the request and acknowledge levels of the register port's four-phase handshake, each through a two-stage synchroniser in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.held_addr", "u_reg_bridge.held_we", "u_reg_bridge.held_wdata"]
reason = "address, direction and write data are registered in reg_clk when the request level rises and held until the acknowledge level has been seen; clk reads them only after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.read_data"]
to = ["u_reg_bridge.reg_rdata"]
reason = "read data is held in clk from the acknowledge level's rise until the request falls; reg_clk takes it only after the synchronised acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1"]
modes = ["func"]
reason = "the fabric reset is asynchronous to every clock; it is synchronised on assertion as well as release by a two-flop synchroniser in clk that has no reset of its own"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_bridge.u_reset_sync.stage1"]
modes = ["func"]
reason = "the register port's reset is asynchronous; it is synchronised on assertion as well as release by a two-flop synchroniser in reg_clk that has no reset of its own"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "in func mode scan_en is 0, so each lane's first scan flop takes its functional input and its scan_in pin captures nothing; the lane's timing view shows that pin as a clocked input, and the scan ports are driven only in shift mode"

[[coverage.exclude]]
module = "ism_loader"
text = ["if (available < take)"]
reason = "With ENTRIES_PER_CYCLE = 16, which divides 32, every array window starts at entry 0 or 16 of its beat, so the beat holds every entry that the window takes. The clamp to the entries left in the beat acts only for an N that does not divide 32."
