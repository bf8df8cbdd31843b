# Clock arrivals in the session's time unit, taken from the timing graph. An arrival is the rising edge at
# one corner, midway between its early and its late path, as sign-off measures the mean. Both clocks rise
# at time 0, so an arrival is also the latency.
proc clock_arrival {pin clock corner} {
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene name]
          && $scene eq $corner && $name eq $clock} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "no propagated $clock arrival at [get_full_name $pin] at the $corner corner"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# clock pins of the flops on a clock's rising edge, by name, with the macros apart
proc clock_sinks {clock} {
  set registers {}
  set macros {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend macros [get_full_name $pin]
    } else {
      lappend registers [get_full_name $pin]
    }
  }
  return [list $registers $macros]
}

# {pin arrival} of every flop on the clock
proc register_arrivals {clock corner} {
  set arrivals {}
  foreach name [lindex [clock_sinks $clock] 0] {
    dict set arrivals $name [clock_arrival [get_pins $name] $clock $corner]
  }
  return $arrivals
}

# Flops that capture from an input port through a path timed against the clock's latency, or launch to an
# output port, as {pin capture|launch|both}. Paths under a false path or -ignore_clock_latency (the
# resets) leave theirs out.
proc port_registers {clock} {
  set registers {}
  set by_instance {}
  foreach name [lindex [clock_sinks $clock] 0] {
    dict set registers $name 1
    dict set by_instance [get_full_name [[get_pins $name] instance]] $name
  }

  set found {}
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1] {
    set instance [get_full_name [[get_property $path_end endpoint] instance]]
    if {![$path_end is_path_delay] && [dict exists $by_instance $instance]} {
      dict set found [dict get $by_instance $instance] capture
    }
  }

  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -flat -startpoints_only] {
      set name [get_full_name $pin]
      if {[dict exists $registers $name]} {
        dict set found $name [expr {[dict exists $found $name] && [dict get $found $name] ne "launch" ? "both" : "launch"}]
      }
    }
  }
  return $found
}
