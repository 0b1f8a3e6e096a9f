include = "signoff/tlr_slice.limits.toml"
design = "designs/tlr_slice.json"

[files]
synth = "build/flow/tlr_slice/results/asap7/tlr_slice/base/1_2_yosys.v"
odb = "build/flow/tlr_slice/results/asap7/tlr_slice/base/6_final.odb"
gds = "build/flow/tlr_slice/results/asap7/tlr_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tlr_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlr_slice.sdc"]

# slice port budgets (Partition Budgets): one cycle of band wire between a top register and a slice
# register, and the triangle ports, which pass the top unregistered
[[timing.port]]
name = ["tri_ready"]
modes = ["func"]
input_ns = [0.03, 0.725]

[[timing.port]]
name = ["tri_valid", "tri_data*"]
modes = ["func"]
output_ns = [-0.03, 0.725]

[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.03, 0.5]
output_ns = [-0.03, 0.5]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.03, 1.0]
output_ns = [-0.03, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.03, 4.0]
output_ns = [-0.03, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# the top's mask-cache macros, which the bench (the whole block) instantiates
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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
