source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# registers kept apart from their equals
foreach register $::env(SYNTH_KEEP_REGISTERS) {
  set split [string last . $register]
  set cells "*\$$::env(DESIGN_NAME).[string range $register 0 [expr {$split - 1}]]/c:\$driver\$[string range $register [expr {$split + 1}] end]"
  if {![llength [tee -q -s result.string select -list $cells]]} {
    error "synthesis finds no register $register"
  }
  setattr -set keep 1 $cells
}

# unpacked arrays to registers, one word per entry
# memory_map names each word's flops after the array and its index (entry_count[4]), as the RTL comparison
# does. Left to synth, the miss entries' arrays are first widened to two words of eight entries, whose flops
# (entry_count[0][100]) pair with no RTL register. Read registers stay out of the arrays for the same reason.
memory -nordff -nowiden m:* %m

# units stay apart until mapped, so that their cells can be counted
synth -run :fine {*}$::env(SYNTH_ARGS)
foreach module [tee -q -s result.string select -list-mod mrt_*] {
  set wrapper 0
  foreach pattern $::env(SYNTH_WRAPPERS) {
    if {[string match $pattern $module]} {
      set wrapper 1
    }
  }
  if {!$wrapper} {
    setattr -mod -set keep_hierarchy 1 $module
  }
}
synth -flatten -run coarse:fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v {*}$::env(SYNTH_ARGS)
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)
chformal -remove
opt -purge

# clock gates from register enables, test enable tied low until scan stitching
# clockgate takes no flop whose reset overrides its enable, so the reset joins the enable first.
splitnets
set gateable {}
foreach cell {$_DFF_P_ $_DFFE_PP_ $_SDFF_PP0_ $_SDFF_PN0_ $_SDFF_PP1_ $_SDFF_PN1_
    $_SDFFCE_PP0P_ $_SDFFCE_PN0P_ $_SDFFCE_PP1P_ $_SDFFCE_PN1P_ $_DFF_PP0_ $_DFF_PN0_ $_DFF_PP1_ $_DFF_PN1_} {
  lappend gateable -cell $cell 01
}
dfflegalize {*}$gateable
opt_merge
opt_clean
clockgate -pos {*}$::env(SYNTH_CLOCK_GATE) -tie_lo $::env(SYNTH_CLOCK_GATE_TEST) -min_net_size $::env(SYNTH_CLOCK_GATE_MIN)

# registers named after their outputs
renames -wire t:*DFF*

set dont_use_args {}
foreach cell [concat $::env(DONT_USE_CELLS) $::env(SYNTH_DONT_USE)] {
  lappend dont_use_args -dont_use $cell
}
if {[env_var_exists_and_non_empty LATCH_MAP_FILE]} {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

set clock_period [string trim [exec cat $::env(SDC_FILE_CLOCK_PERIOD)]]
abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $::env(OBJECTS_DIR)/abc.constr -D $clock_period

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# cells by unit, before the units are flattened
tee -q -o $::env(OBJECTS_DIR)/synth_units.json stat -json {*}$lib_args
package require json
set channel [open $::env(OBJECTS_DIR)/synth_units.json]
set text [read $channel]
set modules [dict get [json::json2dict [string range $text [string first "\{" $text] end]] modules]
close $channel
set units {}
dict for {name figures} $modules {
  if {![regexp {\$[^.]+\.(u_[A-Za-z0-9_]+)} $name -> unit]} {
    set unit top
  }
  set flops 0
  dict for {type count} [dict get $figures num_cells_by_type] {
    if {[regexp {DFF} $type]} {
      incr flops $count
    }
  }
  set cells [expr {[dict get $figures num_cells] - [dict get $figures num_submodules]}]
  dict incr units $unit.cells $cells
  dict incr units $unit.flops $flops

  # a module's area takes in its submodules'
  if {$unit eq "top" || [regexp {\$[^.]+\.u_[A-Za-z0-9_]+$} $name]} {
    dict set units $unit.area [dict get $figures area]
  }
}
dict for {key value} $units {
  if {[string match *.area $key] && $key ne "top.area"} {
    dict set units top.area [expr {[dict get $units top.area] - $value}]
  }
}
set report [open $::env(REPORTS_DIR)/synth_units.txt w]
puts $report [format "%-12s %8s %8s %10s" unit cells flops area_um2]
foreach unit [lsort -unique [lmap key [dict keys $units] {lindex [split $key .] 0}]] {
  puts $report [format "%-12s %8d %8d %10.1f" $unit [dict get $units $unit.cells] [dict get $units $unit.flops] [dict get $units $unit.area]]
}
close $report
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
