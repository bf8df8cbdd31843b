.PHONY: scan-shift scan-shift-faults

# shift through every chain of a database, the final one unless SCAN_DB names another
SCAN_DB ?= $(FINAL_RESULTS)/6_final.odb
SCAN_WORK ?= $(BUILD)/scan
SCAN_CPUS ?= 12-14

scan-shift:
	SCAN_WORK=$(SCAN_WORK) SCAN_CPUS=$(SCAN_CPUS) scripts/scan_shift.sh $(SCAN_DB)

# A copy of the shifted netlist with one planted fault must fail the shift against the chains of the same
# database: a clock gate whose test enable is tied low, and a scan flop whose scan input is tied low.
SCAN_FAULTS = gate_test_enable chain_cut

scan-shift-faults:
	test -f $(SCAN_WORK)/mrt.v || { echo "$(SCAN_WORK)/mrt.v is missing: make scan-shift first"; exit 1; }
	for fault in $(SCAN_FAULTS); do \
	  work=$(SCAN_WORK)-faults/$$fault; rm -rf $$work; mkdir -p $$work; \
	  tclsh scripts/scan_fault.tcl $$fault $(SCAN_WORK)/mrt.v $$work/mrt.v || exit 1; \
	  if SCAN_WORK=$$work/run SCAN_CPUS=$(SCAN_CPUS) scripts/scan_shift.sh $(SCAN_DB) $$work/mrt.v > $$work/shift.log 2>&1; then \
	    echo "scan shift passed the fault $$fault"; exit 1; \
	  fi; \
	  grep -q "^SCAN FAIL" $$work/run/run.log || { tail -n 5 $$work/shift.log; echo "fault $$fault did not fail the shift"; exit 1; }; \
	  echo "fault $$fault: $$(grep -m1 '^SCAN FAIL' $$work/run/run.log)"; \
	  grep "^SCAN chain.*FAIL" $$work/run/run.log | head -n 2; \
	done
