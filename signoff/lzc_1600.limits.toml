# LZC link compression engine, flat, one level: the 1.6 GHz speed grade of release 1.1.
# Every figure of the statement of work holds but the core and receive clock rate, which
# rises from 1.475 GHz to 1.6 GHz; port budgets stay absolute, as the neighbours set them.
kind = "block"
kit = "asap7"

# planned size: about 45,000 synthesized cells at 16 positions, the largest allowed,
# corrected from the first estimate of 82,000 after trial synthesis; held to twice that
cells = 90000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# macro power for static drop: the statement's 1.6 and 0.9 mW at 1.475 GHz, scaled with the
# clock rate to 1.6 GHz and rounded up
[power]
macro_mw = { fakeregfile_128x64 = 1.74, fakeregfile_64x64 = 0.98 }

[timing]
max_delay_ns = 0.625

# ring clock, functional
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.020]

# core, forwarded and receive clocks, functional, at 1.6 GHz
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

# scan shift on every clock pin
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.020]

# clock inputs
[[timing.port]]
name = ["core_clk", "rx_fclk0", "rx_fclk1", "ring_clk"]
driver = "BUFx4_ASAP7_75t_R"

# protocol layer flit streams, north
[[timing.port]]
name = ["pl_*"]
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

# link layer retry and acknowledge, north
[[timing.port]]
name = ["ll_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

# TX lane groups, valid 230 ps either side of the forwarded clock's rising edge
[[timing.port]]
name = ["phy_tx*"]
modes = ["func"]
output_ns = [-0.230, 0.230]
against = "pin"
load_ff = 10

# forwarded clock outputs
[[timing.port]]
name = ["tx_fclk*"]
load_ff = 10

# RX lane groups, held 200 ps either side of the clock's rising edge (0.625 - 0.200)
[[timing.port]]
name = ["phy_rx*"]
modes = ["func"]
input_ns = [0.200, 0.425]
against = "pin"

# register ring, west
[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# test ports in every mode
[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# every other port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# sustained rate, one flit per four cycles each way
[[goal]]
figure = "bench_tx_cycles_per_flit"
max = 4.0

[[goal]]
figure = "bench_rx_cycles_per_flit"
max = 4.0

# latency without contention
[[goal]]
figure = "bench_tx_latency_cycles"
max = 17

[[goal]]
figure = "bench_rx_latency_cycles"
max = 12

# outline fixed at RTL freeze: 184.248 x 122.850 um, 1.5:1 at 62% utilization
[[goal]]
figure = "die_area_um2"
max = 22635
