include = "signoff/tlr_top.limits.toml"
design = "design.json"
patience = 4

# the top's flow folder; another one, such as a trial repair, is judged with -D top_work=FOLDER
[vars]
top_work = "build/flow/tlr_top"

[files]
synth = "$top_work/results/asap7/tlr_top/base/1_synth.v"
odb = "$top_work/results/asap7/tlr_top/base/6_final.odb"
gds = "$top_work/results/asap7/tlr_top/base/6_final.gds"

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

# Bumps stand on a 40 um grid per rail over the L, the VSS grid offset by half a pitch, with a
# VDD and a VSS bump over the cache data macros. Each bump is given as points on its rail's M9
# straps under a 16 um pad; flow/tlr_top/bumps.tcl prints them from the final database.
[power]
# VDD: 33 bumps, 279 points
sources.VDD = [
  ["M9", 26.740, 36.288],
  ["M9", 26.740, 42.288],
  ["M9", 26.740, 48.288],
  ["M9", 21.140, 36.288],
  ["M9", 21.140, 42.288],
  ["M9", 21.140, 48.288],
  ["M9", 15.540, 36.288],
  ["M9", 15.540, 42.288],
  ["M9", 15.540, 48.288],
  ["M9", 26.740, 76.288],
  ["M9", 26.740, 82.288],
  ["M9", 26.740, 88.288],
  ["M9", 21.140, 76.288],
  ["M9", 21.140, 82.288],
  ["M9", 21.140, 88.288],
  ["M9", 15.540, 76.288],
  ["M9", 15.540, 82.288],
  ["M9", 15.540, 88.288],
  ["M9", 26.740, 116.288],
  ["M9", 26.740, 122.288],
  ["M9", 26.740, 128.288],
  ["M9", 21.140, 116.288],
  ["M9", 21.140, 122.288],
  ["M9", 21.140, 128.288],
  ["M9", 15.540, 116.288],
  ["M9", 15.540, 122.288],
  ["M9", 15.540, 128.288],
  ["M9", 26.740, 156.288],
  ["M9", 26.740, 162.288],
  ["M9", 26.740, 168.288],
  ["M9", 21.140, 156.288],
  ["M9", 21.140, 162.288],
  ["M9", 21.140, 168.288],
  ["M9", 15.540, 156.288],
  ["M9", 15.540, 162.288],
  ["M9", 15.540, 168.288],
  ["M9", 26.740, 196.288],
  ["M9", 26.740, 202.288],
  ["M9", 26.740, 208.288],
  ["M9", 21.140, 196.288],
  ["M9", 21.140, 202.288],
  ["M9", 21.140, 208.288],
  ["M9", 15.540, 196.288],
  ["M9", 15.540, 202.288],
  ["M9", 15.540, 208.288],
  ["M9", 26.740, 236.288],
  ["M9", 26.740, 242.288],
  ["M9", 26.740, 248.288],
  ["M9", 21.140, 236.288],
  ["M9", 21.140, 242.288],
  ["M9", 21.140, 248.288],
  ["M9", 15.540, 236.288],
  ["M9", 15.540, 242.288],
  ["M9", 15.540, 248.288],
  ["M9", 26.740, 276.288],
  ["M9", 26.740, 282.288],
  ["M9", 26.740, 288.288],
  ["M9", 21.140, 276.288],
  ["M9", 21.140, 282.288],
  ["M9", 21.140, 288.288],
  ["M9", 15.540, 276.288],
  ["M9", 15.540, 282.288],
  ["M9", 15.540, 288.288],
  ["M9", 65.940, 36.288],
  ["M9", 65.940, 42.288],
  ["M9", 65.940, 48.288],
  ["M9", 60.340, 36.288],
  ["M9", 60.340, 42.288],
  ["M9", 60.340, 48.288],
  ["M9", 54.740, 36.288],
  ["M9", 54.740, 42.288],
  ["M9", 54.740, 48.288],
  ["M9", 65.940, 76.288],
  ["M9", 65.940, 82.288],
  ["M9", 65.940, 88.288],
  ["M9", 60.340, 76.288],
  ["M9", 60.340, 82.288],
  ["M9", 60.340, 88.288],
  ["M9", 54.740, 76.288],
  ["M9", 54.740, 82.288],
  ["M9", 54.740, 88.288],
  ["M9", 65.940, 116.288],
  ["M9", 65.940, 122.288],
  ["M9", 65.940, 128.288],
  ["M9", 60.340, 116.288],
  ["M9", 60.340, 122.288],
  ["M9", 60.340, 128.288],
  ["M9", 54.740, 116.288],
  ["M9", 54.740, 122.288],
  ["M9", 54.740, 128.288],
  ["M9", 65.940, 156.288],
  ["M9", 65.940, 162.288],
  ["M9", 65.940, 168.288],
  ["M9", 60.340, 156.288],
  ["M9", 60.340, 162.288],
  ["M9", 60.340, 168.288],
  ["M9", 54.740, 156.288],
  ["M9", 54.740, 162.288],
  ["M9", 54.740, 168.288],
  ["M9", 65.940, 196.288],
  ["M9", 65.940, 202.288],
  ["M9", 65.940, 208.288],
  ["M9", 60.340, 196.288],
  ["M9", 60.340, 202.288],
  ["M9", 60.340, 208.288],
  ["M9", 54.740, 196.288],
  ["M9", 54.740, 202.288],
  ["M9", 54.740, 208.288],
  ["M9", 65.940, 236.288],
  ["M9", 65.940, 242.288],
  ["M9", 65.940, 248.288],
  ["M9", 60.340, 236.288],
  ["M9", 60.340, 242.288],
  ["M9", 60.340, 248.288],
  ["M9", 54.740, 236.288],
  ["M9", 54.740, 242.288],
  ["M9", 54.740, 248.288],
  ["M9", 65.940, 276.288],
  ["M9", 65.940, 282.288],
  ["M9", 65.940, 288.288],
  ["M9", 60.340, 276.288],
  ["M9", 60.340, 282.288],
  ["M9", 60.340, 288.288],
  ["M9", 54.740, 276.288],
  ["M9", 54.740, 282.288],
  ["M9", 54.740, 288.288],
  ["M9", 105.140, 36.288],
  ["M9", 105.140, 42.288],
  ["M9", 105.140, 48.288],
  ["M9", 99.540, 36.288],
  ["M9", 99.540, 42.288],
  ["M9", 99.540, 48.288],
  ["M9", 93.940, 36.288],
  ["M9", 93.940, 42.288],
  ["M9", 93.940, 48.288],
  ["M9", 105.140, 76.288],
  ["M9", 105.140, 82.288],
  ["M9", 105.140, 88.288],
  ["M9", 99.540, 76.288],
  ["M9", 99.540, 82.288],
  ["M9", 99.540, 88.288],
  ["M9", 93.940, 76.288],
  ["M9", 93.940, 82.288],
  ["M9", 93.940, 88.288],
  ["M9", 105.140, 116.288],
  ["M9", 105.140, 122.288],
  ["M9", 105.140, 128.288],
  ["M9", 99.540, 116.288],
  ["M9", 99.540, 122.288],
  ["M9", 99.540, 128.288],
  ["M9", 93.940, 116.288],
  ["M9", 93.940, 122.288],
  ["M9", 93.940, 128.288],
  ["M9", 105.140, 156.288],
  ["M9", 105.140, 162.288],
  ["M9", 105.140, 168.288],
  ["M9", 99.540, 156.288],
  ["M9", 99.540, 162.288],
  ["M9", 99.540, 168.288],
  ["M9", 93.940, 156.288],
  ["M9", 93.940, 162.288],
  ["M9", 93.940, 168.288],
  ["M9", 105.140, 196.288],
  ["M9", 105.140, 202.288],
  ["M9", 105.140, 208.288],
  ["M9", 99.540, 196.288],
  ["M9", 99.540, 202.288],
  ["M9", 99.540, 208.288],
  ["M9", 93.940, 196.288],
  ["M9", 93.940, 202.288],
  ["M9", 93.940, 208.288],
  ["M9", 105.140, 236.288],
  ["M9", 105.140, 242.288],
  ["M9", 105.140, 248.288],
  ["M9", 99.540, 236.288],
  ["M9", 99.540, 242.288],
  ["M9", 99.540, 248.288],
  ["M9", 93.940, 236.288],
  ["M9", 93.940, 242.288],
  ["M9", 93.940, 248.288],
  ["M9", 105.140, 276.288],
  ["M9", 105.140, 282.288],
  ["M9", 105.140, 288.288],
  ["M9", 99.540, 276.288],
  ["M9", 99.540, 282.288],
  ["M9", 99.540, 288.288],
  ["M9", 93.940, 276.288],
  ["M9", 93.940, 282.288],
  ["M9", 93.940, 288.288],
  ["M9", 144.340, 36.288],
  ["M9", 144.340, 42.288],
  ["M9", 144.340, 48.288],
  ["M9", 138.740, 36.288],
  ["M9", 138.740, 42.288],
  ["M9", 138.740, 48.288],
  ["M9", 133.140, 36.288],
  ["M9", 133.140, 42.288],
  ["M9", 133.140, 48.288],
  ["M9", 144.340, 76.288],
  ["M9", 144.340, 82.288],
  ["M9", 144.340, 88.288],
  ["M9", 138.740, 76.288],
  ["M9", 138.740, 82.288],
  ["M9", 138.740, 88.288],
  ["M9", 133.140, 76.288],
  ["M9", 133.140, 82.288],
  ["M9", 133.140, 88.288],
  ["M9", 144.340, 116.288],
  ["M9", 144.340, 122.288],
  ["M9", 144.340, 128.288],
  ["M9", 138.740, 116.288],
  ["M9", 138.740, 122.288],
  ["M9", 138.740, 128.288],
  ["M9", 133.140, 116.288],
  ["M9", 133.140, 122.288],
  ["M9", 133.140, 128.288],
  ["M9", 183.540, 36.288],
  ["M9", 183.540, 42.288],
  ["M9", 183.540, 48.288],
  ["M9", 177.940, 36.288],
  ["M9", 177.940, 42.288],
  ["M9", 177.940, 48.288],
  ["M9", 183.540, 76.288],
  ["M9", 183.540, 82.288],
  ["M9", 183.540, 88.288],
  ["M9", 177.940, 76.288],
  ["M9", 177.940, 82.288],
  ["M9", 177.940, 88.288],
  ["M9", 183.540, 116.288],
  ["M9", 183.540, 122.288],
  ["M9", 183.540, 128.288],
  ["M9", 177.940, 116.288],
  ["M9", 177.940, 122.288],
  ["M9", 177.940, 128.288],
  ["M9", 228.340, 36.288],
  ["M9", 228.340, 42.288],
  ["M9", 228.340, 48.288],
  ["M9", 222.740, 36.288],
  ["M9", 222.740, 42.288],
  ["M9", 222.740, 48.288],
  ["M9", 217.140, 36.288],
  ["M9", 217.140, 42.288],
  ["M9", 217.140, 48.288],
  ["M9", 228.340, 76.288],
  ["M9", 228.340, 82.288],
  ["M9", 228.340, 88.288],
  ["M9", 222.740, 76.288],
  ["M9", 222.740, 82.288],
  ["M9", 222.740, 88.288],
  ["M9", 217.140, 76.288],
  ["M9", 217.140, 82.288],
  ["M9", 217.140, 88.288],
  ["M9", 228.340, 116.288],
  ["M9", 228.340, 122.288],
  ["M9", 228.340, 128.288],
  ["M9", 222.740, 116.288],
  ["M9", 222.740, 122.288],
  ["M9", 222.740, 128.288],
  ["M9", 217.140, 116.288],
  ["M9", 217.140, 122.288],
  ["M9", 217.140, 128.288],
  ["M9", 261.940, 36.288],
  ["M9", 261.940, 42.288],
  ["M9", 261.940, 48.288],
  ["M9", 256.340, 36.288],
  ["M9", 256.340, 42.288],
  ["M9", 256.340, 48.288],
  ["M9", 261.940, 76.288],
  ["M9", 261.940, 82.288],
  ["M9", 261.940, 88.288],
  ["M9", 256.340, 76.288],
  ["M9", 256.340, 82.288],
  ["M9", 256.340, 88.288],
  ["M9", 261.940, 116.288],
  ["M9", 261.940, 122.288],
  ["M9", 261.940, 128.288],
  ["M9", 256.340, 116.288],
  ["M9", 256.340, 122.288],
  ["M9", 256.340, 128.288],
]
# VSS: 33 bumps, 277 points
sources.VSS = [
  ["M9", 46.340, 16.288],
  ["M9", 46.340, 22.288],
  ["M9", 46.340, 28.288],
  ["M9", 40.740, 16.288],
  ["M9", 40.740, 22.288],
  ["M9", 40.740, 28.288],
  ["M9", 35.140, 16.288],
  ["M9", 35.140, 22.288],
  ["M9", 35.140, 28.288],
  ["M9", 46.340, 56.288],
  ["M9", 46.340, 62.288],
  ["M9", 46.340, 68.288],
  ["M9", 40.740, 56.288],
  ["M9", 40.740, 62.288],
  ["M9", 40.740, 68.288],
  ["M9", 35.140, 56.288],
  ["M9", 35.140, 62.288],
  ["M9", 35.140, 68.288],
  ["M9", 46.340, 96.288],
  ["M9", 46.340, 102.288],
  ["M9", 46.340, 108.288],
  ["M9", 40.740, 96.288],
  ["M9", 40.740, 102.288],
  ["M9", 40.740, 108.288],
  ["M9", 35.140, 96.288],
  ["M9", 35.140, 102.288],
  ["M9", 35.140, 108.288],
  ["M9", 46.340, 136.288],
  ["M9", 46.340, 142.288],
  ["M9", 46.340, 148.288],
  ["M9", 40.740, 136.288],
  ["M9", 40.740, 142.288],
  ["M9", 40.740, 148.288],
  ["M9", 35.140, 136.288],
  ["M9", 35.140, 142.288],
  ["M9", 35.140, 148.288],
  ["M9", 46.340, 176.288],
  ["M9", 46.340, 182.288],
  ["M9", 46.340, 188.288],
  ["M9", 40.740, 176.288],
  ["M9", 40.740, 182.288],
  ["M9", 40.740, 188.288],
  ["M9", 35.140, 176.288],
  ["M9", 35.140, 182.288],
  ["M9", 35.140, 188.288],
  ["M9", 46.340, 216.288],
  ["M9", 46.340, 222.288],
  ["M9", 46.340, 228.288],
  ["M9", 40.740, 216.288],
  ["M9", 40.740, 222.288],
  ["M9", 40.740, 228.288],
  ["M9", 35.140, 216.288],
  ["M9", 35.140, 222.288],
  ["M9", 35.140, 228.288],
  ["M9", 46.340, 256.288],
  ["M9", 46.340, 262.288],
  ["M9", 46.340, 268.288],
  ["M9", 40.740, 256.288],
  ["M9", 40.740, 262.288],
  ["M9", 40.740, 268.288],
  ["M9", 35.140, 256.288],
  ["M9", 35.140, 262.288],
  ["M9", 35.140, 268.288],
  ["M9", 85.540, 16.288],
  ["M9", 85.540, 22.288],
  ["M9", 85.540, 28.288],
  ["M9", 79.940, 16.288],
  ["M9", 79.940, 22.288],
  ["M9", 79.940, 28.288],
  ["M9", 74.340, 16.288],
  ["M9", 74.340, 22.288],
  ["M9", 74.340, 28.288],
  ["M9", 85.540, 56.288],
  ["M9", 85.540, 62.288],
  ["M9", 85.540, 68.288],
  ["M9", 79.940, 56.288],
  ["M9", 79.940, 62.288],
  ["M9", 79.940, 68.288],
  ["M9", 74.340, 56.288],
  ["M9", 74.340, 62.288],
  ["M9", 74.340, 68.288],
  ["M9", 85.540, 96.288],
  ["M9", 85.540, 102.288],
  ["M9", 85.540, 108.288],
  ["M9", 79.940, 96.288],
  ["M9", 79.940, 102.288],
  ["M9", 79.940, 108.288],
  ["M9", 74.340, 96.288],
  ["M9", 74.340, 102.288],
  ["M9", 74.340, 108.288],
  ["M9", 85.540, 136.288],
  ["M9", 85.540, 142.288],
  ["M9", 85.540, 148.288],
  ["M9", 79.940, 136.288],
  ["M9", 79.940, 142.288],
  ["M9", 79.940, 148.288],
  ["M9", 74.340, 136.288],
  ["M9", 74.340, 142.288],
  ["M9", 74.340, 148.288],
  ["M9", 85.540, 176.288],
  ["M9", 85.540, 182.288],
  ["M9", 85.540, 188.288],
  ["M9", 79.940, 176.288],
  ["M9", 79.940, 182.288],
  ["M9", 79.940, 188.288],
  ["M9", 74.340, 176.288],
  ["M9", 74.340, 182.288],
  ["M9", 74.340, 188.288],
  ["M9", 85.540, 216.288],
  ["M9", 85.540, 222.288],
  ["M9", 85.540, 228.288],
  ["M9", 79.940, 216.288],
  ["M9", 79.940, 222.288],
  ["M9", 79.940, 228.288],
  ["M9", 74.340, 216.288],
  ["M9", 74.340, 222.288],
  ["M9", 74.340, 228.288],
  ["M9", 85.540, 256.288],
  ["M9", 85.540, 262.288],
  ["M9", 85.540, 268.288],
  ["M9", 79.940, 256.288],
  ["M9", 79.940, 262.288],
  ["M9", 79.940, 268.288],
  ["M9", 74.340, 256.288],
  ["M9", 74.340, 262.288],
  ["M9", 74.340, 268.288],
  ["M9", 124.740, 16.288],
  ["M9", 124.740, 22.288],
  ["M9", 124.740, 28.288],
  ["M9", 119.140, 16.288],
  ["M9", 119.140, 22.288],
  ["M9", 119.140, 28.288],
  ["M9", 113.540, 16.288],
  ["M9", 113.540, 22.288],
  ["M9", 113.540, 28.288],
  ["M9", 124.740, 56.288],
  ["M9", 124.740, 62.288],
  ["M9", 124.740, 68.288],
  ["M9", 119.140, 56.288],
  ["M9", 119.140, 62.288],
  ["M9", 119.140, 68.288],
  ["M9", 113.540, 56.288],
  ["M9", 113.540, 62.288],
  ["M9", 113.540, 68.288],
  ["M9", 124.740, 96.288],
  ["M9", 124.740, 102.288],
  ["M9", 124.740, 108.288],
  ["M9", 119.140, 96.288],
  ["M9", 119.140, 102.288],
  ["M9", 119.140, 108.288],
  ["M9", 113.540, 96.288],
  ["M9", 113.540, 102.288],
  ["M9", 113.540, 108.288],
  ["M9", 124.740, 136.288],
  ["M9", 124.740, 142.288],
  ["M9", 124.740, 148.288],
  ["M9", 119.140, 136.288],
  ["M9", 119.140, 142.288],
  ["M9", 119.140, 148.288],
  ["M9", 113.540, 136.288],
  ["M9", 113.540, 142.288],
  ["M9", 113.540, 148.288],
  ["M9", 124.740, 176.288],
  ["M9", 124.740, 182.288],
  ["M9", 124.740, 188.288],
  ["M9", 119.140, 176.288],
  ["M9", 119.140, 182.288],
  ["M9", 119.140, 188.288],
  ["M9", 113.540, 176.288],
  ["M9", 113.540, 182.288],
  ["M9", 113.540, 188.288],
  ["M9", 124.740, 216.288],
  ["M9", 124.740, 222.288],
  ["M9", 124.740, 228.288],
  ["M9", 119.140, 216.288],
  ["M9", 119.140, 222.288],
  ["M9", 119.140, 228.288],
  ["M9", 113.540, 216.288],
  ["M9", 113.540, 222.288],
  ["M9", 113.540, 228.288],
  ["M9", 124.740, 256.288],
  ["M9", 124.740, 262.288],
  ["M9", 124.740, 268.288],
  ["M9", 119.140, 256.288],
  ["M9", 119.140, 262.288],
  ["M9", 119.140, 268.288],
  ["M9", 113.540, 256.288],
  ["M9", 113.540, 262.288],
  ["M9", 113.540, 268.288],
  ["M9", 163.940, 16.288],
  ["M9", 163.940, 22.288],
  ["M9", 163.940, 28.288],
  ["M9", 158.340, 16.288],
  ["M9", 158.340, 22.288],
  ["M9", 158.340, 28.288],
  ["M9", 163.940, 56.288],
  ["M9", 163.940, 62.288],
  ["M9", 163.940, 68.288],
  ["M9", 158.340, 56.288],
  ["M9", 158.340, 62.288],
  ["M9", 158.340, 68.288],
  ["M9", 163.940, 96.288],
  ["M9", 163.940, 102.288],
  ["M9", 163.940, 108.288],
  ["M9", 158.340, 96.288],
  ["M9", 158.340, 102.288],
  ["M9", 158.340, 108.288],
  ["M9", 163.940, 136.288],
  ["M9", 163.940, 142.288],
  ["M9", 158.340, 136.288],
  ["M9", 158.340, 142.288],
  ["M9", 208.740, 16.288],
  ["M9", 208.740, 22.288],
  ["M9", 208.740, 28.288],
  ["M9", 203.140, 16.288],
  ["M9", 203.140, 22.288],
  ["M9", 203.140, 28.288],
  ["M9", 197.540, 16.288],
  ["M9", 197.540, 22.288],
  ["M9", 197.540, 28.288],
  ["M9", 208.740, 56.288],
  ["M9", 208.740, 62.288],
  ["M9", 208.740, 68.288],
  ["M9", 203.140, 56.288],
  ["M9", 203.140, 62.288],
  ["M9", 203.140, 68.288],
  ["M9", 197.540, 56.288],
  ["M9", 197.540, 62.288],
  ["M9", 197.540, 68.288],
  ["M9", 208.740, 96.288],
  ["M9", 208.740, 102.288],
  ["M9", 208.740, 108.288],
  ["M9", 203.140, 96.288],
  ["M9", 203.140, 102.288],
  ["M9", 203.140, 108.288],
  ["M9", 197.540, 96.288],
  ["M9", 197.540, 102.288],
  ["M9", 197.540, 108.288],
  ["M9", 208.740, 136.288],
  ["M9", 208.740, 142.288],
  ["M9", 203.140, 136.288],
  ["M9", 203.140, 142.288],
  ["M9", 197.540, 136.288],
  ["M9", 197.540, 142.288],
  ["M9", 247.940, 16.288],
  ["M9", 247.940, 22.288],
  ["M9", 247.940, 28.288],
  ["M9", 242.340, 16.288],
  ["M9", 242.340, 22.288],
  ["M9", 242.340, 28.288],
  ["M9", 236.740, 16.288],
  ["M9", 236.740, 22.288],
  ["M9", 236.740, 28.288],
  ["M9", 247.940, 56.288],
  ["M9", 247.940, 62.288],
  ["M9", 247.940, 68.288],
  ["M9", 242.340, 56.288],
  ["M9", 242.340, 62.288],
  ["M9", 242.340, 68.288],
  ["M9", 236.740, 56.288],
  ["M9", 236.740, 62.288],
  ["M9", 236.740, 68.288],
  ["M9", 247.940, 96.288],
  ["M9", 247.940, 102.288],
  ["M9", 247.940, 108.288],
  ["M9", 242.340, 96.288],
  ["M9", 242.340, 102.288],
  ["M9", 242.340, 108.288],
  ["M9", 236.740, 96.288],
  ["M9", 236.740, 102.288],
  ["M9", 236.740, 108.288],
  ["M9", 247.940, 136.288],
  ["M9", 247.940, 142.288],
  ["M9", 242.340, 136.288],
  ["M9", 242.340, 142.288],
  ["M9", 236.740, 136.288],
  ["M9", 236.740, 142.288],
]

# ports that the function leaves constant or unread
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]"]
reason = "every read is one 32-byte beat at a 32-byte aligned address"

[[allow]]
what = "unread_input"
names = ["bin_data[30]", "bin_data[31]", "bin_data[32]", "bin_data[33]", "bin_data[34]", "bin_data[35]", "bin_data[36]", "bin_data[37]", "bin_data[38]", "bin_data[39]", "bin_data[40]", "bin_data[41]", "bin_data[42]"]
reason = "bits 42:30 of the bin descriptor are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["m_axi_rresp[0]"]
reason = "a read error is RRESP[1] (SLVERR or DECERR); OKAY and EXOKAY are treated alike"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words at word-aligned addresses"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.done", "u_regs.request"]
reason = "the register-port request and the core's done flag each pass a two-flop synchronizer of the receiving clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.core_sync1", "u_reset.core_sync2"]
reason = "the core reset asserts asynchronously and is released through a two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.port_core_sync1", "u_reset.port_core_sync2"]
reason = "the core reset also asserts asynchronously on the reg_clk side, where it holds back the register-port acknowledge at the enable of the port clock gate, and is released there through a two-flop reset synchronizer on reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
to = ["u_regs.reg_rdata"]
reason = "the core loads the read word before done and holds it until the next read or a core reset. The port register and reg_ack run on one gated reg_clk and take the word and the acknowledge on the same step, after the synchronized done. Only the gate's enable latch sees the reg_clk copy of the core reset, so one decision governs both. rst_n clears that copy within one core period of its fall, a constrained path to the enable, before the core's registered reset can clear the word"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_wdata", "u_regs.held_word", "u_regs.held_write"]
reason = "address, write data and write flag are held from the request until the acknowledge, and the core reads them only after the synchronized request"

