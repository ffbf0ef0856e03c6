# MUSKIE-SYNC-512, the derivative with a slot map of 512 entries (32 slots a frame): the
# specification's limits, those of the main product at 140 MHz on the same outline.
# Slow corner 1.08 V 125 C with 5% OCV; hold also at the fast corner.
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # ceiling: twice the planned 31,000 placed cells

[limits]
ir_drop_pct = 3                    # static drop on each rail

[routing]
top_layer = "Metal5"               # signals and clocks on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

[timing]
max_delay_ns = 7.142               # crossings and asynchronous inputs: one core period

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Clocks. Core at 140 MHz.
# Shift runs both domains at 25 MHz.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["host_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["host_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Channelizer, west: its last adder drives the port and its ready feeds its output mux.
# It is frozen, so its 5.65 ns stays absolute at any core clock, as the demapper's 3.9 ns does.
[[timing.port]]
name = ["chan_*"]
modes = ["func"]
input_ns = [0.0, 5.65]
output_ns = [0.0, 5.65]

# Demapper, east.
[[timing.port]]
name = ["dm_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# Host link, north, on host_clk.
[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Scan shift at 25 MHz: 40% of the period outside the block.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Every port and clock in every mode.
[[timing.port]]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[goal]]
figure = "bench_acq_cycles"        # 16 bursts in one slot, worst stream: sync symbol 2 end to slot-map write
max = 13800

[[goal]]
figure = "bench_latency_cycles"    # data symbol's last sample to its first equalized subcarrier, no contention
max = 330

# The main product's compact outline (die 2,248.32 x 1,508.22 um), so that the derivative takes its place.
[[goal]]
figure = "die_area_um2"
max = 3400000

# Power: typical corner, the whole workload run, as for the main product.
[[goal]]
figure = "power_mw"
max = 38.5
