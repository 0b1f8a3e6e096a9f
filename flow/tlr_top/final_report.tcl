# the platform gives M8 and M9 no resistance, which stops the final report's drop analysis
# of the straps there; the values are the extraction rules' (kohm per um)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The stock report then deletes every routing obstruction before writing the DEF, and stops on
# the ones that the tool itself reserves (ODB-1111). Those are kept.
if {[info commands ::odb::dbObstruction_destroy_all] eq ""} {
  rename ::odb::dbObstruction_destroy ::odb::dbObstruction_destroy_all
  proc ::odb::dbObstruction_destroy {obstruction} {
    if {![$obstruction isSystemReserved]} {
      ::odb::dbObstruction_destroy_all $obstruction
    }
  }
}
