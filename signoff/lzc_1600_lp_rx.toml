include = ["signoff/lzc_1600.limits.toml", "signoff/lzc.power.toml", "signoff/lzc.fifo_pointers.toml", "signoff/lzc.common.toml"]
design = "$build/design.json"

# Release 1.4: release 1.3's routed layout with receive tree 1 rebuilt by a scripted ECO
[vars]
build = "build/lzc_1600_lp_rx"
func_sdc = "constraints/lzc_1600_func.sdc"
shift_sdc = "constraints/lzc_1600_shift.sdc"

[files]
synth = "$build/1_synth.v"
def = "$build/9_final.def"
gds = "$build/9_final.gds"

# The ECO takes padding buffers out of one receive tree and moves nothing else. Release 1.3
# keeps release 1.0's ports, pins, pin order and outline, so these hold against release 1.0 too.
[frozen]
start = "build/lzc_1600_lp/9_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement"]
except = ["clkbuf_*_rx_fclk1", "clkbuf_2_*__f__13275_", "clkbuf_2_*__f__13276_"]
reason = "the buffers of the rx_fclk1 tree that the ECO removes: the single-load buffers ahead of the FIFO entry gates of group 1, which now hang on the root net, and the levels that only padded the capture, pointer and two gated branches to the gates' old depth (flow/grade_1600_lp_rx.tcl)"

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
