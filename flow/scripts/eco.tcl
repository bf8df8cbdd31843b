source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_dont_use $::env(DONT_USE_CELLS)

# Timing is on the extraction that the final report wrote. Extracting in this session drops the router's
# patches, and the first ECO run then crashed in detailed routing (run 11).
set ::clock_tree_built 1
read_sdc $::env(MRT_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_worst_slack -max
report_worst_slack -min

# places and sizes of the start, to find what the repair touched
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# pins of each net at the start, to find the nets whose extraction no longer holds
proc net_pins {net} {
  set pins [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

set start_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

# Nets whose pins are still those of the start take their extraction, and the nets that the ECO added or
# rewired are estimated from the placement. The extraction is copied without the rewired nets first, since
# their old wires no longer reach the same pins.
proc read_extraction {} {
  global block start_pins
  # The extraction's name map escapes the brackets of a bus index, and the database need not, so both are
  # compared without escapes. Before that, the net command_data\[11\], which lost a load to release 1.3's
  # change, kept its old extraction, and so did any rewired net with an index in its name.
  set stale {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && [dict exists $start_pins $name] && [dict get $start_pins $name] ne [net_pins $net]} {
      dict set stale [string map {\\ {}} $name] 1
    }
  }
  # nets that the ECO deleted leave the extraction too, or the timer warns about each of their pins
  set deleted 0
  dict for {name pins} $start_pins {
    if {[$block findNet $name] eq "NULL"} {
      dict set stale [string map {\\ {}} $name] 1
      incr deleted
    }
  }
  set kept [file join $::env(RESULTS_DIR) eco_kept.spef]
  set source [open $::env(ECO_SPEF)]
  set target [open $kept w]
  set dropped {}
  set skip 0
  while {[gets $source line] >= 0} {
    if {[regexp {^(\*[0-9]+) (\S+)$} $line -> key name] && [dict exists $stale [string map {\\ {}} $name]]} {
      dict set dropped $key 1
    } elseif {[regexp {^\*D_NET (\S+) } $line -> key]} {
      set skip [dict exists $dropped $key]
    }
    if {!$skip} {
      puts $target $line
    } elseif {$line eq "*END"} {
      set skip 0
    }
  }
  close $source
  close $target
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $kept
  }
  utl::info FLW 951 "ECO: [expr {[dict size $stale] - $deleted}] rewired nets estimated, $deleted deleted nets dropped,\
    the rest extracted"
}

remove_fillers
global_route -start_incremental

# nets whose wires must be routed again, besides those of new and changed cells
set rewired {}

# a functional change made as an ECO edits the netlist here, ahead of the clock and timing repair
if {[env_var_exists_and_non_empty ECO_EDIT_TCL]} {
  source $::env(ECO_EDIT_TCL)
}

# Registers that capture from an input port and that the routed tree clocks more than ECO_PORT_CLOCK_PS
# before the registers' mean get a buffer before their leaf. The input budgets count from that mean, and
# run 11 clocked the miss entries' state 62 ps before it, which failed setup from fetch_req_ready.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en test_mode core_rst_n reg_rst_n}} {
    lappend data_inputs $port
  }
}
set port_registers {}
foreach path_end [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  if {![$pin is_top_level_port]} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict set port_registers [get_full_name [$pin instance]]/CLK 1
    }
  }
}
source flow/scripts/clock_arrival.tcl
set port_paths [port_registers core_clk]
set arrivals {}
dict for {name arrival} [register_arrivals core_clk slow] {
  dict set arrivals $name [list [get_pins $name] $arrival]
}
set mean [expr {[tcl::mathop::+ {*}[lmap entry [dict values $arrivals] {lindex $entry 1}]] / [dict size $arrivals]}]
set early {}
dict for {name entry} $arrivals {
  lassign $entry pin arrival
  if {[dict exists $port_registers $name] && $arrival < $mean - $::env(ECO_PORT_CLOCK_PS)} {
    dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set count 0
dict for {net pins} $early {
  lassign [[[sta::sta_to_db_pin [lindex $pins 0]] getInst] getLocation] x y
  insert_buffer -net [get_nets $net] -load_pins $pins -buffer_cell $::env(CLOCK_BALANCE_CELL) \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco_clkbalance_$count \
    -net_name eco_clknet_balance_$count
  [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
  incr count
}
utl::info FLW 941 [format "ECO: mean register clock %.1f ps, %d port registers on %d leaves held back" $mean \
  [llength [concat {*}[dict values $early]]] $count]

# Register clock pins on nets with no clock gate above them, by net, as {x y arrival}. A register, or a clock
# gate, is moved to another such net near it whose registers arrive when it should. Gated nets are never
# candidates, since a register on one would take that gate's enable.
proc ungated {net} {
  global ungated_nets
  set name [$net getName]
  if {![dict exists $ungated_nets $name]} {
    set driver [$net getFirstOutput]
    if {[llength [$net getBTerms]]} {
      set free 1
    } elseif {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set free 0
    } else {
      set free [ungated [[[$driver getInst] findITerm A] getNet]]
    }
    dict set ungated_nets $name $free
  }
  return [dict get $ungated_nets $name]
}

set ungated_nets {}
set leaf_sinks {}
dict for {name entry} $arrivals {
  lassign $entry pin arrival
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {![ungated $net]} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  dict lappend leaf_sinks [$net getName] [list $x $y $arrival $slew]
}

proc move_clock_pin {iterm wanted tolerance reason} {
  global leaf_sinks rewired
  set block [ord::get_db_block]
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  dict for {name sinks} $leaf_sinks {
    if {$name eq [[$iterm getNet] getName]} {
      continue
    }
    # A net whose sinks near the pin already read a slow edge is no candidate. Run 19's first round moved the
    # late u_req_in.ready onto a trunk net that reached it at 198 ps of slew at SS.
    set near {}
    set slow 0
    foreach sink $sinks {
      lassign $sink sink_x sink_y arrival slew
      if {abs($sink_x - $x) + abs($sink_y - $y) < 25000} {
        lappend near $arrival
        if {$slew > $::env(ECO_CLOCK_SLEW_PS)} {
          set slow 1
        }
      }
    }
    if {![llength $near] || $slow} {
      continue
    }
    set error [expr {abs([lindex [lsort -real $near] [expr {[llength $near] / 2}]] - $wanted)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $name]
    }
  }
  if {$best eq "" || [lindex $best 0] > $tolerance} {
    utl::warn FLW 945 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($reason): no clock net near it arrives within $tolerance ps of [format %.1f $wanted] ps"
    return 0
  }
  set old [$iterm getNet]
  set new [$block findNet [lindex $best 1]]
  $iterm disconnect
  $iterm connect $new
  dict set rewired [$old getName] $old
  dict set rewired [$new getName] $new
  utl::info FLW 946 [format "%s/%s (%s) moved from %s to %s, about %.1f ps from the %.1f ps wanted" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] $reason [$old getName] [$new getName] [lindex $best 0] $wanted]
  return 1
}

# Port registers, on input and on output paths, clocked more than ECO_PORT_CLOCK_PS after the mean move to an
# earlier net, or their clock gate does. Sign-off holds port registers within 5% of the period of the mean,
# and run 12's tree put the fetch response registers 52 ps after it.
set late 0
set late_left {}
set moved_gates {}
dict for {name entry} $arrivals {
  lassign $entry pin arrival
  if {![dict exists $port_paths $name] || $arrival <= $mean + $::env(ECO_PORT_CLOCK_PS)} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]

  # A gated register keeps its gate, so the gate above it moves instead, through any buffer between them.
  # Run 14's first ECO moved a register from a port buffer behind a gate to an ungated net, which dropped
  # the gate's enable from it (sign-off equiv and the workload on the final netlist failed).
  set driver [[$iterm getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {![ungated [$iterm getNet]] && ($driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]])} {
    utl::warn FLW 949 "[get_full_name $pin]: no clock gate or ungated net above it, left in place"
    continue
  }
  if {![ungated [$iterm getNet]]} {
    set gate [$driver getInst]
    if {[dict exists $moved_gates [$gate getName]]} {
      continue
    }
    dict set moved_gates [$gate getName] 1
    set gate_clock [$gate findITerm CLK]
    set gate_arrival [clock_arrival [get_pins [$gate getName]/CLK] core_clk slow]
    incr late [move_clock_pin $gate_clock [expr {$gate_arrival - ($arrival - $mean)}] 10.0 "port register [format %.1f $arrival] ps"]
  } elseif {[move_clock_pin $iterm $mean 10.0 "port register [format %.1f $arrival] ps"]} {
    incr late
  } else {
    dict set late_left $name $pin
  }
}

# A register clock pin far from its net's driver gets a slow edge. Each one over ECO_CLOCK_SLEW_PS moves to a
# net near it that arrives within 35 ps of it, which the timing repair below then sees.
set slow_clocks 0
set still_slow {}
dict for {name entry} $arrivals {
  lassign $entry pin arrival
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set iterm [sta::sta_to_db_pin $pin]
  if {$slew > $::env(ECO_CLOCK_SLEW_PS) && [ungated [$iterm getNet]]} {
    if {[move_clock_pin $iterm $arrival 35.0 "clock slew [format %.1f $slew] ps"]} {
      incr slow_clocks
    } else {
      dict lappend still_slow [[$iterm getNet] getName] $pin
    }
  }
}
utl::info FLW 947 "ECO: $late late port registers or their gates and $slow_clocks slow clock pins moved to other nets"

# The slow pins left on a net get a clock buffer of their own beside them, which restores their edge for the
# delay of one buffer. Run 19's tree hung two port registers of u_req_in on a trunk net 100 um from its
# driver, at 156 ps of slew at TT against sign-off's 60 ps. Such a net is early, so late port registers that
# found no net within 25 um join the buffer too: run 19 left u_req_in.reset_pipeline[0], which launches
# req_ready, 45.5 ps after the mean.
set count 0
set joined 0
dict for {net pins} $still_slow {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  dict for {name pin} $late_left {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] late_x late_y
    if {abs($late_x - $x) + abs($late_y - $y) < 25000 && [ungated [$iterm getNet]]} {
      dict set rewired [[$iterm getNet] getName] [$iterm getNet]
      $iterm disconnect
      $iterm connect [[ord::get_db_block] findNet $net]
      lappend pins $pin
      dict unset late_left $name
      incr joined
    }
  }
  set x [expr {$x / 1000.0}]
  set y [expr {$y / 1000.0}]
  insert_buffer -net [get_nets $net] -load_pins $pins -buffer_cell $::env(CLOCK_BALANCE_CELL) \
    -location [list $x $y] -buffer_name eco_clkslew_$count -net_name eco_clknet_slew_$count
  set new_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  $new_net setSigType CLOCK
  dict set rewired [$new_net getName] $new_net
  incr count
}
utl::info FLW 956 "ECO: [llength [concat {*}[dict values $still_slow]]] slow clock pins and $joined late port registers on $count nets given a buffer of their own"

# A clock gate whose own registers read a slow edge takes the next larger gate of its flavour. In run 14 the
# far registers of two gate copies of u_miss's entry roots, 21 registers within 19 um, read up to 61.8 ps at
# TT against sign-off's 60 ps, and 56.6 ps with ICGx5 on the same wires.
set larger_gates {}
dict for {name entry} $arrivals {
  lassign $entry pin arrival
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$slew <= $::env(ECO_CLOCK_SLEW_PS) || $driver eq "NULL"} {
    continue
  }
  set gate [$driver getInst]
  if {[regexp {^ICGx4_(ASAP7_75t_[A-Z]+)$} [[$gate getMaster] getName] -> flavour]} {
    dict set larger_gates [$gate getName] ICGx5_$flavour
  }
}
dict for {gate cell} $larger_gates {
  replace_cell [get_cells $gate] [lindex [get_lib_cells $cell] 0]
}
utl::info FLW 950 "ECO: [dict size $larger_gates] clock gates with a slow edge at their registers made larger"

# From here the nets that the repair adds or splits are estimated from the placement. Timed without wire
# (EST-0027), four endpoints behind a new slew buffer of run 12's ECO came out 1.3 ps short after routing.
read_extraction

# Data nets over ECO_SLEW_PS at the extracted wires get a buffer for the loads that are over. The flow's
# repair estimates these nets from their placement and passed them, while the extracted scan enable of the
# east clock gates reached 391 ps against the 320 ps limit in run 12.
set slew_report [exec mktemp]
set_max_transition $::env(ECO_SLEW_PS) [current_design]
tee -quiet -file $slew_report {report_check_types -max_slew -violators}
set channel [open $slew_report]
set slow_loads {}
foreach line [split [read $channel] "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    continue
  }
  set net [sta::sta_to_db_pin $pin]
  set net [$net getNet]
  if {[$net getSigType] eq "CLOCK"} {
    continue
  }
  dict set slow_loads [$net getName] $name 1
}
close $channel
file delete $slew_report
set count 0
dict for {net names} $slow_loads {
  set pins [get_pins [dict keys $names]]
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / 1000.0}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / 1000.0}]

  # Loads far from their driver get the buffer halfway along the wire instead. Beside the load, run 13's
  # buffer took over the 97 um wire from a BUFx2 and its own input read 329 ps.
  set driver [[$block findNet $net] getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set driver_x [expr {$driver_x / 1000.0}]
    set driver_y [expr {$driver_y / 1000.0}]
    if {abs($x - $driver_x) + abs($y - $driver_y) > $::env(ECO_SLEW_REACH_UM)} {
      set x [expr {($x + $driver_x) / 2}]
      set y [expr {($y + $driver_y) / 2}]
    }
  }
  insert_buffer -net [get_nets $net] -load_pins $pins -buffer_cell $::env(ECO_SLEW_CELL) -location [list $x $y] \
    -buffer_name eco_slew_$count -net_name eco_slew_net_$count
  incr count
}
utl::info FLW 948 "ECO: $count buffers on [dict size $slow_loads] nets over [format %.0f $::env(ECO_SLEW_PS)] ps"

# The last slew, setup and hold misses are repaired to margins of their own, since the drift from here to
# sign-off is that of one extraction against another. With the flow's hold margin, run 12's ECO added 157
# hold buffers to a database whose hold was already met.
# In an ECO on a frozen database (ECO_KEEP_START_PLACES = 1) no start cell may go, so the setup repair
# removes no buffer of the start.
set keep_places [expr {[env_var_exists_and_non_empty ECO_KEEP_START_PLACES] && $::env(ECO_KEEP_START_PLACES)}]
set setup_options [expr {$keep_places ? {-skip_buffer_removal} : {}}]
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100 -skip_last_gasp {*}$setup_options

# In an ECO on a frozen database no start cell moves. A start cell that the repair made wider keeps its
# origin where the wider cell covers no other cell of the start, and otherwise gets its start size back,
# since legalizing it would move it: release 1.3's first ECO round resized _46977_ from NOR2x1 to NOR2x2,
# and the legalization moved it 0.216 um. Returns the cells given back.
proc give_back_wider_starts {} {
  global block start
  set widened {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [[$inst getMaster] getWidth]
        > [[[ord::get_db] findMaster [lindex [dict get $start $name] 0]] getWidth]} {
      set box [$inst getBBox]
      dict set widened $name [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set covering {}
  foreach other [$block getInsts] {
    if {![dict exists $start [$other getName]]} {
      continue
    }
    set box [$other getBBox]
    dict for {name entry} $widened {
      lassign $entry inst x0 y0 x1 y1
      if {$other ne $inst && $x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
        dict set covering $name [$other getName]
      }
    }
  }
  set core [$block getCoreArea]
  dict for {name entry} $widened {
    lassign $entry inst x0 y0 x1 y1
    if {$x0 < [$core xMin] || $x1 > [$core xMax]} {
      dict set covering $name "the core's edge"
    }
  }
  dict for {name other} $covering {
    set master [lindex [dict get $start $name] 0]
    utl::warn FLW 954 "ECO: $name as [[[lindex [dict get $widened $name] 0] getMaster] getName] would cover $other at its place,\
      given back its start size $master"
    replace_cell [get_cells $name] [lindex [get_lib_cells $master] 0]
  }
  utl::info FLW 955 "ECO: [dict size $widened] start cells made wider, [dict size $covering] of them given back their start size"
  return [dict keys $covering]
}

# Where a start cell gets its size back, the setup repair runs again without making any cell larger. In
# run 17, the second round of release 1.3's ECO met setup by making _46927_ and _46928_
# larger, both were given back, and sign-off read -18.6 ps at SS on u_csr.u_core.reply_data[3].
if {$keep_places && [llength [give_back_wider_starts]]} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100 -skip_last_gasp {*}$setup_options \
    -sequence "vt_swap,swap,buffer,clone,split"
}

# The setup repair leaves the nets it touched estimated, rewired or not. Run 14's fifth ECO then timed the
# output net of u_merge.close_held_status[1] with 5.7 fF of estimated wire against about 3.6 fF extracted, and
# two FF hold endpoints behind it came out 4.55 and 5.68 ps at sign-off against the 11 ps repaired here.
read_extraction
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)

# The repair times every net that it tries a buffer on from the placement, also where it takes the buffer out
# again. On run 16 it read 12.5 fF on the output net of u_miss.l2_fill_data[130], which kept its 9.2 fF of
# extracted wire, and so read 12.7 ps at an L2 macro's wd_in[2], which sign-off put at 1.7 ps. With the
# extraction read again, each endpoint still under ECO_HOLD_FLOOR_PS gets a hold buffer in front of it, where
# its setup slack allows one. A pass adds one buffer to an endpoint, about 8 ps at FF, and a buffer in front of
# one L2 way's wd_in pin changes the net of the other way's, so that in run 17 three passes left three such pins
# under the floor. There are up to six.
set hold_cell [lindex $::env(HOLD_BUFFERS) 0]
for {set pass 1} {$pass <= 6} {incr pass} {
  read_extraction

  # The endpoints are read off the paths before any setup query, which retimes the design and frees the paths.
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_FLOOR_PS) -group_path_count 1000 \
                      -endpoint_path_count 1] {
    lappend ends [get_property $path_end endpoint] [get_property $path_end slack]
  }
  set short {}
  foreach {pin hold} $ends {
    if {[$pin is_top_level_port]} {
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup < $::env(ECO_SETUP_MARGIN_PS) + 20.0} {
      utl::warn FLW 953 [format "ECO: %s is %.1f ps short of hold with %.1f ps of setup, left as it is" [get_full_name $pin] \
        [expr {$::env(ECO_HOLD_FLOOR_PS) - $hold}] $setup]
      continue
    }
    lappend short $pin
  }
  if {![llength $short]} {
    break
  }
  set count 0
  foreach pin $short {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell $hold_cell \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco_hold_${pass}_$count \
      -net_name eco_hold_net_${pass}_$count
    incr count
  }
  utl::info FLW 952 "ECO: pass $pass, $count hold endpoints under $::env(ECO_HOLD_FLOOR_PS) ps on extracted wires buffered"
}

# the start's size for any start cell that the repair made wider since, in a frozen ECO
if {$keep_places} {
  give_back_wider_starts
}

# Cells of the start stay where they are while the new and resized ones are legalized. In an ECO on a
# frozen database the resized ones stay too.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && ($keep_places || [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName])
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# New cells keep a site clear on either side, so that the pins beside them keep their access points.
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    lappend new_cells [$inst getName]
  }
}
if {[llength $new_cells]} {
  set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# every net of a new, resized or moved cell is routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [dict get $start $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $rewired {
  dict set touched $name $net
}

# The signal nets of every cell beside a new or changed one are routed again too, since a new cell can take
# the access points of its neighbours' pins. The clock nets keep their wires.
set bin 5000
set bins {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend bins [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] $inst
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] || [dict get $start $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend changed $inst
  }
}
set neighbours 0
foreach inst $changed {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - 1000}]
  set right [expr {[$box xMax] + 1000}]
  set bottom [expr {[$box yMin] - 300}]
  set top [expr {[$box yMax] + 300}]
  for {set x [expr {$left / $bin - 1}]} {$x <= $right / $bin} {incr x} {
    for {set y [expr {$bottom / $bin - 1}]} {$y <= $top / $bin} {incr y} {
      if {![dict exists $bins $x,$y]} {
        continue
      }
      foreach other [dict get $bins $x,$y] {
        set near [$other getBBox]
        if {[$near xMax] < $left || [$near xMin] > $right || [$near yMax] < $bottom || [$near yMin] > $top} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"
              && ![dict exists $touched [$net getName]]} {
            dict set touched [$net getName] $net
            incr neighbours
          }
        }
      }
    }
  }
}
utl::info FLW 942 "ECO: [llength $changed] new or changed cells, $neighbours nets of their neighbours"

# Kept wires that meet a pin on a gcell line away from its access points are routed again. Workers of the
# incremental route end on gcell lines, and a worker that holds such a contact but none of the pin's access
# points stops with DRT-1231: run 12's wire of net9744 met counter[6][0]/SE on M2 at x = 71.820 um, a line
# of the first iteration's grid, and the pin's access point lies 9 nm beyond it. The preferred access points
# are the ones the router stored in the database, which pin_access finds again for cells that did not change.
proc pin_boxes {iterm} {
  set inst [$iterm getInst]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign [$inst getLocation] x0 y0
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      set xl [$box xMin]
      set xh [$box xMax]
      set yl [$box yMin]
      set yh [$box yMax]
      switch [$inst getOrient] {
        R0 {}
        MX {lassign [list [expr {$height - $yh}] [expr {$height - $yl}]] yl yh}
        MY {lassign [list [expr {$width - $xh}] [expr {$width - $xl}]] xl xh}
        R180 {
          lassign [list [expr {$height - $yh}] [expr {$height - $yl}]] yl yh
          lassign [list [expr {$width - $xh}] [expr {$width - $xl}]] xl xh
        }
        default {return {}}
      }
      lappend boxes [list [$layer getName] [expr {$x0 + $xl}] [expr {$y0 + $yl}] [expr {$x0 + $xh}] [expr {$y0 + $yh}]]
    }
  }
  return $boxes
}

set grid [$block getGCellGrid]
set lines_x {}
set lines_y {}
foreach x [$grid getGridX] {
  dict set lines_x $x 1
}
foreach y [$grid getGridY] {
  dict set lines_y $y 1
}
set decoder [odb::dbWireDecoder]
set stray {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set points {}
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      set layers [list [[$decoder getLayer] getName]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      lassign [$decoder getPoint] x y
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      continue
    }
    if {[dict exists $lines_x $x] || [dict exists $lines_y $y]} {
      foreach layer $layers {
        lappend points [list $x $y $layer]
      }
    }
  }
  if {![llength $points]} {
    continue
  }
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x0 y0
    set access_x {}
    set access_y {}
    foreach access [$iterm getPrefAccessPoints] {
      lassign [$access getPoint] x y
      dict set access_x [expr {$x0 + $x}] 1
      dict set access_y [expr {$y0 + $y}] 1
    }
    set boxes [pin_boxes $iterm]
    foreach point $points {
      lassign $point x y layer
      if {!(([dict exists $lines_x $x] && ![dict exists $access_x $x])
            || ([dict exists $lines_y $y] && ![dict exists $access_y $y]))} {
        continue
      }
      foreach box $boxes {
        lassign $box pin_layer xl yl xh yh
        if {$layer eq $pin_layer && $x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} {
          dict set stray [$iterm getName] $net
        }
      }
    }
  }
}

# pins that lost their access in an earlier attempt of this stage
if {[env_var_exists_and_non_empty ECO_REROUTE_PINS] && [file exists $::env(ECO_REROUTE_PINS)]} {
  set channel [open $::env(ECO_REROUTE_PINS)]
  foreach name [split [read -nonewline $channel] "\n"] {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]] eq "NULL"
        || [$iterm getNet] eq "NULL"} {
      utl::error FLW 944 "ECO: pin $name of an earlier attempt is not in the design"
    }
    dict set stray $name [$iterm getNet]
  }
  close $channel
}
set stray_nets 0
dict for {name net} $stray {
  if {![dict exists $touched [$net getName]]} {
    dict set touched [$net getName] $net
    incr stray_nets
  }
}
utl::info FLW 943 "ECO: [dict size $stray] pins met off their access points on gcell lines, $stray_nets more nets"

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 940 "ECO: [dict size $touched] nets routed again"

# The incremental route counts the kept wires of every untouched net against its capacity, and on run 16
# it stopped with GRT-0116 where detailed routing has room. Its overflow is reported, and detailed routing
# and sign-off's routing and DRC checks judge the result.
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
