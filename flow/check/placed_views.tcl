# The placement estimate uses the platform's layer RC, which has no corner, so both corners get the same file.
set out_dir $::env(OUT_DIR)
set level $::env(LEVEL)
if {![file readable $::env(ODB)]} {
  puts "FAIL: missing database '$::env(ODB)'"
  exit 1
}
read_db $::env(ODB)
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach path [glob $::env(LIB_DIR)/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      read_liberty $path
    }
  }
}
foreach macro {fakeram7_128x64 fakeregfile_64x64 fakeram_256x128 fakeram7_256x32} {
  read_liberty $::env(LIB_DIR)/$macro.lib
}

file mkdir $out_dir/$level
write_verilog $out_dir/$level.v
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $out_dir/$level/SS.spef
file copy -force $out_dir/$level/SS.spef $out_dir/$level/FF.spef
