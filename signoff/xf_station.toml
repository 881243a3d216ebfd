# Station partition, as the flow builds it
include = "signoff/xf_station.limits.toml"
design = "designs/xf_station.json"

[vars]
layout = "build/flow/xf_station/orfs/results/asap7/xf_station/base"

[files]
synth = "build/flow/xf_station/synth/xf_station.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xf_station.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xf_station.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches four chains by location; the RTL leaves scan_in unread and ties scan_out low"

[[allow]]
what = "unread_input"
names = ["rd_addr[7]"]
reason = "a bank holds 128 words, so a fetch reads rd_addr[6:0] and the interface ignores bit 7"

# Port budgets, from the spine registers and the longest wire to them in any of the eight placements

# reset, identity, frame strobes, broadcast and register bus from the middle of the spine
[[timing.port]]
name = ["rst_n", "station_id*", "frm_strobe", "frm_swap", "bc_in*", "reg_*"]
modes = ["func"]
input_ns = [0.0, 0.330]

# samples from the west end, readout requests from the east end
[[timing.port]]
name = ["smp_data*", "rd_en", "rd_addr*"]
modes = ["func"]
input_ns = [0.0, 0.450]

# broadcast to the hub, readout data to the column register
[[timing.port]]
name = ["bc_out*", "rd_data*", "rd_valid"]
modes = ["func"]
output_ns = [-0.040, 0.300]

# scan ports, straight to the top's west pins through repeated wire, so the top needs no
# hold time from the partition's scan outputs
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.680]

# every port in scan shift: the top's 4 ns and the longest spine wire
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = ["bc_out*", "rd_data*", "rd_valid"]
modes = ["shift"]
output_ns = [-0.040, 4.4]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.4]

# drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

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
