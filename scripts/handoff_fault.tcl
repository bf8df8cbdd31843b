lassign $argv fault copy

proc edit {path pin body} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set inside 0
  set done 0
  set output {}
  foreach line $lines {
    if {[string trim $line] in [list "PIN $pin" "pin(\"$pin\") \{"]} {
      set inside 1
    }
    if {$inside && !$done} {
      set changed [apply $body $line]
      if {$changed ne $line} {
        set done 1
        set line $changed
      }
    }
    lappend output $line
  }
  if {!$done} {
    error "fault $::fault found nothing to change in $path"
  }
  set channel [open $path w]
  puts -nonewline $channel [join $output \n]
  close $channel
}

switch -- $fault {
  setup_arc {
    # the first value after the setup arc of req_valid, 20 ps later
    set ::after_setup 0
    edit $copy/mrt_SS.lib req_valid {{line} {
      if {[string match "*timing_type : setup_rising;*" $line]} {
        set ::after_setup 1
      } elseif {$::after_setup && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail]} {
        return "$head[format %.5f [expr {$value + 20}]]$tail"
      }
      return $line
    }}
  }
  pin_moved {
    edit $copy/mrt.lef req_valid {{line} {
      if {[regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;)$} $line -> head x1 y1 x2 y2 tail]} {
        return "$head$x1 [format %.3f [expr {$y1 + 2.16}]] $x2 [format %.3f [expr {$y2 + 2.16}]]$tail"
      }
      return $line
    }}
  }
  input_delay {
    # req_valid's maximum input delay at SS, 20 ps later than its group's
    set path $copy/mrt_func_SS.sdc
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set output {}
    set done 0
    foreach line $lines {
      lappend output $line
      if {!$done && [regexp {^set_input_delay -clock (\S+) -max (\S+) \[get_ports \{req_valid } $line -> clock delay]} {
        lappend output "set_input_delay -clock $clock -max [format %.3f [expr {$delay + 20}]] \[get_ports req_valid\]"
        set done 1
      }
    }
    if {!$done} {
      error "fault $fault found nothing to change in $path"
    }
    set channel [open $path w]
    puts -nonewline $channel [join $output \n]
    close $channel
  }
  default {
    error "unknown fault $fault"
  }
}
