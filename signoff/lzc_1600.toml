include = ["signoff/lzc_1600.limits.toml", "signoff/lzc.power.toml", "signoff/lzc.fifo_pointers.toml", "signoff/lzc.common.toml"]
design = "$build/design.json"

# Release 1.2: release 1.1 built from synthesis at 0.625 ns, in release 1.0's outline and pins
[vars]
build = "build/lzc_1600"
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
