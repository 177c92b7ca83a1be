# bus registers stay in the band of the bus pins
set inside 0
set registers 0
foreach inst [$block getInsts] {
  if {[string match $bus_register_pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
    incr registers
    lassign [box_um [$inst getBBox]] lx ly ux uy
    if {$ly >= $band_low - $bus_band_slack} {
      incr inside
    }
  }
}
check bus_registers [expr {$registers > 0 && $inside == $registers}] \
  "$inside of $registers bus registers at or above [format %.2f [expr {$band_low - $bus_band_slack}]] um"
