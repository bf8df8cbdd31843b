# The platform keeps a quarter of each routing layer back, which left overflow over the L2 way macros, where
# M6 is the only free horizontal layer. A tenth is kept back instead.
set_global_routing_layer_adjustment M2-M7 0.1

# repair after global route works to this stage's margin
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SLACK_MARGIN)
