include = ["signoff/lzc.limits.toml", "signoff/lzc.power.toml", "signoff/lzc.fifo_pointers.toml", "signoff/lzc.common.toml"]
design = "design.json"

[vars]
func_sdc = "constraints/lzc_func.sdc"
shift_sdc = "constraints/lzc_shift.sdc"

[files]
synth = "build/lzc/1_synth.v"
def = "build/lzc/9_final.def"
gds = "build/lzc/9_final.gds"
