.PHONY: bench xcheck

# the bench as sign-off runs it: every run of design.json on the RTL
bench: source
	$(SIGNOFF) run $(CONFIG) --only design,bench --out $(BUILD)/signoff/bench

# four-state run: no control output unknown after reset
xcheck: source
	scripts/xcheck.sh $(SOURCE)/rtl $(BUILD)/xcheck
