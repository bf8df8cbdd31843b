# Scan chains are stitched once cells have places and the clock gates are split. Chain 15 takes every
# reg_clk flop, and chains 0 to 14 share the core_clk flops by vertical stripes, each run up and down in
# columns so that it ends at the south edge, where the scan ports are.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set register_chain $::env(SCAN_REGISTER_CHAIN)
set columns 4

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the clock port behind a flop, through clock gates and buffers
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      break
    }
    set inst [$source getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  error "no clock port found for [$flop getName]"
}

# the second stage behind a synchronizer's first, by name, else through at most two gates
proc next_stage {flop} {
  set block [ord::get_db_block]
  set second [$block findInst [string map {stage_first stage_second} [$flop getName]]]
  if {$second ne "NULL"} {
    return $second
  }
  set nets [list [[$flop findITerm QN] getNet]]
  foreach level {0 1 2} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            return $inst
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  error "no second stage found after synchronizer stage [$flop getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops by clock, a synchronizer's second stage riding behind its first
set domains [dict create core_clk {} reg_clk {}]
set followers {}
foreach inst [$block getInsts] {
  if {[string match *stage_first* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    dict set followers [$inst getName] [next_stage $inst]
  }
}
set riders [dict values $followers]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $riders} {
    continue
  }
  set port [clock_port $inst]
  if {![dict exists $domains $port]} {
    error "flop [$inst getName] is clocked from $port"
  }
  dict lappend domains $port [list {*}[centre $inst] $inst]
}

# The flops that one clock gate drives share a clock leaf and follow each other in a chain, as one unit at
# their centre. A shift path between two leaves carries the derates of both uncommon clock branches, and
# in run 11 every scan input that took a hold buffer was fed from another leaf.
proc leaf {flop} {
  set net [[$flop findITerm CLK] getNet]
  set source [driver $net]
  if {$source ne "NULL" && [string match ICG* [[[$source getInst] getMaster] getName]]} {
    return [$net getName]
  }
  return [$flop getName]
}

proc units {entries} {
  set members {}
  foreach entry $entries {
    dict lappend members [leaf [lindex $entry 2]] $entry
  }
  set result {}
  foreach group [dict values $members] {
    set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
    lappend result [list $x $y $group]
  }
  return $result
}

# snake through columns, upward in even columns and downward in odd ones, and within a unit from each flop
# to the nearest one left
proc snake {units columns} {
  set ordered {}
  set by_x [lsort -integer -index 0 $units]
  set count [llength $by_x]
  set x 0
  set y 0
  for {set column 0} {$column < $columns} {incr column} {
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    set slice [lrange $by_x [expr {$column * $count / $columns}] [expr {($column + 1) * $count / $columns - 1}]]
    foreach unit [lsort -integer -index 1 $direction $slice] {
      set left [lindex $unit 2]
      while {[llength $left]} {
        set best 0
        set best_distance -1
        for {set index 0} {$index < [llength $left]} {incr index} {
          lassign [lindex $left $index] member_x member_y
          set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
        }
        lassign [lindex $left $best] x y flop
        lappend ordered $flop
        set left [lreplace $left $best $best]
      }
    }
  }
  return $ordered
}

set groups [dict create $register_chain [snake [units [dict get $domains reg_clk]] $columns]]
set core_chains {}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain != $register_chain} {
    lappend core_chains $chain
  }
}

# stripes of whole units, cut where the flop count reaches each chain's share
set core_count [llength [dict get $domains core_clk]]
set stripe 0
set taken 0
set slice {}
foreach unit [lsort -integer -index 0 [units [dict get $domains core_clk]]] {
  lappend slice $unit
  incr taken [llength [lindex $unit 2]]
  if {$stripe < [llength $core_chains] - 1 && $taken >= ($stripe + 1) * $core_count / [llength $core_chains]} {
    dict set groups [lindex $core_chains $stripe] [snake $slice $columns]
    incr stripe
    set slice {}
  }
}
dict set groups [lindex $core_chains $stripe] [snake $slice $columns]

# the net that a port's buffer, if any, drives or takes
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

set lengths {}
dict for {chain flops} [lsort -stride 2 -integer -index 0 $groups] {
  set ordered {}
  foreach flop $flops {
    lappend ordered $flop
    if {[dict exists $followers [$flop getName]]} {
      lappend ordered [dict get $followers [$flop getName]]
    }
  }

  # scan_in port, or its input buffer, to the first flop
  set previous [port_net "scan_in\[$chain\]"]
  foreach iterm [$previous getITerms] {
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set previous [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  foreach flop $ordered {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # last flop to scan_out, through its output buffer if there is one
  set out [port_net "scan_out\[$chain\]"]
  set source [driver $out]
  if {$source ne "NULL" && [regexp {^BUF} [[[$source getInst] getMaster] getName]]} {
    set buffer_input [[$source getInst] findITerm A]
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    $bterm disconnect
    $bterm connect $previous
  }
  lappend lengths "$chain:[llength $ordered]"
}

# Every scan port gets a buffer of its own beside it. The flow buffered the ports before the chains were
# stitched, when the scan inputs drove nothing and ties drove the scan outputs, so it left them bare. The
# buffers are made in the database, since insert_buffer stops on the parasitics estimated before this hook.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core_bottom [[$block getCoreArea] yMin]
set buffered 0
for {set chain 0} {$chain < $chains} {incr chain} {
  foreach direction {in out} {
    set bterm [$block findBTerm "scan_${direction}\[$chain\]"]
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      continue
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_${direction}_buffer_$chain]
    set buffered_net [odb::dbNet_create $block scan_${direction}_buffered_$chain]
    if {$direction eq "in"} {
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $buffered_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffered_net
    } else {
      $bterm connect $buffered_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffered_net
    }
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax] - [$buffer_master getWidth]) / 2}] $core_bottom
    $buffer setPlacementStatus PLACED
    incr buffered
  }
}

# each scan port on a net of its own with one buffer
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} {
    continue
  }
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1 || ![regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    error "scan port [$bterm getName] meets [llength $iterms] pins and no buffer of its own"
  }
}

# ties that drove the scan outputs
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}

utl::info FLW 902 "Scan chains stitched, lengths by chain: [join $lengths]"
utl::info FLW 903 "$buffered scan ports buffered after stitching"
