include flow/config.mk

# clock tree
# The tree is built from the port of each clock, of BUFx12 alone. Only the port nets are named, so the
# clock gates, split after global placement into groups of at most 24 registers within 20 um, drive their
# registers directly and get no tree of their own. The macro clock pins are off their nets while it is built, and each is then fed by a
# buffer of its own from the register tree. Timing is repaired after that in the POST hook, once the
# constraints have been read again against the built tree.
# The tree and the macro clock buffers are SLVT. With LVT, run 13's routed tree reached 353 ps at SS, six
# BUFx12 levels taking about 200 ps of it.
export CLOCK_TREE_CELL = BUFx12_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CLOCK_TREE_CELL) -clk_nets {core_clk reg_clk}
export PRE_CTS_TCL = flow/scripts/cts_prepare.tcl
export POST_CTS_TCL = flow/scripts/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export MRT_SDC = flow/sdc/flow.sdc

# Registers clocked more than 60 ps before the latest one get a BUFx4 in front of them, which leaves 20 ps of
# the 80 ps skew budget to routing. Run 13, balanced to 70 ps, read 84.9 ps once routed.
export CLOCK_BALANCE_PS = 60
export CLOCK_BALANCE_CELL = BUFx4_ASAP7_75t_L

# Port registers are held within 20 ps of the registers' mean on the routed tree, less than half of the
# sign-off bar of 5% of the period. On the estimated wires that is 9 ps before to 16 ps after the mean,
# because routed arrivals of port registers came out up to 11 ps earlier against the mean than estimated
# and up to 4 ps later (run 11, nine in ten of them). A balance buffer adds 25 to 28 ps to a few registers,
# about the window's width, so a register held back by one can land a few ps past its late edge. A
# register or clock gate moves only to a leaf within 30 um.
export CLOCK_PORT_EARLY_PS = 9
export CLOCK_PORT_LATE_PS = 16
export CLOCK_PORT_REACH_UM = 30

# A register or clock gate more than 25 um from its leaf's driver moves to the nearest leaf. A leaf that the
# tree builder spreads further reads faster on the estimated M5 wires than once routed.
export CLOCK_SINK_REACH_UM = 25

