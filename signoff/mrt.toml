include = ["signoff/mrt.limits.toml", "signoff/mrt_setup.toml"]
# the frozen RTL and bench with the changes since the freeze (mk/source.mk)
design = "build/source/design.json"

# the database that make signoff ends with (flow/ and mk/flow.mk, FINAL_RESULTS): the ECO variant of the routed run
[files]
synth = "build/flow/results/asap7/mrt/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mrt/eco/6_final.odb"
gds = "build/flow/results/asap7/mrt/eco/6_final.gds"

# A top that times this block flat reads its internal hold 4 to 6 ps worse than the block alone, so every hold
# endpoint keeps 6 ps at every corner (Integration notes, Clocks).
[[goal]]
figure = "hold_slack_ns"
min = 0.006
