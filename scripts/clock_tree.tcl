source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_DB)
set insertion_limit $::env(CLOCK_INSERTION_PS)
set skew_limit $::env(CLOCK_SKEW_PS)

source scripts/extracted.tcl

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

# latency of each register's active edge, midway between early and late, and each macro clock pin's alike
set failures 0
set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
set macros {}
foreach pin [sta::all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[dict exists $registers $pin] || ![string match *u_macro/* $name]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if {[dict exists $times core_clk]} {
    dict set macros $pin [dict get $times core_clk]
  }
}

puts [format "%-6s %9s %14s %15s %9s %16s %17s" corner registers "insertion (ps)" "earliest (ps)" "skew (ps)" "macros min (ps)" "macros max (ps)"]
foreach corner $::env(CORNERS) {
  set times {}
  dict for {pin corners} $registers {
    lappend times [expr {[dict get $corners $corner] * 1e12}]
  }
  set insertion [tcl::mathfunc::max {*}$times]
  set earliest [tcl::mathfunc::min {*}$times]
  set skew [expr {$insertion - $earliest}]
  set macro_times {}
  dict for {pin corners} $macros {
    lappend macro_times [expr {[dict get $corners $corner] * 1e12}]
  }
  puts [format "%-6s %9d %14.1f %15.1f %9.1f %16.1f %17.1f" $corner [llength $times] $insertion $earliest $skew \
    [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
  foreach {item value limit} [list insertion $insertion $insertion_limit skew $skew $skew_limit] {
    set ok [expr {$value <= $limit}]
    puts [format "%s clock_tree:%s/%s %.1f ps, limit %s ps" [expr {$ok ? "PASS" : "FAIL"}] $item $corner $value $limit]
    incr failures [expr {!$ok}]
  }
}

puts "checked clock tree: $failures failed"
if {$failures} {
  exit 1
}
