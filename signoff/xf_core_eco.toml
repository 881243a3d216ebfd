# Core with its eight station partitions after the band number ECO (release 1.2): the
# routed top of release 1.1 edited by eco/core_eco.tcl, against the patched RTL
include = "signoff/xf_core.limits.toml"
design = "eco/design.json"

# The layout is large: every tool gets twice its time.
patience = 2

[vars]
base = "build/flow/xf_core/orfs/results/asap7/xf_core/base"
layout = "build/flow/xf_core/orfs/results/asap7/xf_core/eco"
station = "build/flow/xf_station/orfs/results/asap7/xf_station/base"
views = "build/flow/xf_station/views"
# the partition's own whole sign-off run on the GDS merged here
station_report = "build/signoff/xf_station/report.json"

# the patched RTL synthesized as the base was (make eco-synth)
[files]
synth = "build/eco/flow/xf_core/synth/xf_core.v"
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

# The top is laid out on the partition's abstract with its pins opened for the router
# (flow/xf_core/open_pins.py), so that copy is the one the layout was made with.
[[macro]]
name = "xf_station"
lef = "build/flow/xf_core/station/xf_station.lef"
gds = "$station/6_final.gds"
lib = { slow = "$views/xf_station_slow.lib", fast = "$views/xf_station_fast.lib", typical = "$views/xf_station_typical.lib" }
report = "$station_report"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the top's flops for their scan twins and stitches chains 32 to 35 by location; the RTL leaves scan_in[35:32] unread and ties scan_out[35:32] low"

# Flip-chip bumps on a 50 um pitch for each rail, each feeding the M9 straps under its 16 um
# pad (flow/xf_core/bumps.py on the final DEF).
[power]
sources.VDD = [["M9", 26.4, 18.0], ["M9", 26.4, 25.0], ["M9", 26.4, 32.0], ["M9", 69.6, 18.0], ["M9", 69.6, 25.0], ["M9", 69.6, 32.0], ["M9", 80.4, 18.0], ["M9", 80.4, 25.0], ["M9", 80.4, 32.0], ["M9", 123.6, 18.0], ["M9", 123.6, 25.0], ["M9", 123.6, 32.0], ["M9", 177.6, 18.0], ["M9", 177.6, 25.0], ["M9", 177.6, 32.0], ["M9", 220.8, 18.0], ["M9", 220.8, 25.0], ["M9", 220.8, 32.0], ["M9", 231.6, 18.0], ["M9", 231.6, 25.0], ["M9", 231.6, 32.0], ["M9", 274.8, 18.0], ["M9", 274.8, 25.0], ["M9", 274.8, 32.0], ["M9", 26.4, 68.0], ["M9", 26.4, 75.0], ["M9", 26.4, 82.0], ["M9", 69.6, 68.0], ["M9", 69.6, 75.0], ["M9", 69.6, 82.0], ["M9", 80.4, 68.0], ["M9", 80.4, 75.0], ["M9", 80.4, 82.0], ["M9", 123.6, 68.0], ["M9", 123.6, 75.0], ["M9", 123.6, 82.0], ["M9", 177.6, 68.0], ["M9", 177.6, 75.0], ["M9", 177.6, 82.0], ["M9", 220.8, 68.0], ["M9", 220.8, 75.0], ["M9", 220.8, 82.0], ["M9", 231.6, 68.0], ["M9", 231.6, 75.0], ["M9", 231.6, 82.0], ["M9", 274.8, 68.0], ["M9", 274.8, 75.0], ["M9", 274.8, 82.0], ["M9", 26.4, 118.0], ["M9", 26.4, 125.0], ["M9", 26.4, 132.0], ["M9", 69.6, 118.0], ["M9", 69.6, 125.0], ["M9", 69.6, 132.0], ["M9", 80.4, 118.0], ["M9", 80.4, 125.0], ["M9", 80.4, 132.0], ["M9", 123.6, 118.0], ["M9", 123.6, 125.0], ["M9", 123.6, 132.0], ["M9", 177.6, 118.0], ["M9", 177.6, 125.0], ["M9", 177.6, 132.0], ["M9", 220.8, 118.0], ["M9", 220.8, 125.0], ["M9", 220.8, 132.0], ["M9", 231.6, 118.0], ["M9", 231.6, 125.0], ["M9", 231.6, 132.0], ["M9", 274.8, 118.0], ["M9", 274.8, 125.0], ["M9", 274.8, 132.0], ["M9", 26.4, 168.0], ["M9", 26.4, 175.0], ["M9", 26.4, 182.0], ["M9", 69.6, 168.0], ["M9", 69.6, 175.0], ["M9", 69.6, 182.0], ["M9", 80.4, 168.0], ["M9", 80.4, 175.0], ["M9", 80.4, 182.0], ["M9", 123.6, 168.0], ["M9", 123.6, 175.0], ["M9", 123.6, 182.0], ["M9", 177.6, 168.0], ["M9", 177.6, 175.0], ["M9", 177.6, 182.0], ["M9", 220.8, 168.0], ["M9", 220.8, 175.0], ["M9", 220.8, 182.0], ["M9", 231.6, 168.0], ["M9", 231.6, 175.0], ["M9", 231.6, 182.0], ["M9", 274.8, 168.0], ["M9", 274.8, 175.0], ["M9", 274.8, 182.0], ["M9", 26.4, 218.0], ["M9", 26.4, 225.0], ["M9", 26.4, 232.0], ["M9", 69.6, 218.0], ["M9", 69.6, 225.0], ["M9", 69.6, 232.0], ["M9", 80.4, 218.0], ["M9", 80.4, 225.0], ["M9", 80.4, 232.0], ["M9", 123.6, 218.0], ["M9", 123.6, 225.0], ["M9", 123.6, 232.0], ["M9", 177.6, 218.0], ["M9", 177.6, 225.0], ["M9", 177.6, 232.0], ["M9", 220.8, 218.0], ["M9", 220.8, 225.0], ["M9", 220.8, 232.0], ["M9", 231.6, 218.0], ["M9", 231.6, 225.0], ["M9", 231.6, 232.0], ["M9", 274.8, 218.0], ["M9", 274.8, 225.0], ["M9", 274.8, 232.0], ["M9", 26.4, 268.0], ["M9", 26.4, 275.0], ["M9", 26.4, 282.0], ["M9", 69.6, 268.0], ["M9", 69.6, 275.0], ["M9", 69.6, 282.0], ["M9", 80.4, 268.0], ["M9", 80.4, 275.0], ["M9", 80.4, 282.0], ["M9", 123.6, 268.0], ["M9", 123.6, 275.0], ["M9", 123.6, 282.0], ["M9", 177.6, 268.0], ["M9", 177.6, 275.0], ["M9", 177.6, 282.0], ["M9", 220.8, 268.0], ["M9", 220.8, 275.0], ["M9", 220.8, 282.0], ["M9", 231.6, 268.0], ["M9", 231.6, 275.0], ["M9", 231.6, 282.0], ["M9", 274.8, 268.0], ["M9", 274.8, 275.0], ["M9", 274.8, 282.0], ["M9", 26.4, 318.0], ["M9", 26.4, 325.0], ["M9", 26.4, 332.0], ["M9", 69.6, 318.0], ["M9", 69.6, 325.0], ["M9", 69.6, 332.0], ["M9", 80.4, 318.0], ["M9", 80.4, 325.0], ["M9", 80.4, 332.0], ["M9", 123.6, 318.0], ["M9", 123.6, 325.0], ["M9", 123.6, 332.0], ["M9", 177.6, 318.0], ["M9", 177.6, 325.0], ["M9", 177.6, 332.0], ["M9", 220.8, 318.0], ["M9", 220.8, 325.0], ["M9", 220.8, 332.0], ["M9", 231.6, 318.0], ["M9", 231.6, 325.0], ["M9", 231.6, 332.0], ["M9", 274.8, 318.0], ["M9", 274.8, 325.0], ["M9", 274.8, 332.0]]
sources.VSS = [["M9", 45.2, 43.0], ["M9", 45.2, 50.0], ["M9", 45.2, 57.0], ["M9", 56.0, 43.0], ["M9", 56.0, 50.0], ["M9", 56.0, 57.0], ["M9", 99.2, 43.0], ["M9", 99.2, 50.0], ["M9", 99.2, 57.0], ["M9", 142.4, 43.0], ["M9", 142.4, 50.0], ["M9", 142.4, 57.0], ["M9", 153.2, 43.0], ["M9", 153.2, 50.0], ["M9", 153.2, 57.0], ["M9", 196.4, 43.0], ["M9", 196.4, 50.0], ["M9", 196.4, 57.0], ["M9", 207.2, 43.0], ["M9", 207.2, 50.0], ["M9", 207.2, 57.0], ["M9", 250.4, 43.0], ["M9", 250.4, 50.0], ["M9", 250.4, 57.0], ["M9", 45.2, 93.0], ["M9", 45.2, 100.0], ["M9", 45.2, 107.0], ["M9", 56.0, 93.0], ["M9", 56.0, 100.0], ["M9", 56.0, 107.0], ["M9", 99.2, 93.0], ["M9", 99.2, 100.0], ["M9", 99.2, 107.0], ["M9", 142.4, 93.0], ["M9", 142.4, 100.0], ["M9", 142.4, 107.0], ["M9", 153.2, 93.0], ["M9", 153.2, 100.0], ["M9", 153.2, 107.0], ["M9", 196.4, 93.0], ["M9", 196.4, 100.0], ["M9", 196.4, 107.0], ["M9", 207.2, 93.0], ["M9", 207.2, 100.0], ["M9", 207.2, 107.0], ["M9", 250.4, 93.0], ["M9", 250.4, 100.0], ["M9", 250.4, 107.0], ["M9", 45.2, 143.0], ["M9", 45.2, 150.0], ["M9", 45.2, 157.0], ["M9", 56.0, 143.0], ["M9", 56.0, 150.0], ["M9", 56.0, 157.0], ["M9", 99.2, 143.0], ["M9", 99.2, 150.0], ["M9", 99.2, 157.0], ["M9", 142.4, 143.0], ["M9", 142.4, 150.0], ["M9", 142.4, 157.0], ["M9", 153.2, 143.0], ["M9", 153.2, 150.0], ["M9", 153.2, 157.0], ["M9", 196.4, 143.0], ["M9", 196.4, 150.0], ["M9", 196.4, 157.0], ["M9", 207.2, 143.0], ["M9", 207.2, 150.0], ["M9", 207.2, 157.0], ["M9", 250.4, 143.0], ["M9", 250.4, 150.0], ["M9", 250.4, 157.0], ["M9", 45.2, 193.0], ["M9", 45.2, 200.0], ["M9", 45.2, 207.0], ["M9", 56.0, 193.0], ["M9", 56.0, 200.0], ["M9", 56.0, 207.0], ["M9", 99.2, 193.0], ["M9", 99.2, 200.0], ["M9", 99.2, 207.0], ["M9", 142.4, 193.0], ["M9", 142.4, 200.0], ["M9", 142.4, 207.0], ["M9", 153.2, 193.0], ["M9", 153.2, 200.0], ["M9", 153.2, 207.0], ["M9", 196.4, 193.0], ["M9", 196.4, 200.0], ["M9", 196.4, 207.0], ["M9", 207.2, 193.0], ["M9", 207.2, 200.0], ["M9", 207.2, 207.0], ["M9", 250.4, 193.0], ["M9", 250.4, 200.0], ["M9", 250.4, 207.0], ["M9", 45.2, 243.0], ["M9", 45.2, 250.0], ["M9", 45.2, 257.0], ["M9", 56.0, 243.0], ["M9", 56.0, 250.0], ["M9", 56.0, 257.0], ["M9", 99.2, 243.0], ["M9", 99.2, 250.0], ["M9", 99.2, 257.0], ["M9", 142.4, 243.0], ["M9", 142.4, 250.0], ["M9", 142.4, 257.0], ["M9", 153.2, 243.0], ["M9", 153.2, 250.0], ["M9", 153.2, 257.0], ["M9", 196.4, 243.0], ["M9", 196.4, 250.0], ["M9", 196.4, 257.0], ["M9", 207.2, 243.0], ["M9", 207.2, 250.0], ["M9", 207.2, 257.0], ["M9", 250.4, 243.0], ["M9", 250.4, 250.0], ["M9", 250.4, 257.0], ["M9", 45.2, 293.0], ["M9", 45.2, 300.0], ["M9", 45.2, 307.0], ["M9", 56.0, 293.0], ["M9", 56.0, 300.0], ["M9", 56.0, 307.0], ["M9", 99.2, 293.0], ["M9", 99.2, 300.0], ["M9", 99.2, 307.0], ["M9", 142.4, 293.0], ["M9", 142.4, 300.0], ["M9", 142.4, 307.0], ["M9", 153.2, 293.0], ["M9", 153.2, 300.0], ["M9", 153.2, 307.0], ["M9", 196.4, 293.0], ["M9", 196.4, 300.0], ["M9", 196.4, 307.0], ["M9", 207.2, 293.0], ["M9", 207.2, 300.0], ["M9", 207.2, 307.0], ["M9", 250.4, 293.0], ["M9", 250.4, 300.0], ["M9", 250.4, 307.0]]

# Registers behind a clock gate keep their load condition, so they behave the same
# without the gate. Where the gate's enable is that condition, its false arm is never
# clocked.
[[coverage.exclude]]
module = "phase_nco"
text = ["if (strobe) begin"]
reason = "the rate's clock gate opens only with the strobe, so the rate is never clocked with the strobe low"

[[coverage.exclude]]
module = "station_regs"
text = ["end else if (commit) begin"]
reason = "the active group's clock gate opens only in reset or on a commit, so the group is never clocked out of reset without one"

# The ECO keeps the base's ports, pins, outline and placement: it adds cells in free
# sites and moves none.
[frozen]
start = "$base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_13352_", "_13353_", "_13354_", "_13355_", "_15026_", "_15027_", "_15028_", "_15029_",
          "u_packetizer.header_q*$_DFF_P__*"]
reason = "the four tie cells held header bits 19:16 low, and the four OAI22 and four NOR2 gates fed the header and status packets' constant bits; the ECO drives those registers from copies of their neighbours' logic, so these twelve cells are left without a load and removed"

# the ECO's own targets: the cells of the patch (24 flops and 60 gates copied from the
# band's neighbours), no base cell moved, and only the patch's nets routed again (84 new,
# 59 with changed pins, 12 removed)
[[goal]]
figure = "cells_added"
min = 84
max = 84

[[goal]]
figure = "cells_removed"
max = 12

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 155
