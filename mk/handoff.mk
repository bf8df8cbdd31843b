.PHONY: handoff handoff-check handoff-faults

BUILD ?= build
HANDOFF = $(BUILD)/handoff
HANDOFF_FIGURES = $(BUILD)/handoff_check
HANDOFF_RESULTS ?= $(FINAL_RESULTS)

# Each timing model is written by a tool run of its own, with only its corner loaded. The platform names
# no typical corner, so its Liberty list is given here: the kit's typical views and the macros' only ones.
HANDOFF_CORNERS = SS:slow TT:typ FF:fast
HANDOFF_SHIFT_CORNERS = SS:slow FF:fast
HANDOFF_TIMING = HANDOFF_DB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_SPEF=$(HANDOFF)/mrt.spef \
  HANDOFF_CHECK_LOAD=$(HANDOFF_CHECK_LOAD) $(ORFS) run RUN_SCRIPT=scripts/handoff_timing.tcl \
  TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

# check tolerances and the output load at which the model's tables are read (the constraints' set_load)
HANDOFF_CHECK_LOAD = 8
HANDOFF_SETUP_HOLD_PS = 1
HANDOFF_OUTPUT_PS = 3
HANDOFF_CHECK = HANDOFF_SETUP_HOLD_PS=$(HANDOFF_SETUP_HOLD_PS) HANDOFF_OUTPUT_PS=$(HANDOFF_OUTPUT_PS) \
  tclsh scripts/handoff_check.tcl

# The views are taken from a finished run, which HANDOFF_RESULTS may name, without starting the flow.
handoff: $(FLOW_TECHNOLOGY)
	for file in 6_final.odb 6_final.gds; do \
	  test -f $(HANDOFF_RESULTS)/$$file || { echo "$(HANDOFF_RESULTS)/$$file is missing"; exit 1; }; \
	done
	rm -rf $(HANDOFF) $(HANDOFF_FIGURES)
	mkdir -p $(HANDOFF) $(HANDOFF_FIGURES)
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/mrt.gds
	cp flow/sdc/func.sdc $(HANDOFF)/mrt_func.sdc
	cp flow/sdc/shift.sdc $(HANDOFF)/mrt_shift.sdc
	HANDOFF_DB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_VIEWS=$(HANDOFF) HANDOFF_PINS=$(HANDOFF_FIGURES)/pins.txt \
	  $(ORFS) run CORNERS=slow RUN_SCRIPT=scripts/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_views
	for pair in $(HANDOFF_CORNERS); do \
	  name=$${pair%%:*}; corner=$${pair##*:}; \
	  HANDOFF_SDC=flow/sdc/func.sdc HANDOFF_LIB=$(HANDOFF)/mrt_$$name.lib HANDOFF_FLAT=$(HANDOFF_FIGURES)/flat_$$name.txt \
	    $(HANDOFF_TIMING) CORNERS=$$corner RUN_LOG_NAME_STEM=handoff_$$name || exit 1; \
	done
	for pair in $(HANDOFF_SHIFT_CORNERS); do \
	  name=shift_$${pair%%:*}; corner=$${pair##*:}; \
	  HANDOFF_SDC=flow/sdc/shift.sdc HANDOFF_LIB=$(HANDOFF)/mrt_$$name.lib HANDOFF_FLAT=$(HANDOFF_FIGURES)/flat_$$name.txt \
	    $(HANDOFF_TIMING) CORNERS=$$corner RUN_LOG_NAME_STEM=handoff_$$name || exit 1; \
	done
	ls -l $(HANDOFF)
	$(MAKE) --no-print-directory -k handoff-check handoff-faults

# the models against the flat block at each corner and mode, and the abstract against the routed pins
handoff-check:
	$(HANDOFF_CHECK) $(HANDOFF) $(HANDOFF_FIGURES) > $(HANDOFF_FIGURES)/check.log 2>&1 || true
	grep -v "^  over " $(HANDOFF_FIGURES)/check.log
	scripts/judge.sh $(HANDOFF_FIGURES)/check.log signoff/pending

# A copy of the views with one planted fault must fail the check on the item named after it, which passes
# on the views themselves: a setup arc of the slow model 20 ps off, and one pin of the abstract moved
# 2.16 um along its edge.
HANDOFF_FAULTS = setup_arc:handoff:model/SS/setup pin_moved:handoff:abstract/pins

handoff-faults:
	for pair in $(HANDOFF_FAULTS); do \
	  fault=$${pair%%:*}; item=$${pair#*:}; copy=$(HANDOFF_FIGURES)/faults/$$fault; log=$(HANDOFF_FIGURES)/faults/$$fault.log; \
	  grep -q "^PASS $$item " $(HANDOFF_FIGURES)/check.log || { echo "$$item does not pass on the views"; exit 1; }; \
	  rm -rf $$copy; mkdir -p $$copy; cp $(HANDOFF)/*.lib $(HANDOFF)/mrt.lef $$copy/; \
	  tclsh scripts/handoff_fault.tcl $$fault $$copy || exit 1; \
	  if $(HANDOFF_CHECK) $$copy $(HANDOFF_FIGURES) > $$log 2>&1; then \
	    echo "handoff check passed the fault $$fault"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$item " $$log || { cat $$log; echo "fault $$fault did not fail $$item"; exit 1; }; \
	  echo "fault $$fault: $$(grep -m1 "^FAIL $$item " $$log)"; \
	  grep -m1 "^  over .* req_valid \|^  wrong req_valid" $$log; \
	done
