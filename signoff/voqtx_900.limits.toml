# Mattoon-VOQTX transmit engine, 900 MHz speed grade: limits from the
# specification. Outline, ports, pin order, modes, interface and host clock
# are those of the 800 MHz part; core_clk runs at 900 MHz, and the core-side
# port budgets keep their share of the core period.

kind = "block"
kit  = "asap7"

# planned size as for the 800 MHz part; synthesis may land within 1.5x of it
cells = 100000

[limits]
ir_drop_pct = 2

# ---------------------------------------------------------------- timing
[timing]
# Gray pointers, FIFO words, reset handshakes and raw resets: one core_clk period
max_delay_ns = 1.111

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.111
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

# west: host descriptor stream, 42% of host_clk, as for the 800 MHz part
[[timing.port]]
name      = "host_desc_*"
modes     = ["func"]
input_ns  = [0.0, 0.700]
output_ns = [0.0, 0.700]

# north: receive-engine stream, 45% of core_clk
[[timing.port]]
name      = "rx_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

# north: slot strobe from the time-sync block, 54% of core_clk
[[timing.port]]
name     = "slot_*"
modes    = ["func"]
input_ns = [0.0, 0.600]

# east: four uplink command ports to the DMA fetch engine, 50% of core_clk
[[timing.port]]
name      = "up*"
modes     = ["func"]
input_ns  = [0.0, 0.556]
output_ns = [0.0, 0.556]

# ---------------------------------------------------------------- layout
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
# the 800 MHz figures (1.5 and 0.3 mW) scaled by the clock, 900/800
macro_mw.fakeram_256x64 = 1.69
macro_mw.fakeram7_64x28 = 0.34

# ---------------------------------------------------------------- goals
# workload run: 512 bits per accepted cell command over the measured window,
# at least 400 Gb/s scaled by the clock, 900/800. The bench's FIGURE gbps
# counts each core cycle of the window as 1.25 ns, the period of the 800 MHz
# part, whatever period it runs at; the grade's throughput is that figure
# scaled by 1.25 ns over period_ns, the period of core_clk in this run.
[[goal]]
figure = "grade_gbps"
value  = "bench_gbps * 1.25 / period_ns"
min    = 450

# worst slot-start to first cell command latency over every run, in core_clk cycles
[[goal]]
figure = "bench_max_slot_latency"
max    = 14

# the outline of the 800 MHz part: 3:2 die of 240.570 x 160.380 um
[[goal]]
figure = "die_area_um2"
min    = 38582
max    = 38583
