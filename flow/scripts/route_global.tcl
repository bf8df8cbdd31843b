# The platform keeps a quarter of each routing layer back, which left overflow over the L2 way macros, where
# M6 is the only free horizontal layer. A tenth is kept back instead.
set_global_routing_layer_adjustment M2-M7 0.1

# Slew is repaired on the global-route wires against 80% of its limit. The extracted slew of run 11 came out
# up to 22% above the global-route estimate on nets of 70 to 130 um run from the north macro band, and 18
# pins that passed here failed at 320 ps.
set ::env(SLEW_MARGIN) $::env(GLOBAL_ROUTE_SLEW_MARGIN)

# repair after global route works to this stage's margin
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SLACK_MARGIN)
