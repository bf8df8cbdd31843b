# The platform keeps a quarter of each routing layer back, which left overflow over the L2 way macros, where
# M6 is the only free horizontal layer. A tenth is kept back instead.
set_global_routing_layer_adjustment M2-M7 0.1

# Over the L2 way macros M6 offers three to seven tracks a cell. Run 13's first global route left one track over
# in two cells there with a tenth kept back, and run 14's one track over in 29 cells of one row over way 1's low
# data macro with a twentieth kept back. M6 is 16% used over the block, so none is kept.
set_global_routing_layer_adjustment M6 0

# Slew is repaired on the global-route wires against 65% of its limit. The extracted slew of run 12 came out
# up to 1.5 times the global-route estimate on the east clock gates' scan enable nets, of 45 to 62 loads.
set ::env(SLEW_MARGIN) $::env(GLOBAL_ROUTE_SLEW_MARGIN)

# repair after global route works to this stage's margin
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SLACK_MARGIN)
