include = ["signoff/lzc_1600.limits.toml", "signoff/lzc.power.toml", "signoff/lzc.fifo_pointers.toml", "signoff/lzc.common.toml"]
design = "$build/design.json"

# Release 1.6: release 1.5's function with the flit-back candidate, built anew from its sources
# in release 1.0's outline and pins
[vars]
build = "build/lzc_1600_lp_rx_cont_flit"
func_sdc = "constraints/lzc_1600_func.sdc"
shift_sdc = "constraints/lzc_1600_shift.sdc"

[files]
synth = "$build/1_synth.v"
def = "$build/9_final.def"
gds = "$build/9_final.gds"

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
