source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DB)

# The mean clock arrival differs between corners, so each view holds at one corner only.
if {[llength $::env(CORNERS)] != 1} {
  error "load one corner for each constraint view, not $::env(CORNERS)"
}
read_spef $::env(HANDOFF_SPEF)

# constraints as sign-off reads them
# With HANDOFF_SDC, the block's own constraints are timed and the plain view is written from them.
# Without it, the view named by HANDOFF_VIEW is read as the chip's flow would read it, without the
# sign-off library and with no clock propagated by this script.
set block [info exists ::env(HANDOFF_SDC)]
if {$block} {
  set ::clock_tree_built 1
  source $::env(HANDOFF_SDC)
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
} else {
  read_sdc $::env(HANDOFF_VIEW)
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The timer keeps each net's reduced model from before the constraints' output loads until the
# parasitics are read again.
read_spef $::env(HANDOFF_SPEF)

# plain view
# A port delay given against at_mean_arrival counts from the clock arrival of the reference register
# that it names, the register nearest the mean. The timer takes that register's late arrival for -max
# and its early arrival for -min, and with the 5% derates the two lie about 19 ps either side of the
# mean at SS. The view writes each delay against the same arrival, an input's added to it and an
# output's taken from it, so that it times every port as the block's constraints do. Any line the
# translation does not know stops the run.
if {$block} {
  proc resolve {text} {
    while {[regexp -indices {\$(\w+)} $text match name]} {
      set name [string range $text {*}$name]
      if {![dict exists $::values $name]} {
        error "$::env(HANDOFF_SDC): \$$name is not set to a value the view can carry"
      }
      set text [string replace $text {*}$match [dict get $::values $name]]
    }
    return $text
  }

  set channel [open $::env(HANDOFF_SDC)]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel

  set values {}
  set arrivals {}
  set means {}
  set latencies {}
  set references {}
  set output {}
  foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} {
      lappend output $line
    } elseif {[string index $line end] eq "\\"} {
      error "$::env(HANDOFF_SDC): continued line '$line'"
    } elseif {$line eq "source /opt/signoff/sdc.tcl"} {
      set clocks {}
      foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
          lappend clocks [get_name $clock]
        }
      }
      lappend output "# propagated clocks" "set_propagated_clock \[get_clocks {$clocks}\]"
    } elseif {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
      dict set arrivals $name $clock
      if {![dict exists $means $clock]} {
        # the register that the constraints chose when they were read, not one chosen again now
        set mean [mean_clock_arrival $clock]
        set chosen [array names ::clock_arrival::chosen $clock,*]
        if {$mean <= 0 || [llength $chosen] != 1} {
          error "$clock: [llength $chosen] reference registers chosen by the constraints in $::env(HANDOFF_DB)"
        }
        set reference $::clock_arrival::chosen([lindex $chosen 0])
        set vertex [lindex [$reference vertices] 0]
        foreach side {max min} {
          set times [dict values [dict filter [::clock_arrival::edges $vertex rise $side] key [list $clock * rise]]]
          if {[llength $times] != 1} {
            error "$clock: no single $side arrival at [get_full_name $reference]"
          }
          dict set latencies $clock $side [sta::time_sta_ui [lindex $times 0]]
        }
        dict set references $clock [get_full_name $reference]
        dict set means $clock $mean
      }
    } elseif {[regexp {^set (\w+) (.+)$} $line -> name value]} {
      dict set values $name [resolve $value]
    } elseif {[regexp {^(set_input_delay|set_output_delay) \{\*\}\$(\w+)((?: -\w+)*) (-?[0-9.]+)( .+)$} $line \
                 -> command name flags delay tail]} {
      if {![dict exists $arrivals $name]} {
        error "$::env(HANDOFF_SDC): \$$name is not a clock arrival"
      }
      set clock [dict get $arrivals $name]
      if {[regexp { -max} $flags] == [regexp { -min} $flags]} {
        error "$::env(HANDOFF_SDC): '$line' names neither -max nor -min alone"
      }
      set arrival [dict get $latencies $clock [expr {[regexp { -max} $flags] ? "max" : "min"}]]
      set delay [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
      lappend output [resolve "$command -clock $clock$flags [format %.3f $delay]$tail"]
    } elseif {[regexp {^(set|create)_\w+ } $line] && [string first "\{*\}" $line] < 0} {
      lappend output [resolve $line]
    } else {
      error "$::env(HANDOFF_SDC): '$line' has no plain form"
    }
  }
  if {![dict size $means]} {
    error "$::env(HANDOFF_SDC) gives no port delay against a clock arrival"
  }

  set corner $::env(HANDOFF_CORNER)
  set mode [file rootname [file tail $::env(HANDOFF_SDC)]]
  set database [lindex [exec sha1sum $::env(HANDOFF_DB)] 0]
  set channel [open $::env(HANDOFF_VIEW) w]
  puts $channel "# mrt $mode mode at $corner, generated by make handoff from $::env(HANDOFF_SDC) and\
    $::env(HANDOFF_DB) (sha1 [string range $database 0 11])"
  dict for {clock mean} $means {
    puts $channel [format "# %s at %s: register mean %.3f ps; delays count from %s, late %.3f ps (-max), early %.3f ps (-min)" \
      $clock $corner $mean [dict get $references $clock] [dict get $latencies $clock max] [dict get $latencies $clock min]]
  }
  puts $channel "# times in ps and loads in fF, with the clocks propagated"
  puts $channel ""
  puts $channel [join $output \n]
  close $channel
}

# port figures
# Each port's worst setup and hold slack over all its paths, or none where no path is timed. A port
# that reaches no endpoint reads a slack of 0, not infinity, and a port held by case analysis reads
# the slack of a required time of 0, so both are listed without figures.
proc figure {port property} {
  set slack [get_property $port $property]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return none
  }
  return [format %.4f $slack]
}

set sources {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    dict set sources [get_full_name $pin] 1
  }
}

set channel [open $::env(HANDOFF_SLACK) w]
puts $channel "corner $::env(CORNERS)"
if {$block} {
  dict for {clock mean} $means {
    puts $channel "mean $clock [format %.4f $mean]"
  }
}
puts $channel "worst [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]]\
  [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[sta::port_direction $port] in {input output}} {
    dict set ports [get_name $port] $port
  }
}
foreach name [lsort -dictionary [dict keys $ports]] {
  set port [dict get $ports $name]
  set direction [sta::port_direction $port]
  if {[dict exists $sources $name]} {
    puts $channel "port $name clock"
    continue
  }
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} {
    puts $channel "port $name constant"
    continue
  }
  if {$direction eq "input"} {
    set reached [get_fanout -from $port -flat -endpoints_only]
  } else {
    set reached [get_fanin -to $port -flat -startpoints_only]
  }
  if {![llength $reached]} {
    puts $channel "port $name untimed"
    continue
  }
  puts $channel "port $name $direction [figure $port slack_max] [figure $port slack_min]"
}
close $channel
