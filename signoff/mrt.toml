include = ["signoff/mrt.limits.toml", "signoff/mrt_setup.toml"]

[files]
synth = "build/flow/results/asap7/mrt/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mrt/base/6_final.odb"
gds = "build/flow/results/asap7/mrt/base/6_final.gds"
