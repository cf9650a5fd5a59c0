# OUTLINE
# check-outline runs the outline part of the floorplan check alone: die and
# core of the floorplan, core aspect and starting utilization. OUTLINE_DEF
# may point at another run's floorplan, with CHECK_TECH at its technology
# set-up. check-outline-bad runs it on a floorplan whose rows are cut by a
# case from tests/cases and passes only if every rule that the case breaks
# is reported.
OUTLINE_DEF ?= $(BUILD)/floorplan/floorplan.def
OUTLINE_CASE := tests/cases/outline_bad.tcl
OUTLINE_CHECK = FBC_TECH=$(abspath $(CHECK_TECH)) FBC_FLOORPLAN=$(OUTLINE_DEF) FBC_SCOPE=outline \
    openroad -no_init -no_splash -exit flow/check_floorplan.tcl

.PHONY: check-outline check-outline-bad
$(BUILD)/floorplan/floorplan.def: $(FLOORPLAN) ;

check-outline: $(OUTLINE_DEF)
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/outline.rpt
	@FBC_OUTLINE_REPORT=$(CHECKS_DIR)/outline.rpt $(OUTLINE_CHECK) > $(CHECKS_DIR)/outline.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|INFO|check-outline)' $(CHECKS_DIR)/outline.log; \
	    [ $$status -eq 0 ] && grep -q '^check-outline: PASS' $(CHECKS_DIR)/outline.log

check-outline-bad: $(OUTLINE_DEF)
	@mkdir -p $(CHECKS_DIR)
	@if FBC_FLOORPLAN_CASE=$(OUTLINE_CASE) FBC_OUTLINE_REPORT=$(CHECKS_DIR)/outline_bad.rpt $(OUTLINE_CHECK) \
	    > $(CHECKS_DIR)/outline_bad.log 2>&1; then \
	    echo "check-outline-bad: the broken case passed"; exit 1; fi
	@grep -q '^case: $(OUTLINE_CASE)' $(CHECKS_DIR)/outline_bad.log || { echo "check-outline-bad: the case was not applied"; exit 1; }
	@rules=$$(sed -n 's/^# breaks: //p' $(OUTLINE_CASE)); [ -n "$$rules" ] || { echo "check-outline-bad: the case lists no rule"; exit 1; }; \
	for rule in $$rules; do \
	    grep -E "^(FAIL|PASS) $$rule:" $(CHECKS_DIR)/outline_bad.log; \
	    grep -q "^FAIL $$rule:" $(CHECKS_DIR)/outline_bad.log || { echo "case not caught: $$rule"; exit 1; }; \
	done
	@grep -q '^check-outline: FAIL' $(CHECKS_DIR)/outline_bad.log
	@echo "check-outline-bad: every broken rule was reported"
