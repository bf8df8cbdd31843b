source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(MEASURE_STAGE)
read_db $::env(MEASURE_DB)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# parasitics as the stage's own timing repair saw them
# The clock tree stage estimates its clock nets on M5 (cts_prepare.tcl), so the same is done here.
proc stage_parasitics {stage} {
  switch $stage {
    synth {}
    place {
      estimate_parasitics -placement
    }
    cts {
      set_wire_rc -clock -layer M5
      estimate_parasitics -placement
    }
    grt {
      if {![grt::have_routes]} {
        error "$::env(MEASURE_DB) holds no global routes"
      }
      estimate_parasitics -global_routing
    }
    final {
      if {![info exists ::stage_spef]} {
        set routed 0
        foreach net [[ord::get_db_block] getNets] {
          if {[$net getWire] ne "NULL"} {
            set routed 1
            break
          }
        }
        if {!$routed} {
          error "$::env(MEASURE_DB) holds no detailed routes"
        }
        set ::stage_spef [exec mktemp --suffix .spef]
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $::stage_spef
      }
      foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::stage_spef
      }
    }
    default {
      error "unknown stage $stage"
    }
  }
}

# The constraints take the mean clock arrival from the parasitics, and set_load is timed wrongly until the
# parasitics are read again, so they are set both before and after the constraints.
stage_parasitics $stage
set ::clock_tree_built [expr {$stage in {cts grt final}}]
read_sdc $::env(MEASURE_SDC)
stage_parasitics $stage
if {[info exists ::stage_spef]} {
  file delete $::stage_spef
}
