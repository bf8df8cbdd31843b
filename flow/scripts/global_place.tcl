source flow/scripts/clock_gates.tcl
source flow/scripts/scan_stitch.tcl
