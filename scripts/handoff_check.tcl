lassign $argv views figures
set setup_hold_tolerance $::env(HANDOFF_SETUP_HOLD_PS)
set output_tolerance $::env(HANDOFF_OUTPUT_PS)
set sdc_tolerance $::env(HANDOFF_SDC_PS)
set failures 0

proc result {ok item detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] handoff:$item $detail"
  if {!$ok} {
    incr ::failures
  }
}

proc read_lines {path} {
  if {![file exists $path]} {
    error "$path is missing"
  }
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

proc numbers {text} {
  set values {}
  foreach value [split [string map {\" "" " " ""} $text] ,] {
    if {![string is double -strict $value]} {
      error "unparsed number '$value'"
    }
    lappend values $value
  }
  return $values
}

# Liberty model: {pin {clock {kind group}}}, each group with its values and, at outputs, its loads
proc read_model {path} {
  set arcs {}
  set pins {}
  set pin ""
  set group ""
  set table ""
  set depth 0
  set group_depth -1
  set number 0
  foreach line [read_lines $path] {
    incr number
    set line [string trim $line]
    if {[regexp {^pin\("([^"]+)"\) \{$} $line -> pin]} {
      dict set pins $pin 1
    } elseif {$line eq "timing() \{"} {
      set group [dict create]
      set group_depth $depth
    } elseif {[regexp {^related_pin : "([^"]+)";$} $line -> clock]} {
      dict set group clock $clock
    } elseif {[regexp {^timing_type : (\S+);$} $line -> type]} {
      switch -- $type {
        setup_rising {dict set group kind setup}
        hold_rising {dict set group kind hold}
        rising_edge {dict set group kind output}
        min_clock_tree_path - max_clock_tree_path {dict set group kind tree}
        default {error "$path line $number: arc type $type is not checked"}
      }
    } elseif {[regexp {^(rise|fall)_constraint\(scalar\) \{$} $line -> edge]} {
      set table $edge
    } elseif {[regexp {^cell_(rise|fall)\(\S+\) \{$} $line -> edge]} {
      set table $edge
    } elseif {[regexp {^index_1\((.*)\);$} $line -> text] && $table ne ""} {
      dict set group index $table [numbers $text]
    } elseif {[regexp {^values\((.*)\);$} $line -> text] && $table ne ""} {
      dict set group values $table [numbers $text]
    }
    incr depth [expr {[string length $line] - [string length [string map {\{ ""} $line]]}]
    set closing [expr {[string length $line] - [string length [string map {\} ""} $line]]}]
    if {$closing} {
      incr depth -$closing
      set table ""
      if {$depth == $group_depth} {
        if {![dict exists $group kind]} {
          error "$path line $number: timing group without a type"
        }
        set kind [dict get $group kind]
        if {$kind ne "tree"} {
          if {![dict exists $group clock] || ![dict exists $group values]} {
            error "$path line $number: $kind arc of $pin without a related pin or values"
          }
          dict set arcs $pin [dict get $group clock] $kind $group
        }
        set group ""
        set group_depth -1
      }
    }
  }
  if {$depth != 0 || ![dict size $pins]} {
    error "$path is cut short or holds no pin"
  }
  return [list $pins $arcs]
}

# value of a one-dimensional table at load x, by linear interpolation
proc at_load {index values x} {
  if {[llength $index] != [llength $values] || [llength $index] < 2} {
    error "table of [llength $values] values on [llength $index] loads"
  }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && [lindex $index $i+1] < $x} {incr i} {}
  lassign [lrange $index $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# flat figures: inputs {port {clock {setup_rise setup_fall hold_rise hold_fall macro}}}, outputs alike
proc read_flat {path} {
  set flat [dict create inputs {} outputs {} constants {} load {} corner {}]
  foreach line [read_lines $path] {
    if {$line eq ""} {
      continue
    }
    if {[regexp {^corner (\S+) load (\S+)$} $line -> corner load]} {
      dict set flat corner $corner
      dict set flat load $load
    } elseif {[regexp {^(constant|untimed) (\S+)$} $line -> kind port]} {
      dict set flat constants $port 1
    } elseif {[regexp {^(input|output) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) ([01])$} $line -> kind port clock a b c d macro]} {
      dict set flat ${kind}s $port $clock [list $a $b $c $d $macro]
    } else {
      error "$path: unparsed line '$line'"
    }
  }
  if {[dict get $flat load] eq ""} {
    error "$path has no corner line"
  }
  return $flat
}

# the model against the flat timing of one corner and mode
# Each arc outside its tolerance is listed, and fails its kind (setup, hold, output) for the model. A port
# or arc that only one side has fails the item arcs.
proc check_model {name model_path flat_path estimated} {
  lassign [read_model $model_path] pins arcs
  set flat [read_flat $flat_path]
  set load [dict get $flat load]
  set tolerances [dict create setup $::setup_hold_tolerance hold $::setup_hold_tolerance output $::output_tolerance]
  set compared {setup 0 hold 0 output 0}
  set over {setup 0 hold 0 output 0}
  set worst {setup {0 -} hold {0 -} output {0 -}}
  set missing {}
  set estimates {}

  foreach kind {input output} {
    dict for {port clocks} [dict get $flat ${kind}s] {
      if {![dict exists $pins $port]} {
        lappend missing "$port is not a pin of the model"
        continue
      }
      dict for {clock figures} $clocks {
        lassign $figures late_rise late_fall early_rise early_fall macro
        set timed [expr {$early_rise ne "-" || $early_fall ne "-"}]
        set checks [expr {$kind eq "input" ? {setup hold} : {output}}]
        foreach check $checks {
          set flat_values [expr {$check eq "hold" ? [list $early_rise $early_fall] : [list $late_rise $late_fall]}]
          if {![dict exists $arcs $port $clock $check]} {
            if {$timed} {
              lappend missing "$port has no $check arc to $clock, which the flat block times"
            }
            continue
          }
          set group [dict get $arcs $port $clock $check]
          foreach edge {rise fall} flat_value $flat_values {
            if {![dict exists $group values $edge]} {
              continue
            }
            if {$flat_value eq "-"} {
              lappend missing "$port has a $check $edge arc to $clock with no such path in the flat block"
              continue
            }
            if {$check eq "output"} {
              set value [at_load [dict get $group index $edge] [dict get $group values $edge] $load]
            } else {
              set value [lindex [dict get $group values $edge] 0]
            }
            set difference [expr {$value - $flat_value}]
            dict incr compared $check
            if {abs($difference) > abs([lindex [dict get $worst $check] 0])} {
              dict set worst $check [list $difference $port]
            }
            if {$macro && $estimated} {
              dict set estimates $port 1
            }
            if {abs($difference) > [dict get $tolerances $check]} {
              dict incr over $check
              puts [format "  over model/%s/%s %s %s to %s: model %.2f ps, flat %.2f ps" $name $check $port $edge $clock $value $flat_value]
            }
          }
        }
      }
    }
  }

  dict for {port clocks} $arcs {
    dict for {clock kinds} $clocks {
      set kind [expr {[dict exists $kinds output] ? "outputs" : "inputs"}]
      if {![dict exists $flat $kind $port $clock]} {
        lappend missing "$port has arcs to $clock that the flat timing has no figure for"
      }
    }
  }

  foreach item $missing {
    puts "  missing model/$name $item"
  }
  result [expr {![llength $missing]}] model/$name/arcs "[llength $missing] ports or arcs on one side only"
  foreach check {setup hold output} {
    lassign [dict get $worst $check] difference port
    set count [dict get $compared $check]
    result [expr {$count && ![dict get $over $check]}] model/$name/$check [format \
      "%d arcs, %d beyond %s ps, largest difference %.2f ps (%s)" $count [dict get $over $check] \
      [dict get $tolerances $check] $difference $port]
  }
  if {[dict size $estimates]} {
    puts "  estimate model/$name through the typical-only SRAM views: [join [lsort -dictionary [dict keys $estimates]]]"
  }
}

# the abstract against the routed design's pins and straps
proc shape {layer args} {
  set shape [list $layer]
  foreach value $args {
    if {![string is double -strict $value]} {
      error "unparsed coordinate '$value'"
    }
    lappend shape [format %.3f $value]
  }
  return $shape
}

proc edge_of {die_x die_y x1 y1 x2 y2} {
  set edges {}
  if {$x1 == 0} {lappend edges west}
  if {$x2 == $die_x} {lappend edges east}
  if {$y1 == 0} {lappend edges south}
  if {$y2 == $die_y} {lappend edges north}
  return [join $edges +]
}

proc check_abstract {lef_path pins_path} {
  set design {}
  set straps {}
  foreach line [read_lines $pins_path] {
    if {$line eq ""} {
      continue
    }
    if {[regexp {^die (\S+) (\S+)$} $line -> die_x die_y]} {
    } elseif {[regexp {^pin (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name layer x1 y1 x2 y2]} {
      dict lappend design $name [shape $layer $x1 $y1 $x2 $y2]
    } elseif {[regexp {^strap (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name layer x1 y1 x2 y2]} {
      dict lappend straps $name [shape $layer $x1 $y1 $x2 $y2]
    } else {
      error "$pins_path: unparsed line '$line'"
    }
  }

  set abstract {}
  set obstructions {}
  set size ""
  set pin ""
  set layer ""
  set in_obstruction 0
  foreach line [read_lines $lef_path] {
    set line [string trim $line]
    if {[regexp {^SIZE (\S+) BY (\S+) ;$} $line -> width height]} {
      set size [list $width $height]
    } elseif {[regexp {^PIN (\S+)$} $line -> pin]} {
      dict set abstract $pin {}
    } elseif {[regexp {^END (\S+)$} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$line eq "OBS"} {
      set in_obstruction 1
    } elseif {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
      if {$in_obstruction} {
        dict set obstructions $layer {}
      }
    } elseif {[regexp {^RECT +(\S+) (\S+) (\S+) (\S+) ;$} $line -> x1 y1 x2 y2]} {
      if {$in_obstruction} {
        dict lappend obstructions $layer [lrange [shape $layer $x1 $y1 $x2 $y2] 1 end]
      } elseif {$pin ne ""} {
        dict lappend abstract $pin [shape $layer $x1 $y1 $x2 $y2]
      } else {
        error "$lef_path: rectangle outside a pin or the obstructions"
      }
    } elseif {$line eq "END" && $in_obstruction} {
      set in_obstruction 0
    }
  }

  set ok [expr {$size ne "" && [lindex $size 0] == $die_x && [lindex $size 1] == $die_y}]
  result $ok abstract/size "$size against the die's $die_x $die_y"

  set wrong {}
  set checked 0
  dict for {name shapes} $design {
    incr checked
    if {![dict exists $abstract $name]} {
      lappend wrong "$name missing"
      continue
    }
    set placed {}
    foreach shape $shapes {
      lappend placed [list [lindex $shape 0] [edge_of $die_x $die_y {*}[lrange $shape 1 end]] {*}[lrange $shape 1 end]]
    }
    set given {}
    foreach shape [dict get $abstract $name] {
      lappend given [list [lindex $shape 0] [edge_of $die_x $die_y {*}[lrange $shape 1 end]] {*}[lrange $shape 1 end]]
    }
    if {[lsort $placed] ne [lsort $given]} {
      lappend wrong "$name: abstract {[join $given {, }]} routed {[join $placed {, }]}"
    }
  }
  dict for {name shapes} $abstract {
    if {![dict exists $design $name] && ![dict exists $straps $name]} {
      lappend wrong "$name is not a pin of the design"
    }
  }
  foreach item $wrong {
    puts "  wrong $item"
  }
  result [expr {![llength $wrong]}] abstract/pins \
    "[expr {$checked - [llength $wrong]}] of $checked signal pins match the routed design in name, layer, edge and place"

  foreach name {VDD VSS} {
    set routed [lsort [expr {[dict exists $straps $name] ? [dict get $straps $name] : {}}]]
    set given [lsort [expr {[dict exists $abstract $name] ? [dict get $abstract $name] : {}}]]
    result [expr {[llength $routed] && $routed eq $given}] abstract/$name \
      "[llength $given] pin shapes against [llength $routed] straps on M8 and M9"
  }

  set layers [lsort [dict keys $obstructions]]
  set whole 1
  dict for {layer boxes} $obstructions {
    if {$boxes ne [list [lrange [shape {} 0 0 $die_x $die_y] 1 end]]} {
      set whole 0
    }
  }
  result [expr {$layers eq {M1 M2 M3 M4 M5 M6 M7} && $whole}] abstract/obstructions "layers $layers"
}

# port slack of one timing: {corner name worst {setup hold} means {clock ps} ports {port {kind setup hold}}}
proc slack_figures {path line values} {
  foreach value $values {
    if {$value ne "none" && ![string is double -strict $value]} {
      error "$path: unparsed figure '$value' in '$line'"
    }
  }
  return $values
}

proc read_slack {path} {
  set slack [dict create corner {} worst {} means {} ports {}]
  foreach line [read_lines $path] {
    if {$line eq ""} {
      continue
    }
    if {[regexp {^corner (\S+)$} $line -> corner]} {
      dict set slack corner $corner
    } elseif {[regexp {^mean (\S+) (\S+)$} $line -> clock value] && [string is double -strict $value]} {
      dict set slack means $clock $value
    } elseif {[regexp {^worst (\S+) (\S+)$} $line -> setup hold]} {
      dict set slack worst [slack_figures $path $line [list $setup $hold]]
    } elseif {[regexp {^port (\S+) (input|output) (\S+) (\S+)$} $line -> port kind setup hold]} {
      dict set slack ports $port [list $kind {*}[slack_figures $path $line [list $setup $hold]]]
    } elseif {[regexp {^port (\S+) (clock|constant|untimed)$} $line -> port kind]} {
      dict set slack ports $port [list $kind]
    } else {
      error "$path: unparsed line '$line'"
    }
  }
  if {[dict get $slack corner] eq "" || [dict get $slack worst] eq "" || ![dict size [dict get $slack ports]]} {
    error "$path has no corner, worst slack or ports"
  }
  return $slack
}

# lines of a constraint view that a plain SDC reader would not take
proc plain_problems {path corner} {
  set commands {create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_uncertainty
    set_clock_transition set_propagated_clock set_input_delay set_output_delay set_driving_cell set_input_transition
    set_load set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing
    set_timing_derate set_max_transition set_max_capacitance set_max_fanout}
  set getters {get_ports get_clocks get_pins get_cells get_nets get_lib_cells all_inputs all_outputs all_clocks
    all_registers}
  set lines [read_lines $path]
  set problems {}
  if {![regexp "^# .* at $corner\\M.*make handoff" [lindex $lines 0]]} {
    lappend problems "line 1 does not name the corner $corner and make handoff"
  }
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set command [lindex [split $line] 0]
    if {$command ni $commands} {
      lappend problems "line $number: $command is not an SDC command"
    }
    if {[regexp {[$;\\]} $line]} {
      lappend problems "line $number: variable, separator or continued line"
    }
    foreach {match getter} [regexp -all -inline {\[([A-Za-z_]\w*)} $line] {
      if {$getter ni $getters} {
        lappend problems "line $number: \[$getter"
      }
    }
  }
  return $problems
}

# the plain constraint view against the block's own constraints at one mode and corner
# Each is timed on the extracted database in a session of its own. Every port's worst setup and hold
# slack and the block's worst must agree within the tolerance, and a port or figure on one side only fails.
proc check_sdc {name view_path block_path view_slack_path} {
  set item sdc/[string map {_ /} $name]
  set corner [lindex [split $name _] end]
  if {[catch {
    set block [read_slack $block_path]
    set view [read_slack $view_slack_path]
    set problems [plain_problems $view_path $corner]
  } message]} {
    result 0 $item $message
    return
  }

  set compared 0
  set over 0
  set worst {0 -}
  set missing {}
  set pairs [list "whole block" [dict get $block worst] [dict get $view worst]]
  foreach port [lsort -dictionary -unique [concat [dict keys [dict get $block ports]] [dict keys [dict get $view ports]]]] {
    foreach side {block view} {
      if {![dict exists [set $side] ports $port]} {
        lappend missing "$port is not in the $side's list"
      }
    }
    if {![dict exists $block ports $port] || ![dict exists $view ports $port]} {
      continue
    }
    set given [dict get $block ports $port]
    set read [dict get $view ports $port]
    if {[lindex $given 0] ne [lindex $read 0]} {
      lappend missing "$port is [lindex $given 0] under the constraints and [lindex $read 0] under the view"
    } elseif {[llength $given] == 3} {
      lappend pairs $port [lrange $given 1 2] [lrange $read 1 2]
    }
  }
  foreach {port given read} $pairs {
    foreach check {setup hold} constraint $given timed $read {
      if {$constraint eq "none" && $timed eq "none"} {
        continue
      }
      if {$constraint eq "none" || $timed eq "none"} {
        lappend missing "$port $check slack is $constraint under the constraints and $timed under the view"
        continue
      }
      set difference [expr {$timed - $constraint}]
      incr compared
      if {abs($difference) > abs([lindex $worst 0])} {
        set worst [list $difference "$port $check"]
      }
      if {abs($difference) > $::sdc_tolerance} {
        incr over
        puts [format "  over %s %s %s: constraints %.4f ps, view %.4f ps" $item $port $check $constraint $timed]
      }
    }
  }

  foreach line $missing {
    puts "  missing $item $line"
  }
  foreach line $problems {
    puts "  plain $item $line"
  }
  set means {}
  dict for {clock value} [dict get $block means] {
    lappend means "$clock [format %.3f $value] ps"
  }
  set ok [expr {$compared && !$over && ![llength $missing] && ![llength $problems] && [llength $means]}]
  result $ok $item [format "%d ports, %d slacks, %d beyond %s ps, largest difference %.4f ps (%s), %d one-sided,\
    %d not plain; mean arrival %s" [dict size [dict get $block ports]] $compared $over $::sdc_tolerance \
    [lindex $worst 0] [lindex $worst 1] [llength $missing] [llength $problems] \
    [expr {[llength $means] ? [join $means {, }] : "missing"}]]
}

check_abstract $views/mrt.lef $figures/pins.txt
foreach path [lsort [glob -nocomplain $figures/flat_*.txt]] {
  set name [string range [file rootname [file tail $path]] 5 end]
  set corner [lindex [split $name _] end]
  check_model $name $views/mrt_$name.lib $path [expr {$corner ne "TT"}]
}
if {![llength [glob -nocomplain $figures/flat_*.txt]]} {
  result 0 model "no flat figures in $figures"
}
foreach path [lsort [glob -nocomplain $figures/sdc_*.txt]] {
  set name [string range [file rootname [file tail $path]] 4 end]
  check_sdc $name $views/mrt_$name.sdc $path $figures/view_$name.txt
}
if {![llength [glob -nocomplain $figures/sdc_*.txt]]} {
  result 0 sdc "no slack figures of the constraints in $figures"
}
puts "checked handoff views: $failures failed"
if {$failures} {
  exit 1
}
