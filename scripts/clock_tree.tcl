source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_DB)
set insertion_limit $::env(CLOCK_INSERTION_PS)
set skew_limit $::env(CLOCK_SKEW_PS)

source scripts/extracted.tcl

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source flow/scripts/clock_arrival.tcl

# arrival of each register's and each macro's clock pin, midway between early and late
set failures 0
lassign [clock_sinks core_clk] registers macros
if {![llength $registers] || ![llength $macros]} {
  puts "FAIL clock_tree:sinks [llength $registers] registers and [llength $macros] macro clock pins on core_clk"
  exit 1
}

puts [format "%-6s %9s %14s %15s %9s %16s %17s" corner registers "insertion (ps)" "earliest (ps)" "skew (ps)" "macros min (ps)" "macros max (ps)"]
foreach corner $::env(CORNERS) {
  set times [lmap pin $registers {clock_arrival [get_pins $pin] core_clk $corner}]
  set macro_times [lmap pin $macros {clock_arrival [get_pins $pin] core_clk $corner}]
  set insertion [tcl::mathfunc::max {*}$times]
  set earliest [tcl::mathfunc::min {*}$times]
  set skew [expr {$insertion - $earliest}]
  puts [format "%-6s %9d %14.1f %15.1f %9.1f %16.1f %17.1f" $corner [llength $times] $insertion $earliest $skew \
    [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
  foreach {item value limit} [list insertion $insertion $insertion_limit skew $skew $skew_limit] {
    set ok [expr {$value <= $limit}]
    puts [format "%s clock_tree:%s/%s %.1f ps, limit %s ps" [expr {$ok ? "PASS" : "FAIL"}] $item $corner $value $limit]
    incr failures [expr {!$ok}]
  }
}

# port registers against the mean, for the record
set ports [port_registers core_clk]
puts [format "%-6s %14s %15s %16s %16s" corner "port registers" "mean (ps)" "earliest (ps)" "latest (ps)"]
foreach corner $::env(CORNERS) {
  set arrivals [register_arrivals core_clk $corner]
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set offsets [lmap pin [dict keys $ports] {expr {[dict get $arrivals $pin] - $mean}}]
  puts [format "%-6s %14d %15.1f %+16.1f %+16.1f" $corner [llength $offsets] $mean \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

puts "checked clock tree: $failures failed"
if {$failures} {
  exit 1
}
