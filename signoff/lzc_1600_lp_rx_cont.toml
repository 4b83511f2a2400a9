include = ["signoff/lzc_1600.limits.toml", "signoff/lzc.power.toml", "signoff/lzc.fifo_pointers.toml", "signoff/lzc.common.toml"]
design = "$build/design.json"

# Release 1.5: release 1.4's routed layout with the far continuation gates of
# grade/lzc_1600_lp_rx_cont.patch, added in free sites by a scripted ECO
[vars]
build = "build/lzc_1600_lp_rx_cont"
func_sdc = "constraints/lzc_1600_func.sdc"
shift_sdc = "constraints/lzc_1600_shift.sdc"

[files]
synth = "$build/1_synth.v"
def = "$build/9_final.def"
gds = "$build/9_final.gds"

# The spare cells near the candidate stage are far too few for the gates, so the edit places new
# cells in free sites, as release 1.1's did, and changes the flavour of some cells in place. No
# cell of release 1.4 moves or is removed, and its clock trees, ports, pins and outline stay.
[frozen]
start = "build/lzc_1600_lp_rx/9_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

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

# the edit's reach
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
