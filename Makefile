# build/ is a link to a cache folder outside the checkout (see README)
BUILD     ?= build
SIGNOFF   ?= signoff
CONFIG    := signoff/mrt.toml
THREADS   ?= 8

export TMPDIR := /tmp

.PHONY: all ci signoff-ci scan-shift-placed lock clean

all: ci

include mk/source.mk
include $(filter-out mk/source.mk,$(sort $(wildcard mk/*.mk)))

lock:
	$(SIGNOFF) lock

signoff-ci: source
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function

ci: signoff-ci xcheck reset-check ci-flow early floorplan-check scan-shift-placed

# the placed database's chains, until CI reaches the final one
scan-shift-placed: place
	$(MAKE) scan-shift SCAN_DB=$(FLOW_RESULTS)/3_place.odb

clean:
	rm -rf $(BUILD)/*
