# Mattoon-VOQTX transmit engine: limits from the specification

kind = "block"
kit  = "asap7"

# about 50,000 placed instances planned; twice that as the ceiling
cells = 100000

[limits]
ir_drop_pct = 2

# ---------------------------------------------------------------- timing
[timing]
# Gray pointers, FIFO words, reset handshakes and raw resets: one core_clk period
max_delay_ns = 1.25

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name           = "host_clk"
modes          = ["func"]
period_ns      = 1.666
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.038]

# west: host descriptor stream, 42% of host_clk
[[timing.port]]
name      = "host_desc_*"
modes     = ["func"]
input_ns  = [0.0, 0.700]
output_ns = [0.0, 0.700]

# north: receive-engine stream, 45% of core_clk
[[timing.port]]
name      = "rx_*"
modes     = ["func"]
input_ns  = [0.0, 0.560]
output_ns = [0.0, 0.560]

# north: slot strobe from the time-sync block, 54% of core_clk
[[timing.port]]
name     = "slot_*"
modes    = ["func"]
input_ns = [0.0, 0.680]

# east: four uplink command ports to the DMA fetch engine, 50% of core_clk
[[timing.port]]
name      = "up*"
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]

# ---------------------------------------------------------------- layout
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_64x28 = 0.3

# ---------------------------------------------------------------- goals
# workload run: 512 bits per accepted cell command over the measured window
[[goal]]
figure = "bench_gbps"
min    = 400

# worst slot-start to first cell command latency over every run, in core_clk cycles
[[goal]]
figure = "bench_max_slot_latency"
max    = 14

# outline fixed at RTL freeze: 3:2 die of 240.570 x 160.380 um from 54% starting utilization
[[goal]]
figure = "die_area_um2"
min    = 38582
max    = 38583
