# dfe_cluster16: the top dfe_cluster built at 16 lanes (its design description selects the lane count),
# with the released tile, in its own build folder
include = ["signoff/dfe_cluster16.limits.toml", "signoff/dfe_cluster16.sources.toml"]
design = "designs/dfe_cluster16.json"
# the timing audit of the 16-lane top ran past the 60 minutes of the default time-out in run S25
# (39 minutes at 13 lanes), so every time-out is doubled
patience = 6

[files]
synth = "build/dfe_cluster16/synth/dfe_cluster.v"
def = "build/dfe_cluster16/final/dfe_cluster.def"
gds = "build/dfe_cluster16/final/dfe_cluster.gds"

# ports that the locked budgets leave out (clocks, resets, scan) and every port in shift, where the
# budgets keep their func values against the 10 ns period
[[timing.port]]
name = "*"
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.54]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# the tile's views are written from its layout database, one corner a session
[[macro]]
name = "dfe_lane"
lef = "build/abstract_lane/dfe_lane.lef"
lib = { slow = "build/abstract_lane/dfe_lane_ss.lib", typical = "build/abstract_lane/dfe_lane_tt.lib", fast = "build/abstract_lane/dfe_lane_ff.lib" }
gds = "build/dfe_lane/layout/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/dfe_cluster.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/dfe_cluster.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# the supply bumps' feed points are generated from the routed top and committed for review
[[rebuilt]]
committed = "signoff/dfe_cluster16.sources.toml"
built = "build/dfe_cluster16/final/power_sources.toml"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "registers are whole words and protection is not decoded, as the specification's APB section states"

# 16 tiles in one row at the 13-lane top's pitch (9.936 um channels), with its south strip and west block:
# 1,258.704 x 187.380 um, and 1% above it
[[goal]]
figure = "die_area_um2"
max = 238200

# clock and reset crossings of the west block
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_west.u_main_reset_sync.stage1"]
reason = "the main reset enters only its two-flop synchronizer in clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_west.u_apb_reset_sync.stage1"]
reason = "the APB reset enters only its two-flop synchronizer in pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_west.u_bridge.request"]
gated_by = ["u_west.main_reset"]
reason = "the four-phase request is held until acknowledged and enters a two-flop synchronizer in clk, which the main domain's reset clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_west.u_bus_master.acknowledge", "u_west.u_bus_master.busy", "u_west.main_reset"]
reason = "acknowledge, busy and the main domain's reset level each enter a two-flop synchronizer in pclk"

[[crossing]]
scheme = "qualified"
from = ["u_west.u_bridge.request_lane", "u_west.u_bridge.request_offset", "u_west.u_bridge.request_strb", "u_west.u_bridge.request_wdata", "u_west.u_bridge.request_write"]
reason = "the payload is loaded before the request rises and held until the acknowledge; the main side takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_west.u_bus_master.answer_error", "u_west.u_bus_master.answer_rdata"]
reason = "the answer is loaded before the acknowledge rises and held until the request falls; the bridge takes it on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["scan_in"]
reason = "in func the scan inputs are false paths held by the tester, and scan_en at 0 keeps every first scan flop of a tile on its functional input"
