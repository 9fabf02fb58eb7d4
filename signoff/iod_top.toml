# In-order delivery unit, top level
include = ["signoff/iod_top.limits.toml", "signoff/iod_top.bumps.toml"]
design = "designs/iod_top.json"

# The hand-off top; -D layout=trial/final judges the full-flow trial instead
[vars]
layout = "final"
# The core clock period in ps; -D core_period_ps=1066.667 times the 937.5 MHz grade
core_period_ps = "1000"

[files]
synth = "build/iod_top/synth/iod_top.v"
def = "build/iod_top/$layout/iod_top.def"
gds = "build/iod_top/$layout/iod_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/iod_top/func.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }

[[mode]]
name = "shift"
sdc = ["constraints/iod_top/shift.sdc"]

# Core reset from the chip's synchronizer
[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_pct = [0.0, 50.0]

# Scan ports carry no data in the functional mode and keep the shift rule
[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# The kit's model of the register file has other ports
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

# Hardened partitions, from their own layouts
[[macro]]
name = "iod_slice"
lef = "build/iod_slice/views/iod_slice.lef"
gds = "build/iod_slice/final/iod_slice.gds"
lib = { slow = "build/iod_slice/views/iod_slice_ss.lib", typical = "build/iod_slice/views/iod_slice_tt.lib", fast = "build/iod_slice/views/iod_slice_ff.lib" }

[[macro]]
name = "iod_drain"
lef = "build/iod_drain/views/iod_drain.lef"
gds = "build/iod_drain/final/iod_drain.gds"
lib = { slow = "build/iod_drain/views/iod_drain_ss.lib", typical = "build/iod_drain/views/iod_drain_tt.lib", fast = "build/iod_drain/views/iod_drain_ff.lib" }

[[inserted]]
hold = { scan_en = 0, "u_slice0/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flops for scan flops and stitches the chains by location"

[[allow]]
what = "latch"
names = ["lockup_latch_*"]
reason = "lockup latches hold a chain's bit for half a cycle where it changes between axi_clk and core_clk and where it enters u_slice0"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY and SLVERR, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "no register has a writable bit above 23, and unlisted bits are ignored on write"


# Coverage exclusions
[[coverage.exclude]]
module = "iod_sequencer"
text = ["default: begin"]
reason = "entry states reset to idle and are only written with the seven defined codes, so code 7 cannot occur"
