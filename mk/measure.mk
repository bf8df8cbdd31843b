# Measurements of the routed design against its earlier stages. They read the databases of a finished run,
# which MEASURE_RESULTS may name, and fail where one is missing, without starting the flow. The routed
# result is the database that sign-off judges (MEASURE_FINAL).
MEASURE_RESULTS ?= $(FLOW_RESULTS)
MEASURE_FINAL ?= $(FINAL_RESULTS)
MEASURE_SDC = flow/sdc/func.sdc
MEASURE_ORFS = $(ORFS) CORNERS=slow
CORRELATION_COUNT = 200
CORRELATION_POOL = 1000
ROUTE_CORRELATION_PCT = 5
DRIFT_ENDPOINTS = 1000
UTILIZATION_MIN_PCT = 54
UTILIZATION_MAX_PCT = 70

# margins in use: later stages repair to a slack margin, and synthesis, which maps every path for its
# least delay, has none. A stage without a margin of its own (PLACE_SLACK_MARGIN and so on) repairs to
# SETUP_SLACK_MARGIN.
config_margin = $(or $(shell sed -n 's/^export $(1) = *//p' flow/config.mk),$(STAGE_MARGIN_PS))
SYNTH_MARGIN_PS = 0
STAGE_MARGIN_PS := $(shell sed -n 's/^export SETUP_SLACK_MARGIN = *//p' flow/config.mk)
DRIFT_STAGES = synth:1_synth:$(SYNTH_MARGIN_PS) place:3_place:$(call config_margin,PLACE_SLACK_MARGIN) \
  cts:4_cts:$(call config_margin,CTS_SLACK_MARGIN) grt:5_1_grt:$(call config_margin,GRT_SLACK_MARGIN)

.PHONY: measure rc-table stage-drift drift-classes route-correlation utilization-check

measure: stage-drift route-correlation utilization-check

# The table is fitted on the routed database that global route timed, on the nets of its worst setup paths.
RC_PATH_COUNT = 1000

rc-table:
	test -f $(MEASURE_RESULTS)/6_final.odb
	test -f $(MEASURE_RESULTS)/5_1_grt.odb
	mkdir -p $(OWN_LOGS)
	MEASURE_STAGE=final MEASURE_DB=$(MEASURE_RESULTS)/6_final.odb MEASURE_SDC=$(MEASURE_SDC) \
	  CORRELATION_PATHS=$(OWN_LOGS)/rc_paths.txt CORRELATION_POOL=$(RC_PATH_COUNT) \
	  $(MEASURE_ORFS) run RUN_SCRIPT=scripts/route_correlation.tcl RUN_LOG_NAME_STEM=rc_paths
	RC_DB=$(MEASURE_RESULTS)/5_1_grt.odb RC_GRT_VIEW_OUT=$(OWN_LOGS)/rc_grt_view.txt \
	  $(MEASURE_ORFS) run RUN_SCRIPT=scripts/rc_table.tcl RUN_LOG_NAME_STEM=rc_table_grt
	RC_DB=$(MEASURE_RESULTS)/6_final.odb RC_GRT_VIEW=$(OWN_LOGS)/rc_grt_view.txt RC_PATHS=$(OWN_LOGS)/rc_paths.txt \
	  RC_TABLE=flow/rc_table.tcl $(MEASURE_ORFS) run RUN_SCRIPT=scripts/rc_table.tcl RUN_LOG_NAME_STEM=rc_table
	@echo "a database without detailed routes must fail"
	if RC_DB=$(MEASURE_RESULTS)/5_1_grt.odb RC_TABLE=$(OWN_LOGS)/rc_table_fault.tcl \
	  $(MEASURE_ORFS) run RUN_SCRIPT=scripts/rc_table.tcl RUN_LOG_NAME_STEM=rc_table_fault > $(OWN_LOGS)/rc_table_fault.log 2>&1; then \
	  echo "rc table fitted to a database without detailed routes"; exit 1; \
	fi
	grep -m1 "holds no detailed routes" $(OWN_LOGS)/rc_table_fault.log

stage-drift:
	test -f $(MEASURE_FINAL)/6_final.odb
	for database in $(foreach entry,$(DRIFT_STAGES),$(word 2,$(subst :, ,$(entry)))); do \
	  test -f $(MEASURE_RESULTS)/$$database.odb || { echo "$(MEASURE_RESULTS)/$$database.odb is missing"; exit 1; }; \
	done
	mkdir -p $(OWN_LOGS)
	MEASURE_STAGE=final MEASURE_DB=$(MEASURE_FINAL)/6_final.odb MEASURE_SDC=$(MEASURE_SDC) \
	  DRIFT_REFERENCE=$(OWN_LOGS)/drift_endpoints.txt DRIFT_ENDPOINTS=$(DRIFT_ENDPOINTS) \
	  DRIFT_PATHS=$(OWN_LOGS)/drift_paths_final.json \
	  $(MEASURE_ORFS) run RUN_SCRIPT=scripts/stage_drift.tcl RUN_LOG_NAME_STEM=drift_final \
	  > $(OWN_LOGS)/drift_final.log 2>&1 || { tail -20 $(OWN_LOGS)/drift_final.log; exit 1; }
	grep "^final:" $(OWN_LOGS)/drift_final.log
	status=0; \
	for entry in $(DRIFT_STAGES); do \
	  stage=$${entry%%:*}; rest=$${entry#*:}; database=$${rest%%:*}; margin=$${rest#*:}; \
	  log=$(OWN_LOGS)/drift_$$stage.log; \
	  MEASURE_STAGE=$$stage MEASURE_DB=$(MEASURE_RESULTS)/$$database.odb MEASURE_SDC=$(MEASURE_SDC) \
	    DRIFT_REFERENCE=$(OWN_LOGS)/drift_endpoints.txt DRIFT_MARGIN_PS=$$margin \
	    DRIFT_PATHS=$(OWN_LOGS)/drift_paths_$$stage.json \
	    $(MEASURE_ORFS) run RUN_SCRIPT=scripts/stage_drift.tcl RUN_LOG_NAME_STEM=drift_$$stage > $$log 2>&1; \
	  grep "^$$stage:" $$log; \
	  scripts/judge.sh $$log signoff/pending || status=1; \
	done; \
	exit $$status
	@echo "a margin below zero, which no stage can meet, must fail"
	if MEASURE_STAGE=synth MEASURE_DB=$(MEASURE_RESULTS)/1_synth.odb MEASURE_SDC=$(MEASURE_SDC) \
	  DRIFT_REFERENCE=$(OWN_LOGS)/drift_endpoints.txt DRIFT_MARGIN_PS=-1000 \
	  $(MEASURE_ORFS) run RUN_SCRIPT=scripts/stage_drift.tcl RUN_LOG_NAME_STEM=drift_fault > $(OWN_LOGS)/drift_fault.log 2>&1; then \
	  echo "stage drift check passed a synthesis margin of -1000 ps"; exit 1; \
	fi
	grep -m1 "^FAIL stage_drift:synth " $(OWN_LOGS)/drift_fault.log

# the drift of synthesis and placement split into classes, from the paths stage-drift wrote
drift-classes:
	for stage in synth place cts grt; do \
	  $(PYTHON_EXE) scripts/drift_classes.py $(OWN_LOGS)/drift_paths_$$stage.json $(OWN_LOGS)/drift_paths_final.json \
	    $$stage || exit 1; \
	done

route-correlation:
	test -f $(MEASURE_FINAL)/6_final.odb
	test -f $(MEASURE_RESULTS)/5_1_grt.odb
	mkdir -p $(OWN_LOGS)
	MEASURE_STAGE=final MEASURE_DB=$(MEASURE_FINAL)/6_final.odb MEASURE_SDC=$(MEASURE_SDC) \
	  CORRELATION_PATHS=$(OWN_LOGS)/correlation_paths.txt CORRELATION_POOL=$(CORRELATION_POOL) \
	  $(MEASURE_ORFS) run RUN_SCRIPT=scripts/route_correlation.tcl RUN_LOG_NAME_STEM=correlation_final \
	  > $(OWN_LOGS)/correlation_final.log 2>&1 || { tail -20 $(OWN_LOGS)/correlation_final.log; exit 1; }
	grep "^extracted:" $(OWN_LOGS)/correlation_final.log
	MEASURE_STAGE=grt MEASURE_DB=$(MEASURE_RESULTS)/5_1_grt.odb MEASURE_SDC=$(MEASURE_SDC) \
	  CORRELATION_PATHS=$(OWN_LOGS)/correlation_paths.txt CORRELATION_COUNT=$(CORRELATION_COUNT) \
	  CORRELATION_LIMIT_PCT=$(ROUTE_CORRELATION_PCT) \
	  $(MEASURE_ORFS) run RUN_SCRIPT=scripts/route_correlation.tcl RUN_LOG_NAME_STEM=route_correlation \
	  > $(OWN_LOGS)/route_correlation.log 2>&1 || true
	grep "^global route " $(OWN_LOGS)/route_correlation.log || true
	scripts/judge.sh $(OWN_LOGS)/route_correlation.log signoff/pending
	if MEASURE_STAGE=grt MEASURE_DB=$(MEASURE_RESULTS)/5_1_grt.odb MEASURE_SDC=$(MEASURE_SDC) \
	  CORRELATION_PATHS=$(OWN_LOGS)/correlation_paths.txt CORRELATION_COUNT=$(CORRELATION_COUNT) \
	  CORRELATION_LIMIT_PCT=0.01 \
	  $(MEASURE_ORFS) run RUN_SCRIPT=scripts/route_correlation.tcl RUN_LOG_NAME_STEM=route_correlation_fault \
	  > $(OWN_LOGS)/route_correlation_fault.log 2>&1; then \
	  echo "route correlation check passed a limit of 0.01%"; exit 1; \
	fi
	grep -m1 "^FAIL route_correlation " $(OWN_LOGS)/route_correlation_fault.log

utilization-check:
	test -f $(MEASURE_FINAL)/6_final.odb
	mkdir -p $(OWN_LOGS)
	UTILIZATION_DB=$(MEASURE_FINAL)/6_final.odb UTILIZATION_MIN_PCT=$(UTILIZATION_MIN_PCT) \
	  UTILIZATION_MAX_PCT=$(UTILIZATION_MAX_PCT) $(OPENROAD_CHECK) scripts/utilization.tcl \
	  > $(OWN_LOGS)/utilization.log 2>&1 || true
	cat $(OWN_LOGS)/utilization.log
	scripts/judge.sh $(OWN_LOGS)/utilization.log signoff/pending
	if UTILIZATION_DB=$(MEASURE_FINAL)/6_final.odb UTILIZATION_MIN_PCT=$(UTILIZATION_MIN_PCT) UTILIZATION_MAX_PCT=1 \
	  $(OPENROAD_CHECK) scripts/utilization.tcl > $(OWN_LOGS)/utilization_fault.log 2>&1; then \
	  echo "utilization check passed a limit of 1%"; exit 1; \
	fi
	grep -m1 "^FAIL utilization " $(OWN_LOGS)/utilization_fault.log
