# Core with its eight station partitions, as the flow builds it
include = "signoff/xf_core.limits.toml"
design = "design.json"

[vars]
layout = "build/flow/xf_core/orfs/results/asap7/xf_core/base"
station = "build/flow/xf_station/orfs/results/asap7/xf_station/base"
views = "build/flow/xf_station/views"

[files]
synth = "build/flow/xf_core/synth/xf_core.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xf_core.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xf_core.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "xf_station"
lef = "$views/xf_station.lef"
gds = "$station/6_final.gds"
lib = { slow = "$views/xf_station_slow.lib", fast = "$views/xf_station_fast.lib", typical = "$views/xf_station_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the top's flops for their scan twins and stitches chains 32 to 35 by location; the RTL leaves scan_in[35:32] unread and ties scan_out[35:32] low"
