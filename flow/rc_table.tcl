# fit by scripts/rc_table.tcl to the extraction of 6_final.odb (60371 nets)
# metal resistance fit on the global routes of 60371 of them, with their vias
# M1 keep the earlier table's values, as too little wire was routed on them to fit
set_layer_rc -layer M1 -resistance 7.04000e-02 -capacitance 1.00000e-10
set_layer_rc -layer M2 -resistance 2.97343e-02 -capacitance 1.74974e-01
set_layer_rc -layer M3 -resistance 3.78660e-02 -capacitance 1.64509e-01
set_layer_rc -layer M4 -resistance 2.37057e-02 -capacitance 2.01216e-01
set_layer_rc -layer M5 -resistance 1.78918e-02 -capacitance 1.78211e-01
set_layer_rc -layer M6 -resistance 1.15142e-02 -capacitance 1.96498e-01
set_layer_rc -layer M7 -resistance 1.23186e-02 -capacitance 1.81662e-01
set_wire_rc -signal -resistance 3.43006e-02 -capacitance 1.84380e-01
set_wire_rc -clock -resistance 4.26009e-02 -capacitance 1.62778e-01
set_layer_rc -via V1 -resistance 1.72000e-02
set_layer_rc -via V2 -resistance 1.72000e-02
set_layer_rc -via V3 -resistance 1.72000e-02
set_layer_rc -via V4 -resistance 1.18000e-02
set_layer_rc -via V5 -resistance 1.18000e-02
set_layer_rc -via V6 -resistance 8.20000e-03
set_layer_rc -via V7 -resistance 8.20000e-03
set_layer_rc -via V8 -resistance 6.30000e-03
