# The tree builder balances the clock gates against the free registers only coarsely, and run 10 clocked
# the free registers of the miss entries up to 130 ps before the latest gated ones. Registers that arrive
# more than CLOCK_BALANCE_PS before the latest get a buffer of their own in front of their leaf, in up to
# three rounds, each timed again on the estimated wires.
set block [ord::get_db_block]
set window $::env(CLOCK_BALANCE_PS)
set balance_cell $::env(CLOCK_BALANCE_CELL)
set count 0

for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    dict set arrivals $pin [expr {[dict get $corners slow] * 1e12}]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set floor [expr {$latest - $window}]

  # early registers by the tree net that feeds them
  set early {}
  dict for {pin arrival} $arrivals {
    if {$arrival < $floor} {
      dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  utl::info FLW 930 [format "round %d: latest register at %.1f ps, %d registers on %d nets before %.1f ps" \
    $round $latest [llength [concat {*}[dict values $early]]] [dict size $early] $floor]
  if {![dict size $early]} {
    break
  }

  dict for {net pins} $early {
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / 1000.0}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / 1000.0}]
    insert_buffer -net [get_nets $net] -load_pins $pins -buffer_cell $balance_cell -location [list $x $y] \
      -buffer_name clkbalance_$count -net_name clknet_balance_$count
    [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
    incr count
  }
  detailed_placement
}
utl::info FLW 931 "$count clock balance buffers added"
