source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DB)
set model $::env(HANDOFF_LIB)

# With a second corner loaded, the model takes the slow corner's clock-to-output at every corner.
if {[llength $::env(CORNERS)] != 1} {
  error "load one corner for each timing model, not $::env(CORNERS)"
}

# every cell with a signal pin has a view at this corner
set missing {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[has_signal_pins $master] && ![has_liberty_cell $master]} {
    lappend missing [$master getName]
  }
}
set missing [lsort -unique $missing]
if {[llength $missing]} {
  error "corner $::env(CORNERS) has no timing view of [llength $missing] cells: [lrange $missing 0 9]"
}

read_spef $::env(HANDOFF_SPEF)

# The clock ports get no driving cell, because the model would count its delay into every arc.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  if {![llength [all_clocks]]} {
    error "set_driving_cell comes before the clocks are created, so the clock ports can't be left out"
  }
  set data_ports [all_inputs -no_clocks]
  set ports {}
  foreach port [get_ports [lindex $args end]] {
    if {$port in $data_ports} {
      lappend ports $port
    }
  }
  if {[llength $ports]} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

set_propagated_clock [all_clocks]
write_timing_model -library_name [file rootname [file tail $model]] -cell_name mrt $model
