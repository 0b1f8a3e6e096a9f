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
# VDD: 33 bumps, 198 points
sources.VDD = [
  ["M9", 21.540, 33.600],
  ["M9", 21.540, 39.600],
  ["M9", 21.540, 45.600],
  ["M9", 13.540, 33.600],
  ["M9", 13.540, 39.600],
  ["M9", 13.540, 45.600],
  ["M9", 21.540, 73.600],
  ["M9", 21.540, 79.600],
  ["M9", 21.540, 85.600],
  ["M9", 13.540, 73.600],
  ["M9", 13.540, 79.600],
  ["M9", 13.540, 85.600],
  ["M9", 21.540, 113.600],
  ["M9", 21.540, 119.600],
  ["M9", 21.540, 125.600],
  ["M9", 13.540, 113.600],
  ["M9", 13.540, 119.600],
  ["M9", 13.540, 125.600],
  ["M9", 21.540, 153.600],
  ["M9", 21.540, 159.600],
  ["M9", 21.540, 165.600],
  ["M9", 13.540, 153.600],
  ["M9", 13.540, 159.600],
  ["M9", 13.540, 165.600],
  ["M9", 21.540, 193.600],
  ["M9", 21.540, 199.600],
  ["M9", 21.540, 205.600],
  ["M9", 13.540, 193.600],
  ["M9", 13.540, 199.600],
  ["M9", 13.540, 205.600],
  ["M9", 21.540, 233.600],
  ["M9", 21.540, 239.600],
  ["M9", 21.540, 245.600],
  ["M9", 13.540, 233.600],
  ["M9", 13.540, 239.600],
  ["M9", 13.540, 245.600],
  ["M9", 21.540, 273.600],
  ["M9", 21.540, 279.600],
  ["M9", 21.540, 285.600],
  ["M9", 13.540, 273.600],
  ["M9", 13.540, 279.600],
  ["M9", 13.540, 285.600],
  ["M9", 61.540, 33.600],
  ["M9", 61.540, 39.600],
  ["M9", 61.540, 45.600],
  ["M9", 53.540, 33.600],
  ["M9", 53.540, 39.600],
  ["M9", 53.540, 45.600],
  ["M9", 61.540, 73.600],
  ["M9", 61.540, 79.600],
  ["M9", 61.540, 85.600],
  ["M9", 53.540, 73.600],
  ["M9", 53.540, 79.600],
  ["M9", 53.540, 85.600],
  ["M9", 61.540, 113.600],
  ["M9", 61.540, 119.600],
  ["M9", 61.540, 125.600],
  ["M9", 53.540, 113.600],
  ["M9", 53.540, 119.600],
  ["M9", 53.540, 125.600],
  ["M9", 61.540, 153.600],
  ["M9", 61.540, 159.600],
  ["M9", 61.540, 165.600],
  ["M9", 53.540, 153.600],
  ["M9", 53.540, 159.600],
  ["M9", 53.540, 165.600],
  ["M9", 61.540, 193.600],
  ["M9", 61.540, 199.600],
  ["M9", 61.540, 205.600],
  ["M9", 53.540, 193.600],
  ["M9", 53.540, 199.600],
  ["M9", 53.540, 205.600],
  ["M9", 61.540, 233.600],
  ["M9", 61.540, 239.600],
  ["M9", 61.540, 245.600],
  ["M9", 53.540, 233.600],
  ["M9", 53.540, 239.600],
  ["M9", 53.540, 245.600],
  ["M9", 61.540, 273.600],
  ["M9", 61.540, 279.600],
  ["M9", 61.540, 285.600],
  ["M9", 53.540, 273.600],
  ["M9", 53.540, 279.600],
  ["M9", 53.540, 285.600],
  ["M9", 101.540, 33.600],
  ["M9", 101.540, 39.600],
  ["M9", 101.540, 45.600],
  ["M9", 93.540, 33.600],
  ["M9", 93.540, 39.600],
  ["M9", 93.540, 45.600],
  ["M9", 101.540, 73.600],
  ["M9", 101.540, 79.600],
  ["M9", 101.540, 85.600],
  ["M9", 93.540, 73.600],
  ["M9", 93.540, 79.600],
  ["M9", 93.540, 85.600],
  ["M9", 101.540, 113.600],
  ["M9", 101.540, 119.600],
  ["M9", 101.540, 125.600],
  ["M9", 93.540, 113.600],
  ["M9", 93.540, 119.600],
  ["M9", 93.540, 125.600],
  ["M9", 101.540, 153.600],
  ["M9", 101.540, 159.600],
  ["M9", 101.540, 165.600],
  ["M9", 93.540, 153.600],
  ["M9", 93.540, 159.600],
  ["M9", 93.540, 165.600],
  ["M9", 101.540, 193.600],
  ["M9", 101.540, 199.600],
  ["M9", 101.540, 205.600],
  ["M9", 93.540, 193.600],
  ["M9", 93.540, 199.600],
  ["M9", 93.540, 205.600],
  ["M9", 101.540, 233.600],
  ["M9", 101.540, 239.600],
  ["M9", 101.540, 245.600],
  ["M9", 93.540, 233.600],
  ["M9", 93.540, 239.600],
  ["M9", 93.540, 245.600],
  ["M9", 101.540, 273.600],
  ["M9", 101.540, 279.600],
  ["M9", 101.540, 285.600],
  ["M9", 93.540, 273.600],
  ["M9", 93.540, 279.600],
  ["M9", 93.540, 285.600],
  ["M9", 141.540, 33.600],
  ["M9", 141.540, 39.600],
  ["M9", 141.540, 45.600],
  ["M9", 133.540, 33.600],
  ["M9", 133.540, 39.600],
  ["M9", 133.540, 45.600],
  ["M9", 141.540, 73.600],
  ["M9", 141.540, 79.600],
  ["M9", 141.540, 85.600],
  ["M9", 133.540, 73.600],
  ["M9", 133.540, 79.600],
  ["M9", 133.540, 85.600],
  ["M9", 141.540, 113.600],
  ["M9", 141.540, 119.600],
  ["M9", 141.540, 125.600],
  ["M9", 133.540, 113.600],
  ["M9", 133.540, 119.600],
  ["M9", 133.540, 125.600],
  ["M9", 181.540, 33.600],
  ["M9", 181.540, 39.600],
  ["M9", 181.540, 45.600],
  ["M9", 173.540, 33.600],
  ["M9", 173.540, 39.600],
  ["M9", 173.540, 45.600],
  ["M9", 181.540, 73.600],
  ["M9", 181.540, 79.600],
  ["M9", 181.540, 85.600],
  ["M9", 173.540, 73.600],
  ["M9", 173.540, 79.600],
  ["M9", 173.540, 85.600],
  ["M9", 181.540, 113.600],
  ["M9", 181.540, 119.600],
  ["M9", 181.540, 125.600],
  ["M9", 173.540, 113.600],
  ["M9", 173.540, 119.600],
  ["M9", 173.540, 125.600],
  ["M9", 221.540, 33.600],
  ["M9", 221.540, 39.600],
  ["M9", 221.540, 45.600],
  ["M9", 213.540, 33.600],
  ["M9", 213.540, 39.600],
  ["M9", 213.540, 45.600],
  ["M9", 221.540, 73.600],
  ["M9", 221.540, 79.600],
  ["M9", 221.540, 85.600],
  ["M9", 213.540, 73.600],
  ["M9", 213.540, 79.600],
  ["M9", 213.540, 85.600],
  ["M9", 221.540, 113.600],
  ["M9", 221.540, 119.600],
  ["M9", 221.540, 125.600],
  ["M9", 213.540, 113.600],
  ["M9", 213.540, 119.600],
  ["M9", 213.540, 125.600],
  ["M9", 261.540, 33.600],
  ["M9", 261.540, 39.600],
  ["M9", 261.540, 45.600],
  ["M9", 253.540, 33.600],
  ["M9", 253.540, 39.600],
  ["M9", 253.540, 45.600],
  ["M9", 261.540, 73.600],
  ["M9", 261.540, 79.600],
  ["M9", 261.540, 85.600],
  ["M9", 253.540, 73.600],
  ["M9", 253.540, 79.600],
  ["M9", 253.540, 85.600],
  ["M9", 261.540, 113.600],
  ["M9", 261.540, 119.600],
  ["M9", 261.540, 125.600],
  ["M9", 253.540, 113.600],
  ["M9", 253.540, 119.600],
  ["M9", 253.540, 125.600],
]
# VSS: 33 bumps, 198 points
sources.VSS = [
  ["M9", 41.540, 13.600],
  ["M9", 41.540, 19.600],
  ["M9", 41.540, 25.600],
  ["M9", 33.540, 13.600],
  ["M9", 33.540, 19.600],
  ["M9", 33.540, 25.600],
  ["M9", 41.540, 53.600],
  ["M9", 41.540, 59.600],
  ["M9", 41.540, 65.600],
  ["M9", 33.540, 53.600],
  ["M9", 33.540, 59.600],
  ["M9", 33.540, 65.600],
  ["M9", 41.540, 93.600],
  ["M9", 41.540, 99.600],
  ["M9", 41.540, 105.600],
  ["M9", 33.540, 93.600],
  ["M9", 33.540, 99.600],
  ["M9", 33.540, 105.600],
  ["M9", 41.540, 133.600],
  ["M9", 41.540, 139.600],
  ["M9", 41.540, 145.600],
  ["M9", 33.540, 133.600],
  ["M9", 33.540, 139.600],
  ["M9", 33.540, 145.600],
  ["M9", 41.540, 173.600],
  ["M9", 41.540, 179.600],
  ["M9", 41.540, 185.600],
  ["M9", 33.540, 173.600],
  ["M9", 33.540, 179.600],
  ["M9", 33.540, 185.600],
  ["M9", 41.540, 213.600],
  ["M9", 41.540, 219.600],
  ["M9", 41.540, 225.600],
  ["M9", 33.540, 213.600],
  ["M9", 33.540, 219.600],
  ["M9", 33.540, 225.600],
  ["M9", 41.540, 253.600],
  ["M9", 41.540, 259.600],
  ["M9", 41.540, 265.600],
  ["M9", 33.540, 253.600],
  ["M9", 33.540, 259.600],
  ["M9", 33.540, 265.600],
  ["M9", 81.540, 13.600],
  ["M9", 81.540, 19.600],
  ["M9", 81.540, 25.600],
  ["M9", 73.540, 13.600],
  ["M9", 73.540, 19.600],
  ["M9", 73.540, 25.600],
  ["M9", 81.540, 53.600],
  ["M9", 81.540, 59.600],
  ["M9", 81.540, 65.600],
  ["M9", 73.540, 53.600],
  ["M9", 73.540, 59.600],
  ["M9", 73.540, 65.600],
  ["M9", 81.540, 93.600],
  ["M9", 81.540, 99.600],
  ["M9", 81.540, 105.600],
  ["M9", 73.540, 93.600],
  ["M9", 73.540, 99.600],
  ["M9", 73.540, 105.600],
  ["M9", 81.540, 133.600],
  ["M9", 81.540, 139.600],
  ["M9", 81.540, 145.600],
  ["M9", 73.540, 133.600],
  ["M9", 73.540, 139.600],
  ["M9", 73.540, 145.600],
  ["M9", 81.540, 173.600],
  ["M9", 81.540, 179.600],
  ["M9", 81.540, 185.600],
  ["M9", 73.540, 173.600],
  ["M9", 73.540, 179.600],
  ["M9", 73.540, 185.600],
  ["M9", 81.540, 213.600],
  ["M9", 81.540, 219.600],
  ["M9", 81.540, 225.600],
  ["M9", 73.540, 213.600],
  ["M9", 73.540, 219.600],
  ["M9", 73.540, 225.600],
  ["M9", 81.540, 253.600],
  ["M9", 81.540, 259.600],
  ["M9", 81.540, 265.600],
  ["M9", 73.540, 253.600],
  ["M9", 73.540, 259.600],
  ["M9", 73.540, 265.600],
  ["M9", 121.540, 13.600],
  ["M9", 121.540, 19.600],
  ["M9", 121.540, 25.600],
  ["M9", 113.540, 13.600],
  ["M9", 113.540, 19.600],
  ["M9", 113.540, 25.600],
  ["M9", 121.540, 53.600],
  ["M9", 121.540, 59.600],
  ["M9", 121.540, 65.600],
  ["M9", 113.540, 53.600],
  ["M9", 113.540, 59.600],
  ["M9", 113.540, 65.600],
  ["M9", 121.540, 93.600],
  ["M9", 121.540, 99.600],
  ["M9", 121.540, 105.600],
  ["M9", 113.540, 93.600],
  ["M9", 113.540, 99.600],
  ["M9", 113.540, 105.600],
  ["M9", 121.540, 133.600],
  ["M9", 121.540, 139.600],
  ["M9", 121.540, 145.600],
  ["M9", 113.540, 133.600],
  ["M9", 113.540, 139.600],
  ["M9", 113.540, 145.600],
  ["M9", 121.540, 173.600],
  ["M9", 121.540, 179.600],
  ["M9", 121.540, 185.600],
  ["M9", 113.540, 173.600],
  ["M9", 113.540, 179.600],
  ["M9", 113.540, 185.600],
  ["M9", 121.540, 213.600],
  ["M9", 121.540, 219.600],
  ["M9", 121.540, 225.600],
  ["M9", 113.540, 213.600],
  ["M9", 113.540, 219.600],
  ["M9", 113.540, 225.600],
  ["M9", 121.540, 253.600],
  ["M9", 121.540, 259.600],
  ["M9", 121.540, 265.600],
  ["M9", 113.540, 253.600],
  ["M9", 113.540, 259.600],
  ["M9", 113.540, 265.600],
  ["M9", 161.540, 13.600],
  ["M9", 161.540, 19.600],
  ["M9", 161.540, 25.600],
  ["M9", 153.540, 13.600],
  ["M9", 153.540, 19.600],
  ["M9", 153.540, 25.600],
  ["M9", 161.540, 53.600],
  ["M9", 161.540, 59.600],
  ["M9", 161.540, 65.600],
  ["M9", 153.540, 53.600],
  ["M9", 153.540, 59.600],
  ["M9", 153.540, 65.600],
  ["M9", 161.540, 93.600],
  ["M9", 161.540, 99.600],
  ["M9", 161.540, 105.600],
  ["M9", 153.540, 93.600],
  ["M9", 153.540, 99.600],
  ["M9", 153.540, 105.600],
  ["M9", 161.540, 133.600],
  ["M9", 161.540, 139.600],
  ["M9", 161.540, 145.600],
  ["M9", 153.540, 133.600],
  ["M9", 153.540, 139.600],
  ["M9", 153.540, 145.600],
  ["M9", 201.540, 13.600],
  ["M9", 201.540, 19.600],
  ["M9", 201.540, 25.600],
  ["M9", 193.540, 13.600],
  ["M9", 193.540, 19.600],
  ["M9", 193.540, 25.600],
  ["M9", 201.540, 53.600],
  ["M9", 201.540, 59.600],
  ["M9", 201.540, 65.600],
  ["M9", 193.540, 53.600],
  ["M9", 193.540, 59.600],
  ["M9", 193.540, 65.600],
  ["M9", 201.540, 93.600],
  ["M9", 201.540, 99.600],
  ["M9", 201.540, 105.600],
  ["M9", 193.540, 93.600],
  ["M9", 193.540, 99.600],
  ["M9", 193.540, 105.600],
  ["M9", 201.540, 133.600],
  ["M9", 201.540, 139.600],
  ["M9", 201.540, 145.600],
  ["M9", 193.540, 133.600],
  ["M9", 193.540, 139.600],
  ["M9", 193.540, 145.600],
  ["M9", 241.540, 13.600],
  ["M9", 241.540, 19.600],
  ["M9", 241.540, 25.600],
  ["M9", 233.540, 13.600],
  ["M9", 233.540, 19.600],
  ["M9", 233.540, 25.600],
  ["M9", 241.540, 53.600],
  ["M9", 241.540, 59.600],
  ["M9", 241.540, 65.600],
  ["M9", 233.540, 53.600],
  ["M9", 233.540, 59.600],
  ["M9", 233.540, 65.600],
  ["M9", 241.540, 93.600],
  ["M9", 241.540, 99.600],
  ["M9", 241.540, 105.600],
  ["M9", 233.540, 93.600],
  ["M9", 233.540, 99.600],
  ["M9", 233.540, 105.600],
  ["M9", 241.540, 133.600],
  ["M9", 241.540, 139.600],
  ["M9", 241.540, 145.600],
  ["M9", 233.540, 133.600],
  ["M9", 233.540, 139.600],
  ["M9", 233.540, 145.600],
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
scheme = "qualified"
from = ["u_regs.read_data"]
to = ["u_regs.reg_rdata"]
reason = "the core holds the read word from before done until the next request, and the port register takes it only in the cycle in which the synchronized done sets reg_ack"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_wdata", "u_regs.held_word", "u_regs.held_write"]
reason = "address, write data and write flag are held from the request until the acknowledge, and the core reads them only after the synchronized request"

[[crossing]]
scheme = "static"
from = ["u_reset.regs_port_rst_n"]
to = ["scan_out"]
reason = "scan_out[20] ends the reg_clk scan chain and carries data only in scan shift"
