include = ["signoff/mrt.limits.toml", "signoff/mrt_setup.toml"]

# the ECO of run 11 on its routed database, judged with the same limits
[files]
synth = "build/flow/results/asap7/mrt/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mrt/eco/6_final.odb"
gds = "build/flow/results/asap7/mrt/eco/6_final.gds"

[frozen]
start = "build/flow/results/asap7/mrt/base/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "the ECO adds and resizes buffers on the routed database and routes their nets again"
