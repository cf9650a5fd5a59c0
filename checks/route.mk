# ROUTED LAYOUT
# check-route judges the last detailed-routed database, ROUTE_DB after the
# timing ECO, with the DRC and antenna reports of ROUTE_DIR: placement
# and macros, wiring, the router's DRC report and a fresh DRC, antennas, the
# SDC in both sign-off modes, unconstrained endpoints, and setup and hold
# slack at both corners on its own extraction. The supply pins are judged on
# the finish stage's final.odb in FINAL_DIR, where fill and the last
# global_connect come in. Negative slack listed in signoff/pending shows as
# OPEN. check-route-bad runs it on the same layout with the edits of
# tests/cases/route_bad.tcl and the constraints of route_bad.sdc beside it,
# and passes only if every rule that the two break is reported.
ROUTE_DIR ?= $(BUILD)/eco
ROUTE_DB ?= $(ROUTE_DIR)/eco.odb
FINAL_DIR ?= $(BUILD)/finish
ROUTE_CASE := tests/cases/route_bad.tcl
ROUTE_CASE_SDC := tests/cases/route_bad.sdc
ROUTE_PENDING ?= signoff/pending
ROUTE_PARTS := layout func shift supply
ROUTE_RULES := placement wiring drc antenna parasitics sdc-func constrained-func slack-func \
    sdc-shift constrained-shift slack-shift supply
ROUTE_CHECK = FBC_TECH=$(abspath $(CHECK_TECH)) FBC_BUILD=$(BUILD) \
    FBC_ROUTE=$(ROUTE_DB) FBC_DRC_REPORT=$(ROUTE_DIR)/drc.rpt FBC_ANTENNA_REPORT=$(ROUTE_DIR)/antenna.rpt \
    FBC_FINAL=$(FINAL_DIR)/final.odb FBC_PENDING=$(ROUTE_PENDING) FBC_HOOKS=$(abspath $(ROUTE_CHECK_HOOKS)) \
    $(PNR_CHECK) checks/route.tcl

# Failures that say a rule did not run, and so cannot show that the case
# was caught.
ROUTE_NOT_RUN := no part judged it|the part ended early|was not read|missing or empty

# $(call route_check,FOLDER,CASE,SDC)
# The parts run one after another; the layout part writes the extraction
# that the mode parts time, and the instance list that the supply part
# compares. A rule that no part judged fails.
define route_check
	@rm -rf $1 && mkdir -p $1
	@for part in $(ROUTE_PARTS); do \
	    FBC_PART=$$part FBC_OUT=$1 FBC_CASE=$2 FBC_SDC=$(abspath $3) $(ROUTE_CHECK) > $1/$$part.log 2>&1; \
	    echo "$$part exit $$?" >> $1/parts.txt; \
	done
	@rm -f $1/slow.spef $1/fast.spef
	@failures=0; \
	for part in $(ROUTE_PARTS); do grep -hE '^(case:|case applied:|database:|INFO |PASS |FAIL |OPEN )' $1/$$part.log; done > $1/check_route.rpt; \
	for rule in $(ROUTE_RULES); do \
	    grep -qE "^(PASS|FAIL|OPEN) $$rule:" $1/check_route.rpt || echo "FAIL $$rule: no part judged it" >> $1/check_route.rpt; \
	    grep -qE "^(PASS|OPEN) $$rule:" $1/check_route.rpt || failures=$$((failures + 1)); \
	done; \
	if [ $$failures -eq 0 ] && ! grep -qv ' exit 0$$' $1/parts.txt; then echo "check-route: PASS" >> $1/check_route.rpt; \
	else echo "check-route: FAIL ($$failures rules; parts $$(paste -sd, $1/parts.txt | sed 's/,/, /g'))" >> $1/check_route.rpt; fi
endef

.PHONY: check-route check-route-bad

check-route: $(ROUTE_DB) $(FINAL_DIR)/final.odb
	$(call route_check,$(CHECKS_DIR)/route,,$(SDC))
	@grep -v '^database' $(CHECKS_DIR)/route/check_route.rpt
	@grep -q '^check-route: PASS' $(CHECKS_DIR)/route/check_route.rpt

check-route-bad: $(ROUTE_DB) $(FINAL_DIR)/final.odb
	$(call route_check,$(CHECKS_DIR)/route_bad,$(abspath $(ROUTE_CASE)),$(ROUTE_CASE_SDC))
	@if grep -q '^check-route: PASS' $(CHECKS_DIR)/route_bad/check_route.rpt; then \
	    echo "check-route-bad: the broken case passed"; exit 1; fi
	@[ $$(grep -c '^case applied: $(abspath $(ROUTE_CASE))' $(CHECKS_DIR)/route_bad/check_route.rpt) -eq $(words $(ROUTE_PARTS)) ] \
	    || { echo "check-route-bad: the case was not applied in every part"; exit 1; }
	@rules=$$(sed -n 's/^# breaks: //p' $(ROUTE_CASE) $(ROUTE_CASE_SDC)); [ -n "$$rules" ] || { echo "check-route-bad: the case lists no rule"; exit 1; }; \
	for rule in $$rules; do \
	    grep -E "^(FAIL|PASS|OPEN) $$rule:" $(CHECKS_DIR)/route_bad/check_route.rpt; \
	    grep "^FAIL $$rule:" $(CHECKS_DIR)/route_bad/check_route.rpt | grep -qvE "$(ROUTE_NOT_RUN)" || { echo "case not caught: $$rule"; exit 1; }; \
	done
	@echo "check-route-bad: every broken rule was reported"
