source flow/scripts/clock_gates.tcl
source flow/scripts/scan_stitch.tcl

# Output port buffers stand beside their pins. Global placement left the fetch request id buffers 78 um from
# their pins in run 12, and the block's timing model, which cannot carry that wire, read their output arcs
# up to 6.5 ps apart from the flat block.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![get_property [get_lib_cells -of_objects [get_cells [[$driver getInst] getName]]] is_buffer]} {
    continue
  }
  set buffer [$driver getInst]
  set master [$buffer getMaster]
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  incr moved_buffers
}
utl::info FLW 905 "$moved_buffers output port buffers beside their pins"
