# The tree builder balances the clock gates against the free registers only coarsely, and run 10 clocked
# the free registers of the miss entries up to 130 ps before the latest gated ones. Registers that arrive
# more than CLOCK_BALANCE_PS before the latest get a buffer of their own in front of their leaf, in up to
# three rounds, each timed again on the estimated wires.
set block [ord::get_db_block]
set corner [lindex $::env(CORNERS) 0]
set balance_cell $::env(CLOCK_BALANCE_CELL)
set count 0

proc hold_back {net pins name} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin [get_pins $pin]] getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / 1000.0}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / 1000.0}]
  insert_buffer -net [get_nets $net] -load_pins [get_pins $pins] -buffer_cell $::env(CLOCK_BALANCE_CELL) \
    -location [list $x $y] -buffer_name $name -net_name clknet_$name
  set net [[sta::sta_to_db_pin [get_pins [lindex $pins 0]]] getNet]
  $net setSigType CLOCK
  return [$net getName]
}

for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set arrivals [register_arrivals core_clk $corner]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set floor [expr {$latest - $::env(CLOCK_BALANCE_PS)}]

  # early registers by the tree net that feeds them
  set early {}
  dict for {pin arrival} $arrivals {
    if {$arrival < $floor} {
      dict lappend early [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
    }
  }
  utl::info FLW 930 [format "round %d: latest register at %.1f ps, %d registers on %d nets before %.1f ps" \
    $round $latest [llength [concat {*}[dict values $early]]] [dict size $early] $floor]
  if {![dict size $early]} {
    break
  }
  dict for {net pins} $early {
    hold_back $net $pins clkbalance_$count
    incr count
  }
  detailed_placement
}
utl::info FLW 931 "$count clock balance buffers added"

# Port registers are clocked within CLOCK_PORT_EARLY_PS before and CLOCK_PORT_LATE_PS after the registers'
# mean, on the estimated wires. The window leans late because routed arrivals of port registers came out up
# to 11 ps earlier against the mean than estimated, and up to 4 ps later (run 11, nine in ten of them).
set ports [port_registers core_clk]
set port_early $::env(CLOCK_PORT_EARLY_PS)
set port_late $::env(CLOCK_PORT_LATE_PS)
set reach [expr {$::env(CLOCK_PORT_REACH_UM) * 1000}]
utl::info FLW 932 [format "%d port registers: %d capture from inputs, %d launch to outputs, %d both" [dict size $ports] \
  [llength [lsearch -all [dict values $ports] capture]] [llength [lsearch -all [dict values $ports] launch]] \
  [llength [lsearch -all [dict values $ports] both]]]

# A free leaf is a net that only buffers separate from the clock port. Its registers may change leaves.
proc free_leaf {net} {
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_buffer]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 1
}

# register places, and the free leaf of each register that has one
set places {}
set free {}
set leaves {}
foreach pin [dict keys [register_arrivals core_clk $corner]] {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  dict set places $pin [[$iterm getInst] getLocation]
  set net [$iterm getNet]
  if {![dict exists $leaves [$net getName]]} {
    dict set leaves [$net getName] [free_leaf $net]
  }
  if {[dict get $leaves [$net getName]]} {
    dict set free $pin [$net getName]
  }
}

set moved 0
set held 0
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set arrivals [register_arrivals core_clk $corner]
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set low [expr {$mean - $port_early}]
  set high [expr {$mean + $port_late}]
  set target [expr {($low + $high) / 2}]
  set outside {}
  dict for {pin role} $ports {
    set arrival [dict get $arrivals $pin]
    if {$arrival < $low || $arrival > $high} {
      lappend outside $pin
    }
  }
  utl::info FLW 933 [format "port round %d: mean %.1f ps, window %.1f to %.1f ps, %d port registers outside" \
    $round $mean $low $high [llength $outside]]
  if {![llength $outside]} {
    break
  }

  # A free port register joins the nearby free leaf whose registers arrive nearest the middle of the window.
  # A gated one takes its clock gate along, which shifts the gate's other registers alike. Each leaf takes at
  # most two more sinks, so that its own registers keep their arrival.
  set early {}
  set taken {}
  set movers {}
  set gates {}
  foreach pin $outside {
    if {[dict exists $free $pin]} {
      lappend movers [list $pin [list $pin]]
      continue
    }
    set driver [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getFirstOutput]
    set gate_clock [expr {$driver eq "NULL" ? "NULL" : [[$driver getInst] findITerm CLK]}]
    if {$gate_clock ne "NULL" && [free_leaf [$gate_clock getNet]]} {
      dict lappend gates [[$driver getInst] getName]/CLK $pin
    } elseif {[dict get $arrivals $pin] < $low} {
      dict lappend early [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
    } else {
      utl::warn FLW 935 [format "%s at %.1f ps is late and on no free leaf or clock gate" $pin [dict get $arrivals $pin]]
    }
  }
  dict for {clock_pin pins} $gates {
    lappend movers [list $clock_pin $pins]
  }

  foreach mover $movers {
    lassign $mover sink pins
    set arrival [expr {[tcl::mathop::+ {*}[lmap pin $pins {dict get $arrivals $pin}]] / [llength $pins]}]
    set iterm [sta::sta_to_db_pin [get_pins $sink]]
    set here [clock_arrival [get_pins $sink] core_clk $corner]
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    dict for {other net} $free {
      if {[dict exists $ports $other] || ([dict exists $taken $net] && [dict get $taken $net] >= 2)} {
        continue
      }
      lassign [dict get $places $other] other_x other_y
      if {abs($other_x - $x) + abs($other_y - $y) > $reach} {
        continue
      }
      set estimate [expr {$arrival + [dict get $arrivals $other] - $here}]
      if {$estimate < $low + 2 || $estimate > $high - 2} {
        continue
      }
      set error [expr {abs($estimate - $target)}]
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $net $estimate]
      }
    }
    if {$best ne ""} {
      lassign $best error net estimate
      set old [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect [$block findNet $net]
      if {$sink in $pins} {
        dict set free $sink $net
      }
      dict incr taken $net
      incr moved
      utl::info FLW 934 [format "%s from %s to %s: %d port registers from %.1f to about %.1f ps" $sink $old $net \
        [llength $pins] $arrival $estimate]
    } elseif {$arrival < $low} {
      dict lappend early [get_full_name [get_nets -of_objects [get_pins [lindex $pins 0]]]] {*}$pins
    } else {
      utl::warn FLW 935 [format "%s at %.1f ps is late and has no earlier leaf within reach" $sink $arrival]
    }
  }
  estimate_parasitics -placement

  # early port registers with no leaf in reach get a buffer of their own
  dict for {net pins} $early {
    set net [hold_back $net $pins clkport_$held]
    foreach pin $pins {
      if {[dict exists $free $pin]} {
        dict set free $pin $net
      }
    }
    incr held
  }
  if {[dict size $early]} {
    detailed_placement
  }
}
utl::info FLW 936 "$moved port registers moved to another leaf, $held port buffers added"
