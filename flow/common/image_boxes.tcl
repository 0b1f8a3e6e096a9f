# instance boxes of a placed database for image.py: unit, x0, y0, x1, y1 in database units
read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set stream [open $::env(IMAGE_BOXES) w]
set die [$block getDieArea]
puts $stream "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set unit macro
  } elseif {[$master getType] ne "CORE"} {
    continue
  } elseif {![regexp {^(u_[a-z_]+)/} [$inst getName] -> unit]} {
    set unit top
  }
  set box [$inst getBBox]
  puts $stream "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $stream
