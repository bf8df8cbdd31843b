global macro_clock_pins
set block [ord::get_db_block]

# the clock port above a net, or none where a clock gate lies between
proc clock_root {net} {
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return ""
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
}

source flow/scripts/clock_arrival.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set corner [lindex $::env(CORNERS) 0]

# mean register arrival by clock
set means {}
foreach clock [lsort -unique [lmap pair $macro_clock_pins {lindex $pair 1}]] {
  set times [dict values [register_arrivals $clock $corner]]
  dict set means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# nets of the register trees, by clock, with the arrival at their driver and the places of their sinks
set nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
    continue
  }
  set root [clock_root $net]
  if {$root eq ""} {
    continue
  }
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  if {[catch {clock_arrival $pin $root $corner} arrival]} {
    continue
  }
  set places {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend places [[$iterm getInst] getLocation]
    }
  }
  dict lappend nets $root [list $net $arrival $places]
}

# Each macro clock pin gets a BUFx12 of its own beside it, fed from the register tree's net whose arrival,
# with the wire to the buffer and the buffer itself, comes nearest the registers' mean. On a leaf, the
# macro's 25 fF clock pin arrived 110 to 130 ps after the registers, more than hold repair could make up.
set master [[ord::get_db] findMaster $::env(CLOCK_TREE_CELL)]
set count 0
foreach pair $macro_clock_pins {
  lassign $pair iterm clock
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""

  # The estimate adds 25 ps for the buffer with the macro pin, and the delay of an M5 wire
  # (19.3 ohm and 0.17 fF a micron) into the buffer's 2 fF input.
  foreach candidate [dict get $nets $clock] {
    lassign $candidate net arrival places
    foreach place $places {
      lassign $place sink_x sink_y
      set distance [expr {(abs($sink_x - $x) + abs($sink_y - $y)) / 1000.0}]
      set estimate [expr {$arrival + 25.0 + 0.0193 * $distance * (0.0858 * $distance + 2.0)}]
      set error [expr {abs($estimate - [dict get $means $clock]) + 0.1 * $distance}]
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $net $estimate $distance]
      }
    }
  }
  lassign $best error net estimate distance
  set buffer [odb::dbInst_create $block $master clkbuf_macro_$count]
  set output [odb::dbNet_create $block clknet_macro_$count]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 911 [format "%s/%s by clkbuf_macro_%d from %s, %.0f um away, about %.0f ps against a mean of %.0f ps" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] $count [$net getName] $distance $estimate [dict get $means $clock]]
  incr count
}

# the new buffers legalized, and the early registers held back
detailed_placement
source flow/scripts/clock_balance.tcl

# Port budgets count from the mean of the finished tree, so the constraints are read again only now.
set ::clock_tree_built 1
source $::env(MRT_SDC)
source flow/scripts/gate_latency.tcl
set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SLACK_MARGIN)
estimate_parasitics -placement

# Setup repair covers the worst tenth of the failing endpoints. The tree leaves about 9,600 of them, most
# within the stage's margin, and repair went at about five a second.
repair_timing_helper -setup -repair_tns 10
repair_timing_helper -hold
detailed_placement
global_connect
