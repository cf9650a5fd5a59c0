# PINS
# check-pins holds a block abstract to release 1.0's: outline, origin, and
# every pin's name, direction, use and port shapes. PINS_LEF may point at
# another abstract and PINS_REFERENCE_LEF at another reference. Neither is
# made here, so a missing view fails the check (make views first).
# check-pins-bad runs it on a copy of the reference broken by a case from
# tests/cases and passes only if every rule that the case breaks is reported.
PINS_LEF ?= $(BUILD)/views/fbc_top.lef
PINS_REFERENCE_LEF ?= build/fbc/views/fbc_top.lef
PINS_CASE := tests/cases/pins_bad.py
PINS = python3 checks/pins.py --reference $(PINS_REFERENCE_LEF)

.PHONY: check-pins check-pins-bad

check-pins:
	@mkdir -p $(CHECKS_DIR)
	@$(PINS) --lef $(PINS_LEF) > $(CHECKS_DIR)/pins.log 2>&1; status=$$?; \
	    cat $(CHECKS_DIR)/pins.log; \
	    [ $$status -eq 0 ] && grep -q '^check-pins: PASS' $(CHECKS_DIR)/pins.log

check-pins-bad:
	@mkdir -p $(CHECKS_DIR)
	@python3 $(PINS_CASE) $(PINS_REFERENCE_LEF) $(CHECKS_DIR)/pins_bad.lef
	@if $(PINS) --lef $(CHECKS_DIR)/pins_bad.lef > $(CHECKS_DIR)/pins_bad.log 2>&1; then \
	    echo "check-pins-bad: the broken case passed"; exit 1; fi
	@rules=$$(sed -n 's/^# breaks: //p' $(PINS_CASE)); [ -n "$$rules" ] || { echo "check-pins-bad: the case lists no rule"; exit 1; }; \
	for rule in $$rules; do \
	    grep -E "^(FAIL|PASS) $$rule:" $(CHECKS_DIR)/pins_bad.log; \
	    grep -q "^FAIL $$rule:" $(CHECKS_DIR)/pins_bad.log || { echo "case not caught: $$rule"; exit 1; }; \
	done
	@grep -q '^check-pins: FAIL' $(CHECKS_DIR)/pins_bad.log
	@echo "check-pins-bad: every broken rule was reported"
