include flow/cts.mk

# routing
# Rounds of the global router are capped at five. Thirty rounds did not clear the overflow over the L2 way
# macros, and each ended by dropping one clock net's spacing rule. Setup and hold are repaired again on the
# global-route wires, where run 10 read 32 ps of hold missing at the fast corner.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 5 -congestion_report_iter_step 5 -verbose
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/route_global.tcl
# Repair at global route keeps a third of the slew limit in hand. Extraction read the east clock gates' scan
# enable nets, of 45 to 62 loads over 60 um, at up to 1.5 times the slew that global route estimated (run 12).
export GLOBAL_ROUTE_SLEW_MARGIN = 35
export PRE_DETAIL_ROUTE_TCL = flow/scripts/route_fill.tcl

# final report
export PRE_FINAL_REPORT_TCL = flow/scripts/final_layers.tcl
