include = ["signoff/lzc.limits.toml", "signoff/lzc.power.toml", "signoff/lzc.fifo_pointers.toml", "signoff/lzc.common.toml"]
design = "$build/design.json"

# Release 1.1: the release 1.0 layout with the functional ECO of eco/eco1.patch. The bench part
# of the patch alone runs on the release 1.0 RTL with -D build=build/lzc_eco1_tb.
[vars]
build = "build/lzc_eco1"
func_sdc = "constraints/lzc_func.sdc"
shift_sdc = "constraints/lzc_shift.sdc"

[files]
synth = "$build/1_synth.v"
def = "$build/9_final.def"
gds = "$build/9_final.gds"

# The ECO adds gates and wires only.
[frozen]
start = "build/lzc/9_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# size targets for data of bytes and their complements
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

# the edit's reach
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 16

# The edit touches 48 nets; the router may move some neighbours.
[[goal]]
figure = "nets_rerouted"
max = 80
