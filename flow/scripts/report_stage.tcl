source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# ideal clocks before the tree, the built tree after it
if {$stage eq "3_place"} {
  set conditions "estimated wires, ideal clocks"
  read_sdc flow/sdc/func.sdc
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_sdc flow/sdc/func.sdc
  set_propagated_clock [all_clocks]
  if {$stage eq "4_cts"} {
    set conditions "estimated wires, clock wires on M5, propagated clocks"
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  } else {
    set conditions "global-route wires, propagated clocks"
    estimate_parasitics -global_routing
  }
}
set report $::env(REPORTS_DIR)/${stage}_paths.rpt

# the plan's path classes, first match wins; slack of a path end is in ps
proc unit {name} {
  return [expr {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit] ? $unit : "top"}]
}

proc path_class {start end} {
  set from [unit $start]
  set to [unit $end]
  if {[llength [get_ports -quiet $start]] || [llength [get_ports -quiet $end]]} {
    return "I/O"
  } elseif {[string match */ENA $end]} {
    return "clock gate enable"
  } elseif {[string match *u_macro/* $start] && $from eq "u_l1" && $to eq "u_l1"} {
    return "way select"
  } elseif {[string match *u_macro/* $start]} {
    return "macro to register"
  } elseif {$from eq "u_merge" && $to eq "u_merge"} {
    return "merge read-modify-write"
  } elseif {$from in {u_req_in u_desc} && $to in {u_req_in u_desc}} {
    return "64-bit arithmetic"
  } elseif {$from in {u_miss u_l2} && $to eq "u_l1"} {
    return "L1 fill"
  }
  return "other, $from to $to"
}

set worst {}
set failing {}
set total {}
set examples {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 100.0] {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  set class [path_class $start $end]
  if {![dict exists $failing $class]} {
    dict set failing $class 0
  }
  if {$slack < 0} {
    dict incr failing $class
  }
  dict set total $class [expr {([dict exists $total $class] ? [dict get $total $class] : 0.0) + min($slack, 0.0)}]
  if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
    dict set worst $class $slack
    dict set examples $class [list $start $end]
  }
}

set channel [open $report w]
puts $channel "setup at the slow corner, $stage: func.sdc, $conditions"
puts $channel [format "worst slack %.1f ps, total negative slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
foreach corner {slow fast} {
  set hold [lindex [find_timing_paths -path_delay min -corner $corner] 0]
  puts $channel [format "hold at the %s corner: worst slack %.1f ps" $corner [get_property $hold slack]]
}
puts $channel ""
puts $channel "endpoints with under 100 ps of slack, by class"
puts $channel [format "%-28s %9s %11s %12s  %s" class failing "worst (ps)" "total (ps)" "worst path"]
foreach class [lsort [dict keys $worst]] {
  lassign [dict get $examples $class] start end
  puts $channel [format "%-28s %9d %11.1f %12.1f  %s -> %s" $class [dict get $failing $class] \
    [dict get $worst $class] [dict get $total $class] $start $end]
}
close $channel
puts [exec cat $report]

foreach class [lsort [dict keys $worst]] {
  lassign [dict get $examples $class] start end
  report_checks -path_delay max -corner slow -to $end -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
}
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
