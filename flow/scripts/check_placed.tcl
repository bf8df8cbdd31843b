source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

proc result {name ok detail} {
  puts [format "%s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

# every name in the committed constraints must match something
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command sdc_$command
  proc $command {args} [format {
    set found [sdc_%1$s {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "%1$s $args"
    }
    return $found
  } $command]
}
set unmatched {}
read_sdc $::env(CHECK_SDC)
result sdc [expr {![llength $unmatched]}] "$::env(CHECK_SDC): [llength $unmatched] queries match nothing [lrange $unmatched 0 4]"

# every endpoint constrained, in both modes
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement
set report [exec mktemp]
tee -quiet -file $report {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks}
set channel [open $report]
set text [read $channel]
close $channel
file delete $report
set problems [regexp -all -line {^Warning: .*} $text]
result constrained [expr {$problems == 0}] "check_setup: $problems warnings [string range $text 0 300]"

# macros: placed, fixed, R0 or MY, inside the core, on the manufacturing grid, apart
set core [$block getCoreArea]
set grid [[$block getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set legal [expr {[$inst getPlacementStatus] in {LOCKED FIRM} && [$inst getOrient] in {R0 MY}
    && [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]
    && [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$box xMax] > [$next xMin] && [$box yMin] < [$next yMax] && [$box yMax] > [$next yMin]} {
      set legal 0
    }
  }
  result macro $legal "[$inst getName] [$inst getOrient] [$inst getPlacementStatus] at [$box xMin] [$box yMin]"
}

# every supply pin on its net, and each supply net one connected grid
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
result supply [expr {![llength $open]}] "[llength $open] supply pins unconnected [lrange $open 0 4]"
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net -dont_require_terminals} message]}]
  result grid $ok "$net [expr {$ok ? {connected} : $message}]"
}

if {$failures} {
  puts "placed checks: $failures failed"
  exit 1
}
puts "placed checks: all passed"
