# The [power] table of signoff/mrt_setup.toml: each bump of the modeled 50 um array is its 16 um pad, fed at
# five points along every M9 strap of its own rail that lies wholly under the pad.
read_db $::env(FEED_DB)
set block [ord::get_db_block]
set pitch 50.0
set pad 16.0
set rows {25.87 75.87 125.87}
set columns [dict create VDD {20.987 5} VSS {45.987 4}]

# M9 straps by rail, as centre and width in um
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set left [expr {[$box xMin] / 1000.0}]
      set right [expr {[$box xMax] / 1000.0}]
      dict lappend straps [$net getName] [list [expr {($left + $right) / 2}] [expr {$right - $left}] \
        [expr {[$box yMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    }
  }
}

foreach net {VDD VSS} {
  lassign [dict get $columns $net] first count
  puts "sources.$net = \["
  foreach row $rows {
    for {set column 0} {$column < $count} {incr column} {
      set bump [expr {$first + $pitch * $column}]
      set points {}
      foreach strap [lsort -real -index 0 [dict get $straps $net]] {
        lassign $strap centre width low high
        if {abs($centre - $bump) + $width / 2 > $pad / 2} {
          continue
        }
        foreach offset {-6.0 -3.0 0.0 3.0 6.0} {
          set y [expr {$row + $offset}]
          if {$y < $low || $y > $high} {
            error "feed point at $y um lies off the $net strap at $centre um"
          }
          lappend points [format {["M9", %g, %g]} [format %.3f $centre] [format %.3f $y]]
        }
      }
      if {![llength $points]} {
        error "no $net strap under the bump at $bump, $row um"
      }
      puts "  [join $points {, }],"
    }
  }
  puts "\]"
}
