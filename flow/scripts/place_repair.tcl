# setup repair on wires estimated from the placement, against this stage's margin
source flow/scripts/gate_latency.tcl
set ::env(SETUP_SLACK_MARGIN) $::env(PLACE_SLACK_MARGIN)
estimate_parasitics -placement
repair_timing_helper -setup
