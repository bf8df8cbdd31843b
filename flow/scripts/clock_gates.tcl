# Synthesis gives each enable one clock gate, up to 355 registers for a table. The tree builder then hung up
# to three levels of buffers below such a gate, so the gate's clock pin ran about 190 ps ahead of its
# registers and every enable path into it lost that much. Each gate is split here into copies of at most
# CLOCK_GATE_FANOUT registers spread over at most CLOCK_GATE_SPAN um, each copy set among its own group.
# The tree builder then stops at the gates, which drive their registers directly, so every gate takes the
# stronger cell.
set block [ord::get_db_block]
set fanout_limit $::env(CLOCK_GATE_FANOUT)
set span_limit [expr {$::env(CLOCK_GATE_SPAN) * [$block getDbUnitsPerMicron]}]
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]

# halves across the wider side of the group, until each is small enough
proc split_group {sinks fanout_limit span_limit} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || ([llength $sinks] <= $fanout_limit && max($width, $height) <= $span_limit)} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $fanout_limit $span_limit] \
    [split_group [lrange $sorted $half end] $fanout_limit $span_limit]]
}

proc place_among {inst group} {
  set xs [lmap sink $group {lindex $sink 1}]
  set ys [lmap sink $group {lindex $sink 2}]
  set master [$inst getMaster]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set groups [split_group $sinks $fanout_limit $span_limit]
  $gate swapMaster $gate_master
  place_among $gate [lindex $groups 0]

  # every further group gets a copy of the gate, with the same clock, enable and test enable
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $block $gate_master [$gate getName]_copy$index]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$output getName]_copy$index]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    place_among $copy $group
    incr copies
  }
  if {[llength $groups] > 1} {
    utl::info FLW 920 [format "clock gate %s: %d registers in %d groups" [$gate getName] [llength $sinks] [llength $groups]]
  }
}
utl::info FLW 921 "[llength $gates] clock gates placed among their registers, $copies copies added"
