source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RC_DB)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set tech [ord::get_db_tech]
set metals {M1 M2 M3 M4 M5 M6 M7}
set vias {V1 V2 V3 V4 V5 V6 V7 V8}

# The global router's view of each net, from a database with global routes: the length per metal as the
# estimate builds it, with the wires from the pins to the grid, and the resistance of the vias it lays. Each
# length is read as the capacitance of a table that gives one layer 1 fF/um and the others nothing.
if {[env_var_exists_and_non_empty RC_GRT_VIEW_OUT]} {
  if {![grt::have_routes]} {
    error "$::env(RC_DB) holds no global routes"
  }
  set nets [lmap net [get_nets *] {
    expr {[[sta::sta_to_db_net $net] getSigType] in {SIGNAL CLOCK} ? $net : [continue]}
  }]
  set lengths {}
  foreach layer $metals {
    foreach metal $metals {
      set_layer_rc -layer $metal -resistance 1e-10 -capacitance [expr {$metal eq $layer ? 1.0 : 1e-10}]
    }
    estimate_parasitics -global_routing
    foreach net $nets {
      dict lappend lengths [get_full_name $net] [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]
    }
  }

  # via resistance alone, summed from the estimate's own networks
  foreach metal $metals {
    set_layer_rc -layer $metal -resistance 1e-10 -capacitance 1e-10
  }
  set spef [exec mktemp --suffix .spef]
  estimate_parasitics -global_routing -spef_file $spef
  set stream [open $spef]
  set section ""
  set scale 1.0
  set via_resistance {}
  while {[gets $stream line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "*R_UNIT"} {
      set scale [expr {[lindex $fields 1] * ([lindex $fields 2] eq "KOHM" ? 1e3 : 1.0)}]
    } elseif {[lindex $fields 0] eq "*D_NET"} {
      set name [string map {\\ {}} [lindex $fields 1]]
      dict set via_resistance $name 0.0
    } elseif {[string match {\**} [lindex $fields 0]]} {
      set section [lindex $fields 0]
    } elseif {$section eq "*RES" && [llength $fields] == 4} {
      dict set via_resistance $name [expr {[dict get $via_resistance $name] + $scale * [lindex $fields 3]}]
    }
  }
  close $stream
  file delete $spef

  set stream [open $::env(RC_GRT_VIEW_OUT) w]
  set written 0
  dict for {name values} $lengths {
    if {[dict exists $via_resistance $name]} {
      puts $stream [list $name $values [dict get $via_resistance $name]]
      incr written
    }
  }
  close $stream
  if {!$written} {
    error "no global route estimated"
  }
  puts "global route view of $written nets written to $::env(RC_GRT_VIEW_OUT)"
  exit
}

# table in use, kohm/um and fF/um as reported
with_output_to_variable report { report_layer_rc }
foreach line [split $report \n] {
  if {[regexp {^\s*(M\d)\s*\|\s*(\S+)\s*\|\s*(\S+)} $line -> layer resistance capacitance]} {
    dict set in_use $layer [list [expr {$resistance * 1e3}] [expr {$capacitance * 1e-15}]]
  }
}

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  error "$::env(RC_DB) holds no detailed routes"
}

# extraction, read back so that the timer holds each net's network
# Vias are extracted at the cut layers' resistance set above, which is kept in the new table.
source scripts/extracted.tcl

# routed length per metal and cuts per via layer of every signal and clock net
set index {}
set position 0
foreach layer [$tech getLayers] {
  dict set index [$layer getName] $position
  incr position
}
set nets {}
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ni {SIGNAL CLOCK} || [$db_net getWire] eq "NULL"} {
    continue
  }
  set lengths [drt::route_layer_lengths [$db_net getWire]]
  set metal_lengths {}
  foreach layer $metals {
    lappend metal_lengths [ord::dbu_to_microns [lindex $lengths [dict get $index $layer]]]
  }
  if {[tcl::mathop::+ {*}$metal_lengths] == 0} {
    continue
  }
  set via_resistance 0.0
  foreach layer $vias {
    set cuts [lindex $lengths [dict get $index $layer]]
    set via_resistance [expr {$via_resistance + $cuts * [[$tech findLayer $layer] getResistance]}]
  }
  lappend nets [list [string tolower [$db_net getSigType]] $metal_lengths $via_resistance \
    [rsz::sum_parasitic_network_resist $net] [$net wire_capacitance [sta::cmd_scene] max] [get_full_name $net]]
}
puts "nets [llength $nets] routed"
if {![llength $nets]} {
  error "$::env(RC_DB) holds no routed signal net"
}

# The table serves the timing of the worst setup paths, so the fit takes only the nets that those paths of
# the extracted result cross (RC_PATHS, as the correlation check writes them). The clock tree's estimate
# stays fitted on every clock net.
set all_nets $nets
if {[env_var_exists_and_non_empty RC_PATHS]} {
  set on_paths {}
  set stream [open $::env(RC_PATHS)]
  while {[gets $stream row] >= 0} {
    foreach pin [lindex $row 2] {
      set name [lindex $pin 0]
      set pin [get_pins -quiet $name]
      if {[llength $pin]} {
        set net [get_nets -of_objects $pin]
      } elseif {[llength [get_ports -quiet $name]]} {
        set net [[[[ord::get_db_block] findBTerm $name] getNet] getName]
      } else {
        error "$name of $::env(RC_PATHS) is not in $::env(RC_DB)"
      }
      dict set on_paths [get_full_name [get_nets $net]] 1
    }
  }
  close $stream
  set nets [lmap net $nets { expr {[dict exists $on_paths [lindex $net 5]] ? $net : [continue]} }]
  puts "nets [llength $nets] on the paths of $::env(RC_PATHS)"
  if {[llength $nets] < 100} {
    error "too few nets on the paths of $::env(RC_PATHS) to fit"
  }
}

# least squares without intercept, by the normal equations
proc solve {matrix vector} {
  set size [llength $vector]
  for {set i 0} {$i < $size} {incr i} {
    lset matrix $i [concat [lindex $matrix $i] [lindex $vector $i]]
  }
  for {set column 0} {$column < $size} {incr column} {
    set pivot $column
    for {set row $column} {$row < $size} {incr row} {
      if {abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column])} {
        set pivot $row
      }
    }
    set swap [lindex $matrix $pivot]
    lset matrix $pivot [lindex $matrix $column]
    lset matrix $column $swap
    set top [lindex $matrix $column $column]
    for {set row 0} {$row < $size} {incr row} {
      if {$row == $column} {
        continue
      }
      set factor [expr {[lindex $matrix $row $column] / $top}]
      for {set k $column} {$k <= $size} {incr k} {
        lset matrix $row $k [expr {[lindex $matrix $row $k] - $factor * [lindex $matrix $column $k]}]
      }
    }
  }
  set result {}
  for {set i 0} {$i < $size} {incr i} {
    lappend result [expr {[lindex $matrix $i $size] / [lindex $matrix $i $i]}]
  }
  return $result
}

# Layers with little length, or whose fit comes out at zero or below, keep the value in use and are taken
# out of the fit one at a time, because their column is poorly conditioned by the few pin-access wires.
proc fit_layers {nets quantity fixed} {
  upvar metals metals
  while 1 {
    set free {}
    foreach layer $metals {
      if {![dict exists $fixed $layer]} {
        lappend free $layer
      }
    }
    if {![llength $free]} {
      return $fixed
    }
    set columns [lmap layer $free { lsearch $metals $layer }]
    set size [llength $columns]
    set matrix [lrepeat $size [lrepeat $size 0.0]]
    set vector [lrepeat $size 0.0]
    foreach net $nets {
      lassign $net type lengths via_resistance resistance capacitance
      set target [expr {$quantity eq "resistance" ? $resistance - $via_resistance : $capacitance}]
      dict for {layer value} $fixed {
        set target [expr {$target - $value * [lindex $lengths [lsearch $metals $layer]]}]
      }
      set row [lmap column $columns { lindex $lengths $column }]
      for {set i 0} {$i < $size} {incr i} {
        set x [lindex $row $i]
        if {$x == 0} {
          continue
        }
        lset vector $i [expr {[lindex $vector $i] + $x * $target}]
        for {set j 0} {$j < $size} {incr j} {
          lset matrix $i $j [expr {[lindex $matrix $i $j] + $x * [lindex $row $j]}]
        }
      }
    }
    set values [solve $matrix $vector]
    set lowest [lindex [lsort -real -index 1 [lmap layer $free value $values { list $layer $value }]] 0]
    if {[lindex $lowest 1] > 0} {
      return [dict merge $fixed [dict create {*}[concat {*}[lmap layer $free value $values { list $layer $value }]]]]
    }
    upvar in_use in_use kept kept
    lappend kept [lindex $lowest 0]
    dict set fixed [lindex $lowest 0] [lindex [dict get $in_use [lindex $lowest 0]] [expr {$quantity eq "capacitance"}]]
    puts "$quantity of [lindex $lowest 0] fit at [lindex $lowest 1], value in use kept"
  }
}

set total_lengths [lrepeat [llength $metals] 0.0]
foreach net $nets {
  set total_lengths [lmap total $total_lengths length [lindex $net 1] { expr {$total + $length} }]
}
set total [tcl::mathop::+ {*}$total_lengths]
set fixed_resistance {}
set fixed_capacitance {}
set kept {}
foreach layer $metals length $total_lengths {
  puts [format "%s %9.0f um %5.1f%%" $layer $length [expr {100.0 * $length / $total}]]
  if {$length < 0.005 * $total} {
    dict set fixed_resistance $layer [lindex [dict get $in_use $layer] 0]
    dict set fixed_capacitance $layer [lindex [dict get $in_use $layer] 1]
    lappend kept $layer
    puts "$layer under 0.5% of the routed length, values in use kept"
  }
}
set routed_resistance [fit_layers $nets resistance $fixed_resistance]
set capacitance [fit_layers $nets capacitance $fixed_capacitance]

# The global router lays fewer vias than the detailed router and runs its pins to the grid on M2, so the
# table's metal resistance is fitted to the extracted resistance on the global router's own lengths, less
# the vias it lays. Capacitance keeps the fit to the routed lengths, which carry no via term.
set resistance $routed_resistance
set grt_nets {}
if {[env_var_exists_and_non_empty RC_GRT_VIEW]} {
  set view {}
  set stream [open $::env(RC_GRT_VIEW)]
  while {[gets $stream row] >= 0} {
    dict set view [lindex $row 0] [lrange $row 1 2]
  }
  close $stream
  foreach net $nets {
    lassign $net type lengths via_resistance extracted_resistance extracted_capacitance name
    if {[dict exists $view $name]} {
      lassign [dict get $view $name] grt_lengths grt_via_resistance
      lappend grt_nets [list $type $grt_lengths $grt_via_resistance $extracted_resistance $extracted_capacitance $name]
    }
  }
  puts "nets [llength $grt_nets] with a global route"
  if {[llength $grt_nets] < [llength $nets] / 2} {
    error "$::env(RC_GRT_VIEW) covers [llength $grt_nets] of [llength $nets] routed nets"
  }
  set resistance [fit_layers $grt_nets resistance $fixed_resistance]
}

# one value for all layers, by net type, for the placement estimate
proc fit_wire {nets type} {
  set length_squares 0.0
  set resistance 0.0
  set capacitance 0.0
  foreach net $nets {
    if {[lindex $net 0] ne $type} {
      continue
    }
    set length [tcl::mathop::+ {*}[lindex $net 1]]
    set length_squares [expr {$length_squares + $length * $length}]
    set resistance [expr {$resistance + $length * [lindex $net 3]}]
    set capacitance [expr {$capacitance + $length * [lindex $net 4]}]
  }
  if {$length_squares == 0} {
    error "no routed $type net"
  }
  return [list [expr {$resistance / $length_squares}] [expr {$capacitance / $length_squares}]]
}

# net wire R and C against extraction, with the table in use and with the fit
proc net_error {nets table quantity} {
  upvar metals metals
  set errors {}
  foreach net $nets {
    lassign $net type lengths via_resistance resistance capacitance
    set extracted [expr {$quantity eq "resistance" ? $resistance : $capacitance}]
    if {$extracted <= 0} {
      continue
    }
    set estimate [expr {$quantity eq "resistance" ? $via_resistance : 0.0}]
    foreach layer $metals length $lengths {
      set estimate [expr {$estimate + $length * [dict get $table $layer]}]
    }
    lappend errors [expr {abs($estimate - $extracted) / $extracted}]
  }
  set errors [lsort -real $errors]
  return [expr {100.0 * [lindex $errors [expr {[llength $errors] / 2}]]}]
}

set old_resistance [dict map {layer values} $in_use { lindex $values 0 }]
set old_capacitance [dict map {layer values} $in_use { lindex $values 1 }]
puts [format "median net error against extraction: R %.1f%% in use, %.1f%% fit; C %.1f%% in use, %.1f%% fit" \
  [net_error $nets $old_resistance resistance] [net_error $nets $routed_resistance resistance] \
  [net_error $nets $old_capacitance capacitance] [net_error $nets $capacitance capacitance]]
if {[llength $grt_nets]} {
  puts [format "median net error on the global route: R %.1f%% in use, %.1f%% routed fit, %.1f%% table; C %.1f%% in use, %.1f%% table" \
    [net_error $grt_nets $old_resistance resistance] [net_error $grt_nets $routed_resistance resistance] \
    [net_error $grt_nets $resistance resistance] [net_error $grt_nets $old_capacitance capacitance] \
    [net_error $grt_nets $capacitance capacitance]]
}

# error by layer, on nets with nine tenths of at least 2 um of wire on that layer, as median and 10% to 90%
proc layer_errors {nets table quantity layer} {
  upvar metals metals
  set position [lsearch $metals $layer]
  set errors {}
  foreach net $nets {
    lassign $net type lengths via_resistance resistance capacitance
    set total [tcl::mathop::+ {*}$lengths]
    if {$total < 2.0 || [lindex $lengths $position] < 0.9 * $total} {
      continue
    }
    set extracted [expr {$quantity eq "resistance" ? $resistance : $capacitance}]
    set estimate [expr {$quantity eq "resistance" ? $via_resistance : 0.0}]
    foreach length $lengths value [lmap metal $metals { dict get $table $metal }] {
      set estimate [expr {$estimate + $length * $value}]
    }
    lappend errors [expr {100.0 * ($estimate - $extracted) / $extracted}]
  }
  set count [llength $errors]
  if {$count < 10} {
    return [format "%5d nets" $count]
  }
  set errors [lsort -real $errors]
  return [format "%5d nets %+6.1f%% (%+6.1f%% to %+6.1f%%)" $count [lindex $errors [expr {$count / 2}]] \
    [lindex $errors [expr {$count / 10}]] [lindex $errors [expr {$count * 9 / 10}]]]
}
foreach layer $metals {
  puts "$layer R routed fit [layer_errors $nets $routed_resistance resistance $layer], C fit [layer_errors $nets $capacitance capacitance $layer]"
}

# error by net length, where the short nets set the median
foreach {low high} {0 1 1 2 2 5 5 20 20 100 100 1e9} {
  set selected [lmap net $nets { expr {[tcl::mathop::+ {*}[lindex $net 1]] >= $low && [tcl::mathop::+ {*}[lindex $net 1]] < $high ? $net : [continue]} }]
  if {[llength $selected]} {
    puts [format "nets of %g to %g um: %d, median C error %.1f%% in use, %.1f%% fit" $low $high [llength $selected] \
      [net_error $selected $old_capacitance capacitance] [net_error $selected $capacitance capacitance]]
  }
}

# the table, in the library's units
set table [open $::env(RC_TABLE) w]
puts $table "# fit by scripts/rc_table.tcl to the extraction of [file tail $::env(RC_DB)] ([llength $nets] nets)"
if {[env_var_exists_and_non_empty RC_PATHS]} {
  puts $table "# on the nets of its [exec wc -l < $::env(RC_PATHS)] worst setup paths"
}
if {[llength $grt_nets]} {
  puts $table "# metal resistance fit on the global routes of [llength $grt_nets] of them, with their vias"
}
if {[llength $kept]} {
  puts $table "# [join [lsort -unique $kept] {, }] keep the earlier table's values, as too little wire was routed on them to fit"
}
foreach layer $metals {
  puts $table [format "set_layer_rc -layer %s -resistance %.5e -capacitance %.5e" $layer \
    [sta::resistance_sta_ui [dict get $resistance $layer]] [sta::capacitance_sta_ui [dict get $capacitance $layer]]]
}
foreach type {signal clock} {
  lassign [fit_wire [expr {$type eq "clock" ? $all_nets : $nets}] $type] wire_resistance wire_capacitance
  puts $table [format "set_wire_rc -%s -resistance %.5e -capacitance %.5e" $type \
    [sta::resistance_sta_ui $wire_resistance] [sta::capacitance_sta_ui $wire_capacitance]]
}
foreach layer $vias {
  puts $table [format "set_layer_rc -via %s -resistance %.5e" $layer \
    [sta::resistance_sta_ui [[$tech findLayer $layer] getResistance]]]
}
close $table
puts [exec cat $::env(RC_TABLE)]
puts "checked rc table: written to $::env(RC_TABLE)"
