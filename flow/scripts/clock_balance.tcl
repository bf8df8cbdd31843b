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

# A trunk net drives tree buffers that fan out further. Macro clock buffers, which drive one pin, don't count.
proc trunk {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 2} {
      return 1
    }
  }
  return 0
}

proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# clock pins of the registers and of the clock gates before them
proc clock_pins {arrivals} {
  set pins {}
  foreach pin [dict keys $arrivals] {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    dict set pins $pin $iterm
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
      dict set pins [$gate getName]/CLK [$gate findITerm CLK]
    }
  }
  return $pins
}

# The tree builder can hang a register or clock gate on a trunk net, where run 12 clocked
# u_csr.u_core.read_valid from a buffer 112 um away at 111 ps of slew, or far from its leaf's driver (a
# fetch response clock gate 53 um away in run 13's first tree, whose registers then arrived last). Each sink
# on a trunk, or more than CLOCK_SINK_REACH_UM from its driver, moves to the leaf whose driver stands nearest.
estimate_parasitics -placement
set sinks [clock_pins [register_arrivals core_clk $corner]]
set leaf_drivers {}
set on_trunk {}
dict for {pin iterm} $sinks {
  set net [$iterm getNet]
  if {[dict exists $leaf_drivers [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {[trunk $net]} {
    lappend on_trunk $iterm
  } else {
    dict set leaf_drivers [$net getName] [[$driver getInst] getLocation]
  }
}
set sink_reach [expr {$::env(CLOCK_SINK_REACH_UM) * 1000}]
dict for {pin iterm} $sinks {
  set driver [[$iterm getNet] getFirstOutput]
  if {[dict exists $leaf_drivers [[$iterm getNet] getName]]
      && [distance [[$iterm getInst] getLocation] [[$driver getInst] getLocation]] > $sink_reach} {
    lappend on_trunk $iterm
  }
}
foreach iterm $on_trunk {
  set place [[$iterm getInst] getLocation]
  set best ""
  dict for {net driver} $leaf_drivers {
    set gap [distance $place $driver]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $net]
    }
  }
  set old [[$iterm getNet] getName]
  if {$old eq [lindex $best 1]} {
    continue
  }
  $iterm disconnect
  $iterm connect [$block findNet [lindex $best 1]]
  utl::info FLW 937 [format "%s/%s from %s to leaf %s, whose driver is %.1f um away" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] $old [lindex $best 1] [expr {[lindex $best 0] / 1000.0}]]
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
  if {[trunk $net]} {
    return 0
  }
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

# A leaf takes a new sink only within the reach of its driver that its farthest sink already has, so that
# the leaf's wire and slew stay as built.
proc within_span {name place} {
  global spans
  set block [ord::get_db_block]
  if {![dict exists $spans $name]} {
    set net [$block findNet $name]
    set driver [[[$net getFirstOutput] getInst] getLocation]
    set far 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set far [expr {max($far, [distance $driver [[$iterm getInst] getLocation]])}]
      }
    }
    dict set spans $name [list $driver $far]
  }
  lassign [dict get $spans $name] driver far
  expr {[distance $driver $place] <= $far + 5000}
}
set ::spans {}
set ::raised {}

# A late clock gate, or a late register, with no earlier leaf near it moves up to the net above its leaf
# where that net passes within its span, two at most on each net, since every sink there slows the leaves
# below it. Behind a gate, run 12 clocked the fetch response registers 52 ps after
# the mean, about the delay of a leaf buffer and the gate together. A buffer of its own from that net came
# out later still, since its wire on the net above ran to the far end of the leaf.
proc up_a_level {iterm} {
  global raised
  set leaf_driver [[$iterm getNet] getFirstOutput]
  if {$leaf_driver eq "NULL"} {
    return 0
  }
  set above [[[$leaf_driver getInst] findITerm A] getNet]
  if {$above eq "NULL" || ![trunk $above] || ![within_span [$above getName] [[$iterm getInst] getLocation]]
      || ([dict exists $raised [$above getName]] && [dict get $raised [$above getName]] >= 2)} {
    return 0
  }
  dict incr raised [$above getName]
  $iterm disconnect
  $iterm connect $above
  return 1
}

set moved 0
set held 0
set late 0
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
      if {abs($other_x - $x) + abs($other_y - $y) > $reach || ![within_span $net [list $x $y]]} {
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
    } elseif {[up_a_level $iterm]} {
      dict unset free $sink
      incr late
      utl::info FLW 938 [format "%s at %.1f ps up to %s" $sink $arrival [[$iterm getNet] getName]]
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
utl::info FLW 936 "$moved port registers moved to another leaf, $held port buffers added, $late late sinks moved up a level"
