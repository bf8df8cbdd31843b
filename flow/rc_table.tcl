# fit by scripts/rc_table.tcl to the extraction of 6_final.odb (2891 nets)
# on the nets of its 1000 worst setup paths
# metal resistance fit on the global routes of 2891 of them, with their vias
# M1 keep the earlier table's values, as too little wire was routed on them to fit
set_layer_rc -layer M1 -resistance 7.04000e-02 -capacitance 1.00000e-10
set_layer_rc -layer M2 -resistance 4.18040e-02 -capacitance 1.73093e-01
set_layer_rc -layer M3 -resistance 3.49649e-02 -capacitance 1.77319e-01
set_layer_rc -layer M4 -resistance 2.44161e-02 -capacitance 2.13087e-01
set_layer_rc -layer M5 -resistance 1.91084e-02 -capacitance 1.90128e-01
set_layer_rc -layer M6 -resistance 1.15715e-02 -capacitance 1.72602e-01
set_layer_rc -layer M7 -resistance 1.12112e-02 -capacitance 1.80835e-01
set_wire_rc -signal -resistance 4.19927e-02 -capacitance 1.88305e-01
set_wire_rc -clock -resistance 4.31668e-02 -capacitance 1.67892e-01
set_layer_rc -via V1 -resistance 1.72000e-02
set_layer_rc -via V2 -resistance 1.72000e-02
set_layer_rc -via V3 -resistance 1.72000e-02
set_layer_rc -via V4 -resistance 1.18000e-02
set_layer_rc -via V5 -resistance 1.18000e-02
set_layer_rc -via V6 -resistance 8.20000e-03
set_layer_rc -via V7 -resistance 8.20000e-03
set_layer_rc -via V8 -resistance 6.30000e-03
