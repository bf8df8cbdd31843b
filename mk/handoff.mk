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

# Each constraint view holds at one mode and corner, as MODE:NAME:CORNER. Its session writes it from the
# block's constraints and times the block with them, and a second session times the block with the view.
HANDOFF_SDC_VIEWS = $(addprefix func:,$(HANDOFF_CORNERS)) $(addprefix shift:,$(HANDOFF_SHIFT_CORNERS))
HANDOFF_SDC_TIMING = HANDOFF_DB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_SPEF=$(HANDOFF)/mrt.spef \
  $(ORFS) run RUN_SCRIPT=scripts/handoff_sdc.tcl TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

# check tolerances and the output load at which the model's tables are read (the constraints' set_load)
# The constraint views give port delays to 0.001 ps, which moves a slack by 0.0005 ps at most.
HANDOFF_CHECK_LOAD = 8
HANDOFF_SETUP_HOLD_PS = 1
HANDOFF_OUTPUT_PS = 3
HANDOFF_SDC_PS = 0.01
HANDOFF_CHECK = HANDOFF_SETUP_HOLD_PS=$(HANDOFF_SETUP_HOLD_PS) HANDOFF_OUTPUT_PS=$(HANDOFF_OUTPUT_PS) \
  HANDOFF_SDC_PS=$(HANDOFF_SDC_PS) tclsh scripts/handoff_check.tcl

# The views are taken from a finished run, which HANDOFF_RESULTS may name, without starting the flow.
handoff: $(FLOW_TECHNOLOGY)
	for file in 6_final.odb 6_final.gds; do \
	  test -f $(HANDOFF_RESULTS)/$$file || { echo "$(HANDOFF_RESULTS)/$$file is missing"; exit 1; }; \
	done
	rm -rf $(HANDOFF) $(HANDOFF_FIGURES)
	mkdir -p $(HANDOFF) $(HANDOFF_FIGURES)
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/mrt.gds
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
	for view in $(HANDOFF_SDC_VIEWS); do \
	  mode=$${view%%:*}; name=$$(echo $$view | cut -d: -f2); corner=$${view##*:}; \
	  HANDOFF_SDC=flow/sdc/$$mode.sdc HANDOFF_CORNER=$$name HANDOFF_VIEW=$(HANDOFF)/mrt_$${mode}_$$name.sdc \
	    HANDOFF_SLACK=$(HANDOFF_FIGURES)/sdc_$${mode}_$$name.txt \
	    $(HANDOFF_SDC_TIMING) CORNERS=$$corner RUN_LOG_NAME_STEM=handoff_sdc_$${mode}_$$name || exit 1; \
	  HANDOFF_VIEW=$(HANDOFF)/mrt_$${mode}_$$name.sdc HANDOFF_SLACK=$(HANDOFF_FIGURES)/view_$${mode}_$$name.txt \
	    $(HANDOFF_SDC_TIMING) CORNERS=$$corner RUN_LOG_NAME_STEM=handoff_view_$${mode}_$$name || exit 1; \
	done
	ls -l $(HANDOFF)
	$(MAKE) --no-print-directory -k handoff-check handoff-faults

# the models and constraint views against the flat block at each corner and mode, and the abstract against
# the routed pins
handoff-check:
	$(HANDOFF_CHECK) $(HANDOFF) $(HANDOFF_FIGURES) > $(HANDOFF_FIGURES)/check.log 2>&1 || true
	grep -v "^  over " $(HANDOFF_FIGURES)/check.log
	scripts/judge.sh $(HANDOFF_FIGURES)/check.log signoff/pending

# A copy of the views with one planted fault must fail the check on the item named after it, which passes
# on the views themselves: a setup arc of the slow model 20 ps off, one pin of the abstract moved 2.16 um
# along its edge, and one input delay of a constraint view 20 ps late. The check reads a copy of the
# figures, in which a constraint view that the fault changed is timed again.
HANDOFF_FAULTS = setup_arc:handoff:model/SS/setup pin_moved:handoff:abstract/pins input_delay:handoff:sdc/func/SS

handoff-faults:
	for pair in $(HANDOFF_FAULTS); do \
	  fault=$${pair%%:*}; item=$${pair#*:}; copy=$(HANDOFF_FIGURES)/faults/$$fault; log=$(HANDOFF_FIGURES)/faults/$$fault.log; \
	  grep -q "^PASS $$item " $(HANDOFF_FIGURES)/check.log || { echo "$$item does not pass on the views"; exit 1; }; \
	  rm -rf $$copy; mkdir -p $$copy/figures; cp $(HANDOFF)/*.lib $(HANDOFF)/*.sdc $(HANDOFF)/mrt.lef $$copy/; \
	  cp $(HANDOFF_FIGURES)/*.txt $$copy/figures/; \
	  tclsh scripts/handoff_fault.tcl $$fault $$copy || exit 1; \
	  for view in $(HANDOFF_SDC_VIEWS); do \
	    mode=$${view%%:*}; name=$$(echo $$view | cut -d: -f2); corner=$${view##*:}; sdc=mrt_$${mode}_$$name.sdc; \
	    cmp -s $$copy/$$sdc $(HANDOFF)/$$sdc && continue; \
	    HANDOFF_VIEW=$$copy/$$sdc HANDOFF_SLACK=$$copy/figures/view_$${mode}_$$name.txt \
	      $(HANDOFF_SDC_TIMING) CORNERS=$$corner RUN_LOG_NAME_STEM=handoff_fault_$$fault > $$copy/$$sdc.log 2>&1 || \
	      { tail -20 $$copy/$$sdc.log; exit 1; }; \
	  done; \
	  if $(HANDOFF_CHECK) $$copy $$copy/figures > $$log 2>&1; then \
	    echo "handoff check passed the fault $$fault"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$item " $$log || { cat $$log; echo "fault $$fault did not fail $$item"; exit 1; }; \
	  echo "fault $$fault: $$(grep -m1 "^FAIL $$item " $$log)"; \
	  grep -m1 "^  over $${item#handoff:} req_valid \|^  wrong req_valid" $$log; \
	done
