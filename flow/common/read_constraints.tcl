# The stage reads the project's constraints again rather than the copy that the previous stage wrote, so an
# edit to the SDC takes effect from the stage on. Once the tree is built the copy is kept: reading the file
# again would replace port delays that carry a reference pin, which OpenSTA cannot do safely.
set built 0
foreach clock [all_clocks] {
  if {[get_property $clock is_propagated]} {
    set built 1
  }
}
if {!$built} {
  read_sdc $::env(TLR_SDC_FILE)
}
