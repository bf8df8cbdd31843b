include = ["signoff/mrt.limits.toml", "signoff/mrt_setup.toml"]

# the database that make signoff ends with (flow/ and mk/flow.mk, FINAL_RESULTS): the ECO variant of the routed run
[files]
synth = "build/flow/results/asap7/mrt/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mrt/eco/6_final.odb"
gds = "build/flow/results/asap7/mrt/eco/6_final.gds"
