# routed wires extracted once and read for every loaded corner
set spef [exec mktemp --suffix .spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
file delete $spef
