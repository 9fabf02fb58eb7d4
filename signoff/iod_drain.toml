# Drain engine, partition
include = "signoff/iod_drain.limits.toml"
design = "designs/iod_drain.json"

# The core clock period in ps; -D core_period_ps=1066.667 times the 937.5 MHz grade
[vars]
core_period_ps = "1000"

[files]
synth = "build/iod_drain/synth/iod_drain.v"
def = "build/iod_drain/final/iod_drain.def"
gds = "build/iod_drain/final/iod_drain.gds"

[[mode]]
name = "func"
sdc = ["constraints/iod_drain/func.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }

[[mode]]
name = "shift"
sdc = ["constraints/iod_drain/shift.sdc"]

# Outside drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Departure notices, through the top's port buffers
[[timing.port]]
name = ["departure_valid", "departure_data"]
modes = ["func"]
input_ns = [0.0, 0.660]

# Pins driven by top stations, as flat timing measured them
[[timing.port]]
name = ["core_rst_n", "table_*"]
modes = ["func"]
input_ns = [0.0, 0.220]

[[timing.port]]
name = ["snapshot_*"]
modes = ["func"]
input_ns = [0.0, 0.570]

[[timing.port]]
name = ["scan_en", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.100]

# Pins read by top stations
[[timing.port]]
name = ["drained_event"]
modes = ["func"]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["status_*", "scan_out"]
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

[[allow]]
what = "unread_input"
names = [
    "departure_data[8]", "departure_data[9]", "departure_data[10]", "departure_data[11]", "departure_data[12]", "departure_data[13]", "departure_data[14]", "departure_data[15]",
    "departure_data[24]", "departure_data[25]", "departure_data[26]", "departure_data[27]", "departure_data[28]", "departure_data[29]", "departure_data[30]", "departure_data[31]",
    "departure_data[40]", "departure_data[41]", "departure_data[42]", "departure_data[43]", "departure_data[44]", "departure_data[45]", "departure_data[46]", "departure_data[47]",
    "departure_data[56]", "departure_data[57]", "departure_data[58]", "departure_data[59]", "departure_data[60]", "departure_data[61]", "departure_data[62]", "departure_data[63]",
    "departure_data[72]", "departure_data[73]", "departure_data[74]", "departure_data[75]", "departure_data[76]", "departure_data[77]", "departure_data[78]", "departure_data[79]",
    "departure_data[88]", "departure_data[89]", "departure_data[90]", "departure_data[91]", "departure_data[92]", "departure_data[93]", "departure_data[94]", "departure_data[95]",
    "departure_data[104]", "departure_data[105]", "departure_data[106]", "departure_data[107]", "departure_data[108]", "departure_data[109]", "departure_data[110]", "departure_data[111]",
    "departure_data[120]", "departure_data[121]", "departure_data[122]", "departure_data[123]", "departure_data[124]", "departure_data[125]", "departure_data[126]", "departure_data[127]",
]
reason = "bits 15 to 8 of each departure notice are reserved by the buffer manager and not read"

