source scripts/stage_timing.tcl

# worst setup slack of every endpoint at the slow corner, in ps
set slacks {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1] {
  set name [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
    dict set slacks $name $slack
  }
}
set ranked [lsort -real -index 1 [lmap {name slack} $slacks { list $name $slack }]]

# worst path of each reference endpoint, pin by pin, for the drift classes
proc write_paths {reference file} {
  set pins {}
  set stream [open $reference]
  while {[gets $stream row] >= 0} {
    set name [lindex $row 0]
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin]} {
      lappend pins $pin
    }
  }
  close $stream
  suppress_message STA 1010
  report_checks -path_delay max -corner slow -to $pins -group_path_count [llength $pins] -endpoint_path_count 1 \
    -format json > $file
}

# The routed, extracted result writes its worst endpoints for the stages to be held against.
set reference $::env(DRIFT_REFERENCE)
if {$stage eq "final"} {
  set stream [open $reference w]
  foreach row [lrange $ranked 0 [expr {$::env(DRIFT_ENDPOINTS) - 1}]] {
    puts $stream $row
  }
  close $stream
  if {[env_var_exists_and_non_empty DRIFT_PATHS]} {
    write_paths $reference $::env(DRIFT_PATHS)
  }
  puts [format "final: %d endpoints, worst %.1f ps, %d written to %s" [llength $ranked] [lindex $ranked 0 1] \
    [expr {min([llength $ranked], $::env(DRIFT_ENDPOINTS))}] $reference]
  puts "checked stage drift: 0 failed"
  exit
}

if {[env_var_exists_and_non_empty DRIFT_PATHS]} {
  write_paths $reference $::env(DRIFT_PATHS)
}

# drift is the stage's slack less the routed one, positive where the stage was optimistic
set drifts {}
set stream [open $reference]
set wanted 0
while {[gets $stream row] >= 0} {
  incr wanted
  lassign $row name final_slack
  if {[dict exists $slacks $name]} {
    lappend drifts [expr {[dict get $slacks $name] - $final_slack}]
  }
}
close $stream
if {![llength $drifts]} {
  puts "FAIL stage_drift:$stage no endpoint of the routed result is timed at this stage"
  puts "checked stage drift: 1 failed"
  exit 1
}

# the margin is the drift that nine endpoints in ten stay within
set drifts [lsort -real $drifts]
set count [llength $drifts]
set median [lindex $drifts [expr {$count / 2}]]
set worst_tenth [lindex $drifts [expr {int(ceil(0.9 * $count)) - 1}]]
set margin [expr {max(0, int(ceil($worst_tenth)))}]
set period [get_property [lindex [all_clocks] 0] period]
puts [format "%s: %d of %d endpoints, drift median %+.1f ps, worst 10%% from %+.1f ps, largest %+.1f ps" \
  $stage $count $wanted $median $worst_tenth [lindex $drifts end]]
puts [format "%s: margin %d ps (%.1f%% of %.0f ps)" $stage $margin [expr {100.0 * $margin / $period}] $period]

set in_use $::env(DRIFT_MARGIN_PS)
set ok [expr {$margin <= $in_use}]
puts [format "%s stage_drift:%s %d ps needed, %s ps in use" [expr {$ok ? "PASS" : "FAIL"}] $stage $margin $in_use]
puts "checked stage drift: [expr {!$ok}] failed"
if {!$ok} {
  exit 1
}
