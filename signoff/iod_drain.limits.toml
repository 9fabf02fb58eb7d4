# In-order delivery unit, partition iod_drain
kind = "block"
kit = "asap7"

# Planned cells: 20,000
cells = 40000

# Static IR drop: 3% per rail, shared as 2.0% top and 1.0% partition
[limits]
ir_drop_pct = 1.0

# Partitions own M1 to M6, supply pins on M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# The specification's 5 mW for each fakeregfile_128x64, added to its model's own power
[power]
macro_mw.fakeregfile_128x64 = 5.0

# Core clock, 937.5 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.066667
uncertainty_ns = [0.008, 0.032]

# Scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

# Outline at RTL freeze, 126.144 x 84.24 um, from 52% partition utilization
[[goal]]
figure = "die_area_um2"
max = 10626.4
