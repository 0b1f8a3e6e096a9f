include = "signoff/tlr_slice.limits.toml"
design = "designs/tlr_slice.json"

[files]
synth = "build/flow/tlr_slice/results/asap7/tlr_slice/base/1_synth.v"
odb = "build/flow/tlr_slice/results/asap7/tlr_slice/base/6_final.odb"
gds = "build/flow/tlr_slice/results/asap7/tlr_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tlr_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlr_slice.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
