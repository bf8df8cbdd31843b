.PHONY: scan-shift

# shift through every chain of a database, the final one unless SCAN_DB names another
SCAN_DB ?= $(FINAL_RESULTS)/6_final.odb
SCAN_CPUS ?= 12-14

scan-shift:
	SCAN_WORK=$(BUILD)/scan SCAN_CPUS=$(SCAN_CPUS) scripts/scan_shift.sh $(SCAN_DB)
