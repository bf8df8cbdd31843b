# Ideal clocks put a gated register's clock pin at the same time as its gate's clock pin. On the built tree
# the register is later by the gate's delay, which every path from a gated register loses, so the delay is
# set as latency on those pins until the tree exists and taken off again once it does.
set gated_pins {}
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  set net [get_nets -quiet -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      lappend gated_pins $pin
    }
  }
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  if {[llength $gated_pins]} {
    unset_clock_latency $gated_pins
  }
  utl::info FLW 940 "gate latency taken off [llength $gated_pins] gated register clock pins"
} else {
  if {[llength $gated_pins]} {
    set_clock_latency $::env(CLOCK_GATE_LATENCY_PS) $gated_pins
  }
  utl::info FLW 941 "[llength $gated_pins] gated register clock pins $::env(CLOCK_GATE_LATENCY_PS) ps late"
}
