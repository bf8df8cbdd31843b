read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {name ok detail} {
  puts [format "%s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / $::dbu}]
}

proc setting {path key} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp -line "^\\s*(?:export\\s+)?$key\\s*=\\s*\"?(\[^\"\\s\]+)" $text -> value]} {
    error "$key is not set in $path"
  }
  return $value
}

# outline of 1.6 to 1, long side east-west
set width [um [$die dx]]
set height [um [$die dy]]
result outline [expr {abs($width / $height - 1.6) < 0.016}] [format "die %.2f x %.2f um, aspect %.3f" $width $height [expr {$width / $height}]]

# utilization of cells, taps and macros over the core
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
result utilization [expr {$utilization >= 54.0 && $utilization <= 70.0}] [format "%.1f%% of the core, limits 54%% to 70%%" $utilization]

# macros: all fourteen, R0 or MY, fixed, inside the core, on rows and M4 tracks, apart
set expected {
  fakeram_256x128 u_desc.*u_ram_low.u_macro fakeram_256x128 u_desc.*u_ram_high.u_macro
  fakeram_256x128 u_l2.*u_data_way0_low.u_macro fakeram_256x128 u_l2.*u_data_way0_high.u_macro
  fakeram_256x128 u_l2.*u_data_way1_low.u_macro fakeram_256x128 u_l2.*u_data_way1_high.u_macro
  fakeram7_256x32 u_l2.*u_tag_way0.u_macro fakeram7_256x32 u_l2.*u_tag_way1.u_macro
  fakeram7_64x256 u_l1.*u_data_way0.u_macro fakeram7_64x256 u_l1.*u_data_way1.u_macro
  fakeram7_64x28 u_l1.*u_tag_way0.u_macro fakeram7_64x28 u_l1.*u_tag_way1.u_macro
  fakeregfile_128x64 u_merge.*u_issued.u_macro fakeregfile_128x64 u_merge.*u_returned.u_macro
}
foreach {master pattern} $expected {
  set found 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      incr found
    }
  }
  result macro [expr {$found == 1}] "$master $pattern found $found times"
}
result macro [expr {[llength $macros] == 14}] "[llength $macros] macros in the design"
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set on_grid [expr {abs(fmod([um [$box xMin]] + 1e-6, 0.054)) < 2e-6 && abs(fmod([um [$box yMin]] + 1e-6, 2.16)) < 2e-6}]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  result orientation [expr {[$inst getOrient] in {R0 MY}}] "$name [$inst getOrient]"
  result placement [expr {[$inst getPlacementStatus] in {LOCKED FIRM} && $on_grid && $inside}] \
    "$name at [um [$box xMin]] [um [$box yMin]], [$inst getPlacementStatus], on grid $on_grid, inside core $inside"
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$box xMax] > [$next xMin] && [$box yMin] < [$next yMax] && [$box yMax] > [$next yMin]} {
      result overlap 0 "$name overlaps [$other getName]"
    }
  }
}

# no cell in a macro's halo or in a hard blockage
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    result halo 0 "[$inst getName] has no halo"
    continue
  }
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout owner x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      lappend intruders "[$inst getName] in $owner"
    }
  }
}
result keepout [expr {![llength $intruders]}] "[llength $keepouts] keep-outs, [llength $intruders] cells inside [lrange $intruders 0 4]"

# pins by side and layer
proc side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} {
        return [list west $layer $box]
      } elseif {[$box xMax] >= [$die xMax]} {
        return [list east $layer $box]
      } elseif {[$box yMin] <= [$die yMin]} {
        return [list south $layer $box]
      } elseif {[$box yMax] >= [$die yMax]} {
        return [list north $layer $box]
      }
    }
  }
  return [list none none NULL]
}
set sides {
  west {req_*}
  east {seg_* pcpl_* cpl_*}
  north {fetch_*}
  south {csr_* reg_clk reg_rst_n core_clk core_rst_n scan_* test_mode}
}
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted none
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  lassign [side $bterm] edge layer box
  incr pins
  if {$edge ne $wanted || $layer ni {M4 M5 M6 M7}} {
    lappend misplaced "$name on $edge $layer, wanted $wanted"
  }
}
result pins [expr {![llength $misplaced]}] "$pins ports, [llength $misplaced] misplaced [lrange $misplaced 0 4]"
lassign [side [$block findBTerm core_clk]] edge layer box
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set offset [expr {$box eq "NULL" ? 1e9 : abs(([$box xMin] + [$box xMax]) / 2.0 - $middle)}]
result clock_pin [expr {$offset <= 0.02 * [$die dx]}] [format "core_clk %.2f um from the middle of the south edge" [um $offset]]

# scan chains, traced from each scan_in through buffers and inverters to its scan_out
proc followers {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set next [[$inst findITerm $input] getNet]
      }
    }
    set net $next
  }
  return none
}

set chains [setting flow/config.mk SCAN_CHAINS]
set register_chain [setting flow/config.mk SCAN_REGISTER_CHAIN]
set chained {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set clock [expr {$chain == $register_chain ? "reg_clk" : "core_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set problem ""
  set last NULL
  while {$problem eq ""} {
    set next [followers $net]
    if {[llength $next] != 1} {
      set problem "[llength $next] successors after [expr {$last eq "NULL" ? "scan_in" : [$last getName]}]"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        set problem "ends on $object"
      } elseif {$last ne "NULL" && [string match *stage_first* [$last getName]]} {
        set problem "ends on synchronizer stage [$last getName]"
      }
      break
    }
    if {[dict exists $chained [$object getName]]} {
      set problem "[$object getName] is on two chains"
      break
    }
    dict set chained [$object getName] $chain
    if {[clock_port $object] ne $clock} {
      set problem "[$object getName] is clocked from [clock_port $object]"
      break
    }
    incr length
    set last $object
    set net [[$object findITerm QN] getNet]
  }
  result chain [expr {$problem eq "" && $length > 0}] "chain $chain on $clock, $length flops $problem"
}
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![dict exists $chained [$inst getName]]} {
    lappend unscanned [$inst getName]
  } elseif {[regexp {^(DFF|ASYNC|DHL|DLL)} $master] && ![string match *reset_sync* [$inst getName]]} {
    lappend unscanned [$inst getName]
  }
}
result scan [expr {![llength $unscanned]}] "[dict size $chained] flops on chains, [llength $unscanned] registers off them [lrange $unscanned 0 4]"

# signals up to the specification's top layer, supplies up to its top supply layer
set top_layer [setting signoff/mrt.limits.toml top_layer]
set top_supply_layer [setting signoff/mrt.limits.toml top_supply_layer]
set flow_top [setting flow/config.mk MAX_ROUTING_LAYER]
result layers [expr {$flow_top eq $top_layer}] "flow routes signals up to $flow_top, the specification allows $top_layer"
set tech [$block getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
set supply_layers {}
set stray {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {[$wire isVia] || [$layer getRoutingLevel] == 0} {
        continue
      }
      dict set supply_layers [$layer getName] 1
      if {!$supply && [$layer getRoutingLevel] > $top_level} {
        lappend stray "[$net getName] on [$layer getName]"
      } elseif {$supply && [$layer getRoutingLevel] > $supply_level} {
        lappend stray "[$net getName] on [$layer getName]"
      }
    }
  }
}
result layers [expr {![llength $stray]}] "[llength $stray] wires above their top layer [lrange $stray 0 4]"
result grid [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers $top_supply_layer]}] "supply layers [lsort [dict keys $supply_layers]]"

# IR feed points of the sign-off configuration, each on an M9 strap of its own net
set channel [open signoff/mrt_setup.toml]
set configuration [read $channel]
close $channel
foreach net_name {VDD VSS} {
  set points {}
  set pattern [string map [list NET $net_name] {(?:^|\n)sources\.NET\s*=\s*\[((?:\s*\[[^\]]*\]\s*,?)*)\s*\]}]
  if {[regexp $pattern $configuration -> list]} {
    set points [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]} $list]
  }
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict lappend straps [[$wire getTechLayer] getName] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  set off {}
  set count 0
  foreach {match layer x y} $points {
    incr count
    set on 0
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set boxes {}
    if {[dict exists $straps $layer]} {
      set boxes [dict get $straps $layer]
    }
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2} {
        set on 1
        break
      }
    }
    if {!$on} {
      lappend off "[um $x],[um $y]"
    }
  }
  result sources [expr {$count > 0 && ![llength $off]}] "$net_name: $count feed points, [llength $off] off its straps [lrange $off 0 4]"
}

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
