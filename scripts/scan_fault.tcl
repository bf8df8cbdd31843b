# tclsh scripts/scan_fault.tcl FAULT NETLIST FAULTY_NETLIST
# Ties one input of the first matching instance low: the test enable of a clock gate (gate_test_enable)
# or the scan input of a scan flop (chain_cut).
lassign $argv fault input output
switch $fault {
  gate_test_enable {
    set cell_pattern {^ (ICG\S+) (\S+)\s+\(}
    set pin SE
  }
  chain_cut {
    set cell_pattern {^ (SDFH\S+) (\S+)\s+\(}
    set pin SI
  }
  default {
    error "unknown fault $fault"
  }
}

set channel [open $input]
set lines [split [read $channel] \n]
close $channel

set instance ""
set planted ""
set output_lines {}
foreach line $lines {
  if {$planted eq "" && [regexp $cell_pattern $line -> cell name]} {
    set instance $name
  }
  if {$instance ne "" && $planted eq "" && [regsub "\\.$pin\\(\[^)\]*\\)" $line ".$pin\(1'b0\)" line]} {
    set planted "$pin of $instance ($cell) tied low"
  }
  if {$instance ne "" && $planted eq "" && [string match {*);} $line]} {
    set instance ""
  }
  lappend output_lines $line
}
if {$planted eq ""} {
  error "no instance in $input has a $pin pin to tie low"
}

set channel [open $output w]
puts -nonewline $channel [join $output_lines \n]
close $channel
puts $planted
