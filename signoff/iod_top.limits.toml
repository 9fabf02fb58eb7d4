# In-order delivery unit, top level (iod_top)
kind = "block"
kit = "asap7"

# Planned top-level cells, partitions excluded: 10,000
cells = 20000

# Static IR drop: 3% per rail, shared as 2.0% top and 1.0% partition
[limits]
ir_drop_pct = 2.0

# Signals up to M7, M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock, 937.5 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.066667
uncertainty_ns = [0.008, 0.032]

# AXI4-Lite clock, 468.75 MHz, divided from core_clk
[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.133334
uncertainty_ns = [0.008, 0.032]

# Scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

# Outside drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Descriptor interface, north edge
[[timing.port]]
name = ["descriptor_in_*"]
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

# Enqueue interface, south edge
[[timing.port]]
name = ["enqueue_out_*"]
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

# Departure notices, middle third of the south edge
[[timing.port]]
name = ["departure_*"]
modes = ["func"]
input_ns = [0.0, 0.530]

# AXI4-Lite, west edge, half of the axi_clk period
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Scan shift, every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Sustained workload: the slowest slice's accepted descriptors per 1000 core_clk cycles,
# 907 million a second at 937.5 MHz (96.75% of cycles), whatever period the bench runs at
[[goal]]
figure = "bench_min_slice_descriptors_per_kcycle"
min = 967.5

# Outline at RTL freeze, 664.416 x 110.16 um, from 52% partition utilization
[[goal]]
figure = "die_area_um2"
max = 73192.1
