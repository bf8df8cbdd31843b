include = ["signoff/mrt.limits.toml", "signoff/mrt_setup.toml"]

# Release 1.3: the first-reject capture, made as an ECO (eco/first_reject) on the routed database of the
# base run. The design is the patched copy of the frozen RTL and bench that make writes.
design = "build/flow/first_reject/design.json"

[files]
synth = "build/flow/first_reject/synth/results/asap7/mrt/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mrt/first_reject/6_final.odb"
gds = "build/flow/results/asap7/mrt/first_reject/6_final.gds"

[frozen]
start = "build/flow/results/asap7/mrt/eco/6_final.odb"
keep = ["pins", "outline", "placement", "clock_tree"]
reason = "the ECO removes the gates of the old read multiplexer of u_csr.u_core.reply_data that nothing else reads, and adds 68 registers and two clock gates to the clock tree"
# The names are those that the ECO's run on run 16 lists (change_cells_removed.txt, change_registers_added.txt
# in its results); they are entered once that run is judged.
except = []

# The change adds 68 registers and one clock gate. Expected before the run on the fixed database: 852 cells
# of the change, as in its trial on release 1.2, and up to 150 repair buffers.
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

[[goal]]
figure = "hold_slack_ns"
min = 0.006
