.PHONY: bench xcheck reset-check

# the bench as sign-off runs it: every run of design.json on the RTL
bench: source
	$(SIGNOFF) run $(CONFIG) --only design,bench --out $(BUILD)/signoff/bench

# four-state run: no control output unknown after reset
xcheck: source
	scripts/xcheck.sh $(SOURCE)/rtl $(BUILD)/xcheck

# Every register that a reset synchronizer reaches takes the reset through a stage on its own clock. The frozen
# RTL, whose register port and request input read the synchronizers' outputs, must fail.
reset-check: source
	python3 scripts/reset_stages.py $(SOURCE)/rtl tb/macros $(BUILD)/reset_check
	if python3 scripts/reset_stages.py rtl tb/macros $(BUILD)/reset_check_frozen > $(BUILD)/reset_check_frozen.log 2>&1; then \
	  echo "reset check passed the frozen RTL"; exit 1; \
	fi
	grep -m1 "^FAIL reset_stages: register u_csr.request_level " $(BUILD)/reset_check_frozen.log
