# Ingress slice, partition
include = "signoff/iod_slice.limits.toml"
design = "designs/iod_slice.json"

# The core clock period in ps; -D core_period_ps=1066.667 times the 937.5 MHz grade
[vars]
core_period_ps = "1000"

[files]
synth = "build/iod_slice/synth/iod_slice.v"
def = "build/iod_slice/final/iod_slice.def"
gds = "build/iod_slice/final/iod_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/iod_slice/func.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }

[[mode]]
name = "shift"
sdc = ["constraints/iod_slice/shift.sdc"]

# Outside drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Descriptor and enqueue interfaces, through the top's port buffers
[[timing.port]]
name = ["descriptor_in_valid", "descriptor_in_data", "enqueue_out_ready"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["descriptor_in_ready", "enqueue_out_valid", "enqueue_out_data"]
modes = ["func"]
output_ns = [0.0, 0.510]

# Pins driven by top stations, as flat timing measured them
[[timing.port]]
name = ["table_*"]
modes = ["func"]
input_ns = [0.0, 0.240]

[[timing.port]]
name = ["drained_event"]
modes = ["func"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.190]

[[timing.port]]
name = ["scan_en", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.100]

# Pins read by top stations
[[timing.port]]
name = ["snapshot_*"]
modes = ["func"]
output_ns = [0.0, 0.130]

[[timing.port]]
name = ["status_*"]
modes = ["func"]
output_ns = [0.0, 0.350]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.100]

# Scan shift, every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# The kit's model of the register file has other ports
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flops for scan flops and stitches the chains by location"

[[allow]]
what = "latch"
names = ["lockup_latch_*"]
reason = "each chain ends in a lockup latch that holds its last bit for half a cycle toward the next partition"

