include = "signoff/lzc.limits.toml"
design = "design.json"

[files]
synth = "build/lzc/1_synth.v"
def = "build/lzc/5_place.def"

[[mode]]
name = "func"
sdc = ["constraints/lzc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lzc_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
