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

# table in use, kohm/um and fF/um as reported
with_output_to_variable report { report_layer_rc }
foreach line [split $report \n] {
  if {[regexp {^\s*(M\d)\s*\|\s*(\S+)\s*\|\s*(\S+)} $line -> layer resistance capacitance]} {
    dict set in_use $layer [list [expr {$resistance * 1e3}] [expr {$capacitance * 1e-15}]]
  }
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
    [rsz::sum_parasitic_network_resist $net] [$net wire_capacitance [sta::cmd_scene] max]]
}
puts "nets [llength $nets] routed"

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
set resistance [fit_layers $nets resistance $fixed_resistance]
set capacitance [fit_layers $nets capacitance $fixed_capacitance]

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
  [net_error $nets $old_resistance resistance] [net_error $nets $resistance resistance] \
  [net_error $nets $old_capacitance capacitance] [net_error $nets $capacitance capacitance]]

# the table, in the library's units
set table [open $::env(RC_TABLE) w]
puts $table "# fit by scripts/rc_table.tcl to the extraction of [file tail $::env(RC_DB)] ([llength $nets] nets)"
if {[llength $kept]} {
  puts $table "# [join [lsort -unique $kept] {, }] keep the earlier table's values, as too little wire was routed on them to fit"
}
foreach layer $metals {
  puts $table [format "set_layer_rc -layer %s -resistance %.5e -capacitance %.5e" $layer \
    [sta::resistance_sta_ui [dict get $resistance $layer]] [sta::capacitance_sta_ui [dict get $capacitance $layer]]]
}
foreach type {signal clock} {
  lassign [fit_wire $nets $type] wire_resistance wire_capacitance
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
