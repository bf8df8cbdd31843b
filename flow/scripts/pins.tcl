set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo $::env(MACRO_ROWS_HALO_X)

proc box {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro named $pattern, found [llength $found]"
  }
  set bbox [[lindex $found 0] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] {expr {double($value) / $dbu}}]
}

proc ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} {
    error "no port matches $patterns"
  }
  return $names
}

# core clock at the middle of the south edge, below the sink centroid, and the register clock 4.5 um east of
# it, where the pin placer put it beside the register port's pins in run 14
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set clock_pins [list core_clk $middle reg_clk [expr {$middle + 4.5}]]
foreach {name x} $clock_pins {
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.4} -force_to_die_boundary
}

# The pin placer keeps 1 um clear on either side of each clock pin. Packed at its minimum distance beside
# core_clk, whose wire is wider and spaced wider, scan_out[12] and csr_wdata[16] left one M5 spacing violation
# that detailed routing carried until its 61st iteration.
set clock_windows {}
foreach {name x} $clock_pins {
  lappend clock_windows -exclude [format "bottom:%.2f-%.2f" [expr {$x - 1.0}] [expr {$x + 1.0}]]
}

# request in, west edge below the descriptor pair
lassign [box u_desc.*u_ram_low.u_macro] - desc_bottom - -
set_io_pin_constraint -pin_names [ports {req_*}] -region [format "left:%.2f-%.2f" [expr {[$core yMin] / double($dbu) + 2.0}] [expr {$desc_bottom - $halo - 2.0}]]

# page-list fetch, north edge over the channels of the two L2 pairs
lassign [box u_l2.*u_data_way0_low.u_macro] - - way0_left -
lassign [box u_l2.*u_data_way0_high.u_macro] way0_right - - -
lassign [box u_l2.*u_data_way1_low.u_macro] - - way1_left -
lassign [box u_l2.*u_data_way1_high.u_macro] way1_right - - -
set low_half {}
set high_half {}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend low_half "fetch_rsp_data\[$bit\]"
  lappend high_half "fetch_rsp_data\[[expr {$bit + 128}]\]"
}
set_io_pin_constraint -pin_names [concat $low_half [ports {fetch_rsp_valid fetch_rsp_ready fetch_rsp_id*}]] \
  -region [format "top:%.2f-%.2f" [expr {$way0_left + 1.0}] [expr {$way0_right - 1.0}]]
set_io_pin_constraint -pin_names [concat $high_half [ports {fetch_req_*}]] \
  -region [format "top:%.2f-%.2f" [expr {$way1_left + 1.0}] [expr {$way1_right - 1.0}]]

# segments and completions, east edge between the L1 pair and the merge pair
lassign [box u_l1.*u_data_way1.u_macro] - - - l1_top
lassign [box u_merge.*u_returned.u_macro] - merge_bottom - -
set_io_pin_constraint -pin_names [ports {seg_* pcpl_* cpl_*}] \
  -region [format "right:%.2f-%.2f" [expr {$l1_top + $halo + 2.0}] [expr {$merge_bottom - $halo - 2.0}]]

# register port, scan, test and reset ports, south edge west of the L1 pair
lassign [box u_l1.*u_data_way0.u_macro] l1_left - - -
set_io_pin_constraint -pin_names [ports {csr_* reg_rst_n core_rst_n scan_* test_mode}] \
  -region [format "bottom:%.2f-%.2f" [expr {[$core xMin] / double($dbu) + 2.0}] [expr {$l1_left - $halo - 2.0}]]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks {*}$clock_windows

# the flow's own pin placement must keep these
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus LOCKED
  }
}
