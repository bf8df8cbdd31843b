read_db $::env(UTILIZATION_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# cells, taps and macros over the core, with filler and decap cells left out
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "cells %.0f um2, macros %.0f um2, core %.0f um2" $cell_area $macro_area $core_area]

set low $::env(UTILIZATION_MIN_PCT)
set high $::env(UTILIZATION_MAX_PCT)
set ok [expr {$utilization >= $low && $utilization <= $high}]
puts [format "%s utilization %.1f%% of the core in %s, limits %s%% to %s%%" [expr {$ok ? "PASS" : "FAIL"}] $utilization \
  [file tail $::env(UTILIZATION_DB)] $low $high]
puts "checked utilization: [expr {!$ok}] failed"
if {!$ok} {
  exit 1
}
