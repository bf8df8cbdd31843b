source scripts/stage_timing.tcl

# data path delay, from the launch point to the endpoint, in ps
proc path_delay {path_end} {
  set points [get_property $path_end points]
  return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
}

# The extracted result writes its worst setup paths, pin by pin with their edges, one endpoint each. It
# writes more than are compared, because paths through cells that the ECO stage added after global route
# are passed over there.
set paths $::env(CORRELATION_PATHS)
if {$stage eq "final"} {
  set ranked {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count $::env(CORRELATION_POOL) \
    -endpoint_path_count 1] {
    lappend ranked [list [get_property $path_end slack] $path_end]
  }
  set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$::env(CORRELATION_POOL) - 1}]]
  set stream [open $paths w]
  foreach row $ranked {
    lassign $row slack path_end
    set pins [lmap point [get_property $path_end points] { list [get_full_name [$point pin]] [$point edge] }]
    puts $stream [list $slack [path_delay $path_end] $pins]
  }
  close $stream
  puts [format "extracted: %d paths, slack %.1f to %.1f ps, written to %s" [llength $ranked] \
    [lindex $ranked 0 0] [lindex $ranked end 0] $paths]
  puts "checked route correlation: 0 failed"
  exit
}

# the worst paths at global route, held to each pin and edge
suppress_message STA 1010
set differences {}
set missing 0
set added 0
set stream [open $paths]
while {[llength $differences] < $::env(CORRELATION_COUNT) && [gets $stream row] >= 0} {
  lassign $row slack extracted pins
  set options {}
  set absent 0
  foreach pin $pins kind [concat from [lrepeat [expr {[llength $pins] - 2}] through] to] {
    lassign $pin name edge
    lappend options [format "-%s_%s" [expr {$edge eq "^" ? "rise" : "fall"}] $kind] [get_pins -quiet $name]
    if {![llength [lindex $options end]]} {
      lset options end [get_ports -quiet $name]
    }
    if {![llength [lindex $options end]] && ![llength [get_cells -quiet [file dirname $name]]]} {
      set absent 1
      break
    }
  }
  if {$absent} {
    incr added
    continue
  }
  set path_end [lindex [find_timing_paths -path_delay max -corner slow {*}$options] 0]
  if {$path_end eq "" || [llength [get_property $path_end points]] != [llength $pins]} {
    puts "not found at global route: [lindex $pins end 0]"
    incr missing
    continue
  }
  lappend differences [expr {([path_delay $path_end] - $extracted) / $extracted}]
}
close $stream

set count [llength $differences]
if {$count < $::env(CORRELATION_COUNT)} {
  puts "FAIL route_correlation $count paths of the extracted result found at global route, $::env(CORRELATION_COUNT) wanted"
  puts "checked route correlation: 1 failed"
  exit 1
}
set signed [lsort -real $differences]
set absolute [lsort -real [lmap difference $differences { expr {abs($difference)} }]]
set median [expr {100.0 * [lindex $absolute [expr {$count / 2}]]}]
puts [format "global route against extraction over %d paths: median %+.2f%%, from %+.2f%% to %+.2f%%" $count \
  [expr {100.0 * [lindex $signed [expr {$count / 2}]]}] [expr {100.0 * [lindex $signed 0]}] [expr {100.0 * [lindex $signed end]}]]

set limit $::env(CORRELATION_LIMIT_PCT)
set ok [expr {$median <= $limit && !$missing}]
puts [format "%s route_correlation median difference %.2f%% over %d paths (%d not found, %d passed over for a cell added after global route), limit %s%%" \
  [expr {$ok ? "PASS" : "FAIL"}] $median $count $missing $added $limit]
puts "checked route correlation: [expr {!$ok}] failed"
if {!$ok} {
  exit 1
}
