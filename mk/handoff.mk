.PHONY: handoff

BUILD ?= build
HANDOFF = $(BUILD)/handoff
HANDOFF_RESULTS ?= $(FINAL_RESULTS)
HANDOFF_SDC ?= flow/sdc/func.sdc
HANDOFF_CORES ?= 8

# Each corner's timing model is written by a tool run of its own, with only that corner loaded. The platform
# names no typical corner, so its Liberty list is given here: the kit's typical views and the macros' only ones.
HANDOFF_CORNERS = SS:slow TT:typ FF:fast
HANDOFF_TIMING = HANDOFF_DB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_SPEF=$(HANDOFF)/mrt.spef \
  HANDOFF_SDC=$(HANDOFF_SDC) $(ORFS) run NUM_CORES=$(HANDOFF_CORES) RUN_SCRIPT=scripts/handoff_timing.tcl \
  TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

handoff: final
	for file in 6_final.odb 6_final.gds; do \
	  test -f $(HANDOFF_RESULTS)/$$file || { echo "$(HANDOFF_RESULTS)/$$file is missing"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/mrt.gds
	cp flow/sdc/func.sdc $(HANDOFF)/mrt_func.sdc
	cp flow/sdc/shift.sdc $(HANDOFF)/mrt_shift.sdc
	HANDOFF_DB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_VIEWS=$(HANDOFF) \
	  $(ORFS) run NUM_CORES=$(HANDOFF_CORES) CORNERS=slow RUN_SCRIPT=scripts/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_views
	for pair in $(HANDOFF_CORNERS); do \
	  name=$${pair%%:*}; corner=$${pair##*:}; \
	  HANDOFF_LIB=$(HANDOFF)/mrt_$$name.lib $(HANDOFF_TIMING) CORNERS=$$corner RUN_LOG_NAME_STEM=handoff_$$name || exit 1; \
	done
	ls -l $(HANDOFF)
