source flow/scripts/scan_stitch.tcl
source flow/scripts/clock_gates.tcl
