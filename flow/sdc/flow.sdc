source flow/sdc/func.sdc

# The flow reads the functional constraints with scan_en free, so that hold is also repaired from scan_en
# to every scan flop and clock gate, which shift times. The setup of scan_en is no requirement at the
# functional clock, because scan_en is low in functional use and shift runs at 100 MHz.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
