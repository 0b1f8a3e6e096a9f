# The triangle port faces the rasterizer across the west edge (lower third). Everything else, clock
# included, comes from the top across the north edge, and the read and mask responses sit over the
# decoder region.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set lower_third [expr {int(double([$die dy]) / $dbu / 3.0)}]
set decoder [lindex [[$block findRegion decoder] getBoundaries] 0]
set response_west [expr {int(double([$decoder xMin]) / $dbu)}]
set response_east [expr {int(double([$decoder xMax]) / $dbu)}]

set triangle_pins {}
set response_pins {}
set north_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[regexp {^tri_} $name]} {
    lappend triangle_pins $name
  } elseif {[regexp {^(rsp|msk)_} $name]} {
    lappend response_pins $name
  } else {
    lappend north_pins $name
  }
}

set_io_pin_constraint -pin_names $triangle_pins -region left:0-$lower_third
set_io_pin_constraint -pin_names $response_pins -region top:$response_west-$response_east
set_io_pin_constraint -pin_names $north_pins -region top:*
