include = ["signoff/lzc_1600.limits.toml", "signoff/lzc.power.toml", "signoff/lzc.common.toml"]
design = "$build/design.json"

# Every tool gets twice the time that sign-off gives it by default, as a margin for the runs of
# the bench on both netlists from four starts each.
patience = 2

# Release 1.11: release 1.10 with the lane merge pairing marker halves by the skew that it learns
# from the pairs it takes, and a repeated marker half waiting for the other lane group, built
# anew from its sources in release 1.0's outline and pins
[vars]
build = "build/lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start_skew"
func_sdc = "constraints/lzc_1600_func.sdc"
shift_sdc = "constraints/lzc_1600_shift.sdc"

[files]
synth = "$build/1_synth.v"
def = "$build/9_final.def"
gds = "$build/9_final.gds"

# The write side reads a copy of the read pointer that advances one entry a cycle,
# since the core may drop two entries at once.
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo0.write_gray", "u_rx_fifo0.free_gray", "u_rx_fifo1.write_gray", "u_rx_fifo1.free_gray"]
reason = "Gray-coded FIFO pointers between a receive clock and core_clk"

# crossings that release 1.7 added to the receive FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["core_time_gray"]
reason = "Gray-coded core_clk count, stored with each receive FIFO entry as the time of its write"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_merge.fifo_flush"]
reason = "reset of both receive FIFOs' write sides after an overflow, held for ten core_clk cycles"

# The integrator swaps the views and moves nothing.
[frozen]
start = "build/lzc/9_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# size targets of release 1.1 for data of bytes and their complements
[[goal]]
figure = "bench_size_complement_repeat_compressed_share"
min = 1.0

[[goal]]
figure = "bench_size_complement_repeat_one_beat_share"
min = 0.9

[[goal]]
figure = "bench_size_complement_shifted_compressed_share"
min = 1.0

[[goal]]
figure = "bench_size_complement_shifted_one_beat_share"
min = 0.9

[[goal]]
figure = "bench_size_complement_periodic_compressed_share"
min = 0.9

# power of release 1.3's goals: at most 90% of release 1.2's 40.8 mW without the register
# files, and leakage at most 70% of its 1.01 mW
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 36.7

[[goal]]
figure = "leakage_power_mw"
max = 0.70
