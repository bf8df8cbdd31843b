source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set views $::env(HANDOFF_VIEWS)
set supply_layers {M8 M9}
set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}

if {![$block designIsRouted 0]} {
  error "$::env(HANDOFF_DB) has nets without routing, and the views are taken from the routed layout only"
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# supply straps of the top mesh
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in $supply_layers} {
        dict lappend straps [$net getName] [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach name {VDD VSS} {
  if {![dict exists $straps $name]} {
    error "$name has no strap on [join $supply_layers { or }]"
  }
}

# abstract
# The tool's abstract gives each supply only the ends of its straps at the die edge and obstructs M8 and M9
# whole. The supply pins are written again as the full straps, and obstructions are kept on M1 to M7 only.
set raw $views/mrt_raw.lef
write_abstract_lef -bloat_occupied_layers $raw
set channel [open $raw]
set lines [split [read $channel] \n]
close $channel
file delete $raw

set output {}
set skip_pin 0
set in_obstruction 0
set keep_layer 0
foreach line $lines {
  if {[regexp {^  PIN (VDD|VSS)$} $line]} {
    set skip_pin 1
    continue
  }
  if {$skip_pin} {
    if {[regexp {^  END (VDD|VSS)$} $line]} {
      set skip_pin 0
    }
    continue
  }
  if {$line eq "  OBS"} {
    foreach name {VDD VSS} {
      lappend output "  PIN $name" "    DIRECTION INOUT ;" \
        "    USE [expr {$name eq {VDD} ? {POWER} : {GROUND}}] ;" "    PORT"
      foreach layer $supply_layers {
        set shapes [lsearch -all -inline -index 0 [dict get $straps $name] $layer]
        if {![llength $shapes]} {
          continue
        }
        lappend output "      LAYER $layer ;"
        foreach shape $shapes {
          lassign $shape layer x1 y1 x2 y2
          lappend output "        RECT  [microns $x1] [microns $y1] [microns $x2] [microns $y2] ;"
        }
      }
      lappend output "    END" "  END $name"
    }
    set in_obstruction 1
    lappend output $line
    continue
  }
  if {$in_obstruction} {
    if {$line eq "  END"} {
      set in_obstruction 0
      lappend output $line
    } elseif {[regexp {^    LAYER (\S+) ;$} $line -> layer]} {
      set keep_layer [expr {$layer in $obstruction_layers}]
      if {$keep_layer} {
        lappend output $line
      }
    } elseif {$keep_layer} {
      lappend output $line
    }
    continue
  }
  lappend output $line
}
set channel [open $views/mrt.lef w]
puts -nonewline $channel [join $output \n]
close $channel

# pins and straps of the routed design, for the check of the abstract
set channel [open $::env(HANDOFF_PINS) w]
puts $channel "die [microns [[$block getDieArea] xMax]] [microns [[$block getDieArea] yMax]]"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $channel "pin [$bterm getName] [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
    }
  }
}
dict for {name shapes} $straps {
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    puts $channel "strap $name $layer [microns $x1] [microns $y1] [microns $x2] [microns $y2]"
  }
}
close $channel

# netlist without fillers, decaps and taps
write_verilog -remove_cells [find_physical_only_masters] $views/mrt.v

# parasitics
# The kit's extraction rules hold one corner, so one file serves SS, TT and FF. Extraction comes last,
# because it drops the router's patches from the session's database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/mrt.spef
if {![file exists $views/mrt.spef]} {
  error "extraction gave no parasitics"
}
