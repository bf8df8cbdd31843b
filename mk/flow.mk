FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

FLOW_WORK ?= build/flow
FLOW_CPUS ?= 0-7
# runs repeat exactly only at a fixed thread count
FLOW_THREADS ?= 8
PYTHON_EXE ?= python3
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/mrt/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/mrt/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/mrt/base
MRT_RTL ?= $(SOURCE_RTL)

# technology set-up, written from the installed platform
FLOW_TECHNOLOGY = $(FLOW_WORK)/technology.mk
-include $(FLOW_TECHNOLOGY)

$(FLOW_TECHNOLOGY): flow/scripts/technology.tcl
	mkdir -p $(dir $@)
	PLATFORM_DONT_USE="$$($(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk print-DONT_USE_CELLS | sed 's/^DONT_USE_CELLS[:=] *//')" \
	  tclsh flow/scripts/technology.tcl $(FLOW_HOME)/platforms/asap7 $@

ORFS = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/route.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) \
  MRT_RTL="$(MRT_RTL)" \
  DONT_USE_CELLS="$(MRT_DONT_USE_CELLS)" SYNTH_DONT_USE="$(MRT_SYNTH_DONT_USE)" \
  CTS_BUF_LIST="$(MRT_CTS_BUF_LIST)" HOLD_BUFFERS="$(MRT_HOLD_BUFFERS)" \
  TIEHI_CELL_AND_PORT="$(MRT_TIEHI)" TIELO_CELL_AND_PORT="$(MRT_TIELO)" \
  TAP_CELL_NAME="$(MRT_TAP_CELL)" FILL_CELLS="$(MRT_FILL_CELLS) $(MRT_FILL_CELLS:_L=_R) $(MRT_FILL_CELLS:_L=_SL)"

# A change of what synthesis to placement read starts the build again. One of the clock tree's files starts
# it again from the clock tree, and one of routing's from routing. Each stage's inputs are hashed, so that
# the content of a file counts and not its date.
PLACE_SCRIPTS = synth scan_swap outline floorplan macros pins keep_macros pdn global_place scan_stitch clock_gates \
  place_repair supplies gate_latency
PLACE_INPUTS = flow/config.mk flow/rc_table.tcl $(foreach name,$(PLACE_SCRIPTS),flow/scripts/$(name).tcl) $(wildcard flow/sdc/*.sdc) \
  $(MRT_RTL) $(wildcard $(FLOW_TECHNOLOGY))
CTS_INPUTS = flow/cts.mk flow/scripts/cts_prepare.tcl flow/scripts/cts_repair.tcl flow/scripts/clock_balance.tcl \
  flow/scripts/clock_arrival.tcl
ROUTE_INPUTS = flow/route.mk flow/scripts/route_global.tcl flow/scripts/route_fill.tcl flow/scripts/final_layers.tcl

# the hash file is written only when the content differs
define stage_hash
$(FLOW_WORK)/$(1).hash: FORCE
	mkdir -p $$(dir $$@)
	cat $(2) | sha1sum | cmp -s - $$@ || cat $(2) | sha1sum > $$@
endef
$(eval $(call stage_hash,place,$(PLACE_INPUTS)))
$(eval $(call stage_hash,cts,$(CTS_INPUTS)))
$(eval $(call stage_hash,route,$(ROUTE_INPUTS)))
$(FLOW_WORK)/place.hash: $(SOURCE_STAMP)

.PHONY: FORCE
FORCE:

FLOW_STAMP = $(FLOW_WORK)/flow.stamp
$(FLOW_STAMP): $(FLOW_WORK)/place.hash
	$(ORFS) clean_all
	touch $@

CTS_STAMP = $(FLOW_WORK)/cts.stamp
$(CTS_STAMP): $(FLOW_STAMP) $(FLOW_WORK)/cts.hash
	$(ORFS) clean_cts clean_route clean_finish
	touch $@

ROUTE_STAMP = $(FLOW_WORK)/route.stamp
$(ROUTE_STAMP): $(CTS_STAMP) $(FLOW_WORK)/route.hash
	$(ORFS) clean_route clean_finish
	touch $@

OPENROAD_CHECK = taskset -c $(FLOW_CPUS) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

.PHONY: synth floorplan place cts route finish eco final feed-points ci-flow early flow-checks floorplan-check place-report \
  clock-check cell-check route-picture signoff

synth: $(FLOW_STAMP)
	$(ORFS) synth
	cat $(FLOW_REPORTS)/synth_units.txt

floorplan: $(FLOW_STAMP)
	$(ORFS) floorplan

place: $(FLOW_STAMP)
	$(ORFS) place

cts: place $(CTS_STAMP)
	$(ORFS) cts

route: cts $(ROUTE_STAMP)
	$(ORFS) route

finish: route
	$(ORFS) finish

# judged on the placed database: constraints, macros and supplies, then the floorplan and scan targets
flow-checks: place
	CHECK_DB=$(FLOW_RESULTS)/3_place.odb CHECK_SDC=flow/sdc/func.sdc \
	  $(ORFS) run RUN_SCRIPT=flow/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_func
	CHECK_DB=$(FLOW_RESULTS)/3_place.odb CHECK_SDC=flow/sdc/shift.sdc \
	  $(ORFS) run RUN_SCRIPT=flow/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_shift

# each planted fault must fail the floorplan check on the item named after it
FLOORPLAN_FAULTS = macro_rotated:orientation pin_side:pins pin_layer:pins cell_in_halo:keepout chain_broken:chain

floorplan-check: place
	FLOORPLAN_DB=$(FLOW_RESULTS)/3_place.odb $(OPENROAD_CHECK) scripts/check_floorplan.tcl
	mkdir -p $(FLOW_WORK)/faults
	for pair in $(FLOORPLAN_FAULTS); do \
	  fault=$${pair%%:*}; item=$${pair##*:}; log=$(FLOW_WORK)/faults/$$fault.log; \
	  FLOORPLAN_DB=$(FLOW_RESULTS)/3_place.odb FAULT=$$fault FAULT_DB=$(FLOW_WORK)/faults/$$fault.odb \
	    $(OPENROAD_CHECK) tests/cases/floorplan_faults.tcl > $$log 2>&1 || { cat $$log; exit 1; }; \
	  if FLOORPLAN_DB=$(FLOW_WORK)/faults/$$fault.odb $(OPENROAD_CHECK) scripts/check_floorplan.tcl >> $$log 2>&1; then \
	    echo "floorplan check passed the fault $$fault"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$item " $$log || { echo "fault $$fault did not fail $$item"; exit 1; }; \
	  echo "fault $$fault: $$(grep -m1 "^FAIL $$item " $$log)"; \
	done

# the feed points of the modeled bumps for signoff/mrt_setup.toml, from the floorplan's M9 straps
feed-points: floorplan
	FEED_DB=$(FLOW_RESULTS)/2_floorplan.odb $(OPENROAD_CHECK) scripts/feed_points.tcl | sed -n '/^sources/,/^]/p'

# setup by path class at the slow corner, and a picture of the placed design
place-report: place
	REPORT_STAGE=3_place $(ORFS) run RUN_SCRIPT=flow/scripts/report_stage.tcl RUN_LOG_NAME_STEM=report_place
	PICTURE_STAGE=3_place $(ORFS) run RUN_SCRIPT=flow/scripts/picture.tcl RUN_LOG_NAME_STEM=picture
	$(PYTHON_EXE) flow/scripts/picture.py $(FLOW_REPORTS)/3_place_boxes.txt $(FLOW_REPORTS)/3_place.png

FLOW_SIGNOFF ?= signoff/mrt.toml

early: place
	signoff run $(FLOW_SIGNOFF) --early $(FLOW_RESULTS)/3_place.odb --out $(FLOW_WORK)/early -j $(FLOW_THREADS)

ci-flow: flow-checks floorplan-check early

# Own checks of the routed design. Each must pass on it, or be on the pending list, and fail on its item
# once its limit is tightened to a figure that no design meets.
CLOCK_INSERTION_PS = 350
CLOCK_SKEW_PS = 80
SLVT_LIMIT_PCT = 32
OWN_LOGS = $(FLOW_WORK)/own

clock-check: final
	mkdir -p $(OWN_LOGS)
	CLOCK_DB=$(FINAL_RESULTS)/6_final.odb CLOCK_SDC=flow/sdc/func.sdc CLOCK_INSERTION_PS=$(CLOCK_INSERTION_PS) \
	  CLOCK_SKEW_PS=$(CLOCK_SKEW_PS) $(ORFS) run RUN_SCRIPT=scripts/clock_tree.tcl RUN_LOG_NAME_STEM=clock_tree \
	  > $(OWN_LOGS)/clock_tree.log 2>&1 || true
	scripts/judge.sh $(OWN_LOGS)/clock_tree.log signoff/pending
	if CLOCK_DB=$(FINAL_RESULTS)/6_final.odb CLOCK_SDC=flow/sdc/func.sdc CLOCK_INSERTION_PS=1 CLOCK_SKEW_PS=1 \
	  $(ORFS) run RUN_SCRIPT=scripts/clock_tree.tcl RUN_LOG_NAME_STEM=clock_tree_fault > $(OWN_LOGS)/clock_tree_fault.log 2>&1; then \
	  echo "clock tree check passed a limit of 1 ps"; exit 1; \
	fi
	grep -m1 "^FAIL clock_tree:skew/slow " $(OWN_LOGS)/clock_tree_fault.log

cell-check: final
	mkdir -p $(OWN_LOGS)
	CELLS_DB=$(FINAL_RESULTS)/6_final.odb SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) $(OPENROAD_CHECK) scripts/cell_share.tcl \
	  > $(OWN_LOGS)/cells.log 2>&1 || true
	cat $(OWN_LOGS)/cells.log
	scripts/judge.sh $(OWN_LOGS)/cells.log signoff/pending
	if CELLS_DB=$(FINAL_RESULTS)/6_final.odb SLVT_LIMIT_PCT=0 $(OPENROAD_CHECK) scripts/cell_share.tcl \
	  > $(OWN_LOGS)/cells_fault.log 2>&1; then \
	  echo "cell check passed an SLVT limit of 0%"; exit 1; \
	fi
	grep -m1 "^FAIL cells:slvt_share " $(OWN_LOGS)/cells_fault.log

route-picture: final
	PICTURE_MARK_FILE=$(PICTURE_MARK_FILE) PICTURE_STAGE=6_final $(ORFS) FLOW_VARIANT=$(notdir $(FINAL_RESULTS)) run RUN_SCRIPT=flow/scripts/picture.tcl \
	  RUN_LOG_NAME_STEM=picture_final
	$(PYTHON_EXE) flow/scripts/picture.py $(dir $(FLOW_REPORTS))$(notdir $(FINAL_RESULTS))/6_final_boxes.txt \
	  $(dir $(FLOW_REPORTS))$(notdir $(FINAL_RESULTS))/6_final.png

# The routed design's ECO variant through every check of both modes, the own checks and the hand-off views
signoff: final
	status=0; \
	taskset -c $(FLOW_CPUS) signoff run $(FLOW_SIGNOFF) -j $(FLOW_THREADS) || status=1; \
	$(MAKE) --no-print-directory -k clock-check cell-check scan-shift scan-shift-faults xcheck reset-check measure route-picture || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

# The last violations of the routed database are repaired as a variant of their own, whose final report
# and GDS the flow writes as for the base run, and make signoff judges that variant (FINAL_RESULTS). It is
# made again when its script, its settings or the routed database change.
ECO_RESULTS = $(FLOW_WORK)/results/asap7/mrt/eco
FINAL_RESULTS = $(ECO_RESULTS)
ECO_STAMP = $(FLOW_WORK)/eco.stamp
# The ECO reads clock slew at SS, where run 14's worst register clock pin read 77.0 ps for 61.8 ps at TT, the
# corner of sign-off's 60 ps limit. Hold is repaired to 11 ps, because a top that times this block flat reads
# its internal hold 4 to 6 ps worse than the block alone. On run 14 that left 8 ps or more at FF at sign-off
# on every endpoint but two pins of one merge macro.
ECO_SETTINGS = ECO_PORT_CLOCK_PS=20 ECO_SETUP_MARGIN_PS=10 ECO_HOLD_MARGIN_PS=11 ECO_HOLD_FLOOR_PS=8 ECO_SLEW_PS=300 \
  ECO_SLEW_CELL=BUFx4_ASAP7_75t_L ECO_SLEW_REACH_UM=40 ECO_CLOCK_SLEW_PS=70

# The ECO runs in rounds, each on the routed and extracted result of the one before. A round's hold repair
# times the nets it splits from their placement, which reads their wire slower than extraction does: on
# run 16 a hold buffer for one load of u_miss.l2_fill_data[130] made the repair read 12.7 ps at an L2
# macro's wd_in[2], which the extraction after routing put at 1.7 ps. The second round repairs such pins
# on the extracted wires. Edits of a functional change (ECO_EDIT_TCL) belong to the first round only.
ECO_ROUNDS = 2

$(FLOW_WORK)/eco.hash: FORCE
	(cat flow/scripts/eco.tcl $(FLOW_RESULTS)/6_final.odb; echo '$(ECO_SETTINGS) $(ECO_ROUNDS)') | sha1sum | cmp -s - $@ || \
	  (cat flow/scripts/eco.tcl $(FLOW_RESULTS)/6_final.odb; echo '$(ECO_SETTINGS) $(ECO_ROUNDS)') | sha1sum > $@

# A pin that still loses its access point (DRT-1231) is written to eco_reroute_pins.txt, and the next attempt
# routes its net again. A third failure, or one without a new pin, stops the target.
ECO_ATTEMPTS = 3

# $(call eco_rounds,VARIANT,START_ODB,START_SPEF,FIRST_ROUND_SETTINGS,EVERY_ROUND_SETTINGS)
define eco_rounds
	rm -rf $(FLOW_WORK)/results/asap7/mrt/$(1) $(FLOW_WORK)/logs/asap7/mrt/$(1) $(FLOW_WORK)/reports/asap7/mrt/$(1)
	mkdir -p $(FLOW_WORK)/results/asap7/mrt/$(1) $(FLOW_WORK)/logs/asap7/mrt/$(1)
	results=$(FLOW_WORK)/results/asap7/mrt/$(1); logs=$(FLOW_WORK)/logs/asap7/mrt/$(1); \
	start=$(2); spef=$(3); edit='$(4)'; \
	for round in $$(seq $(ECO_ROUNDS)); do \
	  : > $$results/eco_reroute_pins.txt; \
	  for attempt in $$(seq $(ECO_ATTEMPTS)); do \
	    env ECO_START=$$start ECO_SPEF=$$spef $(ECO_SETTINGS) $(5) $$edit ECO_REROUTE_PINS=$$results/eco_reroute_pins.txt \
	      $(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco && break; \
	    cp $$logs/eco.log $$logs/eco_round$${round}_attempt$$attempt.log; \
	    sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$$$/\1/p' $$logs/eco.log > $$results/eco_new_pins.txt; \
	    if [ $$attempt -eq $(ECO_ATTEMPTS) ] || [ ! -s $$results/eco_new_pins.txt ] || \
	      grep -qxFf $$results/eco_reroute_pins.txt $$results/eco_new_pins.txt; then \
	      echo "ECO $(1): round $$round, attempt $$attempt failed, see $$logs/eco_round$${round}_attempt$$attempt.log"; exit 1; \
	    fi; \
	    cat $$results/eco_new_pins.txt >> $$results/eco_reroute_pins.txt; \
	  done; \
	  $(ORFS) FLOW_VARIANT=$(1) do-6_report || exit 1; \
	  cp $$logs/eco.log $$logs/eco_round$$round.log; \
	  cp $$results/6_final.odb $$results/eco_round$$round.odb; \
	  cp $$results/6_final.spef $$results/eco_round$$round.spef; \
	  start=$$results/eco_round$$round.odb; spef=$$results/eco_round$$round.spef; edit=; \
	done
	$(ORFS) FLOW_VARIANT=$(1) do-gds
endef

$(ECO_STAMP): $(FLOW_WORK)/eco.hash
	$(call eco_rounds,eco,$(FLOW_RESULTS)/6_final.odb,$(FLOW_RESULTS)/6_final.spef,)
	touch $@

eco: finish
	$(MAKE) --no-print-directory $(ECO_STAMP)

# the database that make signoff ends with
final: eco

# the same path classes on a later stage's database, such as report-4_cts or report-5_1_grt
report-%: $(FLOW_TECHNOLOGY)
	test -f $(FLOW_RESULTS)/$*.odb
	REPORT_STAGE=$* $(ORFS) run RUN_SCRIPT=flow/scripts/report_stage.tcl RUN_LOG_NAME_STEM=report_$*

# any step of the flow by its own target, such as flow-do-2_2_floorplan_macro
flow-%: $(FLOW_TECHNOLOGY)
	$(ORFS) $*
