include = "signoff/tlr_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/tlr_top/results/asap7/tlr_top/base/1_synth.v"
odb = "build/flow/tlr_top/results/asap7/tlr_top/base/6_final.odb"
gds = "build/flow/tlr_top/results/asap7/tlr_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tlr_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlr_top.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "tlr_slice"
lef = "build/views/tlr_slice.lef"
gds = "build/views/tlr_slice.gds"
lib = { slow = "build/views/tlr_slice_slow.lib", fast = "build/views/tlr_slice_fast.lib", typical = "build/views/tlr_slice_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
