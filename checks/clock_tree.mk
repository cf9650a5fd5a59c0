# CLOCK TREE
# check-clock-tree holds the routed and extracted design to the clock tree
# limits of the specification; FINAL_DIR may point at another run's finish
# folder, with CHECK_TECH at its technology set-up. check-clock-tree-bad
# runs it on the same design with a broken tree from tests/cases and passes
# only if every rule that the case breaks is reported.
FINAL_DIR ?= $(BUILD)/finish
CLOCK_TREE_CASE := tests/cases/clock_tree_bad.tcl
CLOCK_TREE_CHECK = FBC_TECH=$(abspath $(CHECK_TECH)) FBC_SDC=$(abspath $(SDC)) FBC_BUILD=$(BUILD) \
    FBC_IN=$(FINAL_DIR)/final.odb FBC_SPEF=$(FINAL_DIR)/slow.spef $(PNR_CHECK) checks/clock_tree.tcl

.PHONY: check-clock-tree check-clock-tree-bad
$(BUILD)/finish/slow.spef: $(FINAL) ;

check-clock-tree: $(FINAL_DIR)/final.odb $(FINAL_DIR)/slow.spef
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/clock_tree.rpt
	@FBC_REPORT=$(CHECKS_DIR)/clock_tree.rpt $(CLOCK_TREE_CHECK) > $(CHECKS_DIR)/clock_tree.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|INFO|check-clock-tree)' $(CHECKS_DIR)/clock_tree.log; \
	    [ $$status -eq 0 ] && grep -q '^check-clock-tree: PASS' $(CHECKS_DIR)/clock_tree.log

check-clock-tree-bad: $(FINAL_DIR)/final.odb $(FINAL_DIR)/slow.spef
	@mkdir -p $(CHECKS_DIR)
	@if FBC_CASE=$(CLOCK_TREE_CASE) FBC_REPORT=$(CHECKS_DIR)/clock_tree_bad.rpt $(CLOCK_TREE_CHECK) \
	    > $(CHECKS_DIR)/clock_tree_bad.log 2>&1; then \
	    echo "check-clock-tree-bad: the broken case passed"; exit 1; fi
	@grep -q '^case: $(CLOCK_TREE_CASE)' $(CHECKS_DIR)/clock_tree_bad.log || { echo "check-clock-tree-bad: the case was not applied"; exit 1; }
	@rules=$$(sed -n 's/^# breaks: //p' $(CLOCK_TREE_CASE)); [ -n "$$rules" ] || { echo "check-clock-tree-bad: the case lists no rule"; exit 1; }; \
	for rule in $$rules; do \
	    grep -E "^(FAIL|PASS) $$rule:" $(CHECKS_DIR)/clock_tree_bad.log; \
	    grep -q "^FAIL $$rule:" $(CHECKS_DIR)/clock_tree_bad.log || { echo "case not caught: $$rule"; exit 1; }; \
	done
	@grep -q '^check-clock-tree: FAIL' $(CHECKS_DIR)/clock_tree_bad.log
	@echo "check-clock-tree-bad: every broken rule was reported"
