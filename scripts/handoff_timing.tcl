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
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[has_signal_pins $master] && ![has_liberty_cell $master]} {
    lappend missing [$master getName]
  }
  if {[$master isBlock]} {
    dict set macros [$inst getName] 1
  }
}
set missing [lsort -unique $missing]
if {[llength $missing]} {
  error "corner $::env(CORNERS) has no timing view of [llength $missing] cells: [lrange $missing 0 9]"
}

read_spef $::env(HANDOFF_SPEF)

# constraints without drivers, loads and port budgets
# write_timing_model counts a port's driving cell into that port's arcs, and the clock port's into every
# arc, while the level above adds its own driver again. It sets the output loads aside, but the delays
# keep a load read after the parasitics until these are read again, so the output tables counted it twice
# (21 ps on seg_tag[7] at SS). Port budgets are set aside by the model writer anyway, and the flat figures
# below count from the clock edge at the port.
set held {set_driving_cell set_load set_input_delay set_output_delay}
foreach command $held {
  rename $command sdc_$command
  proc $command {args} {}
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
foreach command $held {
  rename $command {}
  rename sdc_$command $command
}
set_propagated_clock [all_clocks]

write_timing_model -library_name [file rootname [file tail $model]] -cell_name mrt $model

# output tables along the pin's own wire
# The model writer tabulates each output by the load on the block's output driver, while the level above
# reads the table at the load outside the pin alone. That leaves out the wire from the driver to the pin,
# up to 22 fF in run 11, and 71 ps at SS on scan_out[1], which a flop drives without a buffer. Each table
# is read again at its load plus the pin's own net capacitance, which the model gives as the pin's
# capacitance, and extended linearly past its last load. The wire's resistance stays unmodelled.
proc at_load {loads values load} {
  set last [expr {[llength $loads] - 2}]
  for {set i 0} {$i < $last && [lindex $loads $i+1] < $load} {incr i} {}
  lassign [lrange $loads $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set channel [open $model]
set lines [split [read $channel] \n]
close $channel
set direction ""
set own 0
set loads {}
set shifted 0
set output {}
foreach line $lines {
  if {[regexp {^\s*pin\(} $line]} {
    set direction ""
    set own 0
  } elseif {[regexp {^\s*direction : (\S+);} $line -> direction]} {
  } elseif {[regexp {^\s*capacitance : (\S+);} $line -> own]} {
  } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> text]} {
    set loads [split [string map {" " ""} $text] ,]
  } elseif {$direction eq "output" && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head text tail]} {
    set values [split [string map {" " ""} $text] ,]
    if {[llength $values] != [llength $loads] || [llength $loads] < 2} {
      error "output table of [llength $values] values on [llength $loads] loads in $model"
    }
    set moved {}
    foreach load $loads {
      lappend moved [format %.5f [at_load $loads $values [expr {$load + $own}]]]
    }
    set line "$head[join $moved ,]$tail"
    incr shifted
  }
  lappend output $line
}
if {!$shifted} {
  error "$model has no output table"
}
set channel [open $model w]
puts -nonewline $channel [join $output \n]
close $channel

# flat figures of the same paths
# The model is written without derates or uncertainty, and the flat timing drops them too. The outputs
# take the load at which the check reads the model's tables. The model gives each reset input a clocked
# arc (the recovery check of its synchronizer), so its max-delay bound is set aside.
unset_timing_derate
unset_clock_uncertainty -setup -hold [all_clocks]
foreach port {core_rst_n reg_rst_n} {
  unset_path_exceptions -setup -from [get_ports $port]
}

# Paths between the clocks are left out, so that the slack at a port holds only its own clock's paths.
# The bound on a crossing would otherwise set the setup figure of a port that reaches both clocks, as
# scan_en does in shift.
foreach from [all_clocks] {
  foreach to [all_clocks] {
    if {[get_name $from] ne [get_name $to]} {
      set_false_path -from $from -to $to
    }
  }
}

set load $::env(HANDOFF_CHECK_LOAD)
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_load $load $outputs
read_spef $::env(HANDOFF_SPEF)

proc macro_on {pins} {
  foreach pin $pins {
    if {[dict exists $::macros [get_full_name [$pin instance]]]} {
      return 1
    }
  }
  return 0
}

# a slack as offset + sign * slack, in ps, or - where no path is timed
proc figure {port property offset sign} {
  set slack [get_property $port $property]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return -
  }
  return [format %.3f [expr {$offset + $sign * $slack}]]
}

set channel [open $::env(HANDOFF_FLAT) w]
puts $channel "corner $::env(CORNERS) load $load"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs

  # setup = period - setup slack, hold = - hold slack, with every budget at zero
  foreach port $inputs {
    set pin [sta::get_port_pin $port]
    if {[sta::pin_case_logic_value $pin] in {0 1}} {
      puts $channel "constant [get_name $port]"
      continue
    }
    # A port that reaches no endpoint reads a slack of 0, not infinity, in the first pass.
    set ends [get_fanout -from $port -flat -endpoints_only]
    if {![llength $ends]} {
      puts $channel "untimed [get_name $port]"
      continue
    }
    set line "input [get_name $port] $name"
    foreach property {slack_max_rise slack_max_fall} {
      append line " [figure $port $property $period -1]"
    }
    foreach property {slack_min_rise slack_min_fall} {
      append line " [figure $port $property 0 -1]"
    }
    append line " [macro_on $ends]"
    puts $channel $line
  }

  # latest and earliest arrival at each output, counted from the launching edge
  foreach port $outputs {
    set starts [get_fanin -to $port -flat -startpoints_only]
    if {![llength $starts]} {
      puts $channel "untimed [get_name $port]"
      continue
    }
    set line "output [get_name $port] $name"
    foreach property {slack_max_rise slack_max_fall} {
      append line " [figure $port $property $period -1]"
    }
    foreach property {slack_min_rise slack_min_fall} {
      append line " [figure $port $property 0 1]"
    }
    append line " [macro_on $starts]"
    puts $channel $line
  }

  unset_input_delay -clock $clock $inputs
  unset_output_delay -clock $clock $outputs
}
close $channel
