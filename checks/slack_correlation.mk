# SLACK CORRELATION
# check-slack-correlation compares the setup slack that global routing
# estimates with the extracted slack of the finished layout at the worst
# extracted endpoints, on one netlist: the finished database keeps the global
# routes of every net, so the estimate is made there. It prices wires as the
# layout's flow did: by the per-layer table, or for the ECO by the rules file
# that its stage wrote (SLACK_ESTIMATE_RULES). The ECO's own change of
# slack, from the routing stage's database, is written beside it as a figure.
# check-slack-correlation-bad runs it on an estimate with the changes of
# tests/cases/slack_shift.txt and passes only if every changed endpoint is
# reported.
LAYOUT ?= $(BUILD)
SLACK_GLOBAL_ROUTE ?= $(LAYOUT)/finish/final.odb
SLACK_ROUTE_STAGE ?= $(LAYOUT)/route/global_route.odb
SLACK_FINAL ?= $(LAYOUT)/finish/final.odb
SLACK_SPEF ?= $(LAYOUT)/finish/slow.spef
SLACK_ESTIMATE_RULES ?=
SLACK_DIR ?= $(BUILD)/slack
SLACK_ENDPOINTS := 200
SLACK_LIMIT := 0.3
SLACK = python3 checks/slack_correlation.py
SLACK_COMPARE = $(SLACK) compare --extracted $(SLACK_DIR)/extracted.txt --count $(SLACK_ENDPOINTS) --limit $(SLACK_LIMIT)

.PHONY: check-slack-correlation check-slack-correlation-bad

# The routing stage writes this database beside its own; the finish stage's
# extraction is declared with the clock tree check.
$(BUILD)/route/global_route.odb: $(ROUTE) ;

$(SLACK_DIR)/extracted.sha: $(SLACK_FINAL) $(SLACK_SPEF) $(TECH) FORCE
	$(call checksum,$@,$(SLACK_FINAL) $(SLACK_SPEF) $(SDC) $(TECH) $(FLOW_COMMON) flow/layer_rc.tcl checks/slack_endpoints.tcl,$(SLACK_ENDPOINTS))
$(SLACK_DIR)/extracted.txt: $(SLACK_DIR)/extracted.sha
	$(STAGE_ENV) FBC_IN=$(SLACK_FINAL) FBC_SPEF=$(SLACK_SPEF) FBC_ENDPOINTS=$(SLACK_ENDPOINTS) FBC_OUT=$@ \
	    $(PNR_RUN) $(@D)/extracted.log checks/slack_endpoints.tcl

$(SLACK_DIR)/estimated.sha: $(SLACK_GLOBAL_ROUTE) $(SLACK_DIR)/extracted.txt $(TECH) FORCE
	$(call checksum,$@,$(SLACK_GLOBAL_ROUTE) $(SLACK_DIR)/extracted.txt $(SDC) $(TECH) $(FLOW_COMMON) flow/layer_rc.tcl checks/slack_endpoints.tcl $(if $(SLACK_ESTIMATE_RULES),$(SLACK_ESTIMATE_RULES) $(ESTIMATE_HOOKS)),)
$(SLACK_DIR)/estimated.txt: $(SLACK_DIR)/estimated.sha
	$(STAGE_ENV) FBC_IN=$(SLACK_GLOBAL_ROUTE) FBC_ENDPOINT_FILE=$(SLACK_DIR)/extracted.txt FBC_OUT=$@ \
	    $(if $(SLACK_ESTIMATE_RULES),FBC_ESTIMATE_RULES=$(abspath $(SLACK_ESTIMATE_RULES)) FBC_HOOKS=$(abspath $(ESTIMATE_HOOKS))) \
	    $(PNR_RUN) $(@D)/estimated.log checks/slack_endpoints.tcl

$(SLACK_DIR)/route_stage.sha: $(SLACK_ROUTE_STAGE) $(SLACK_DIR)/extracted.txt $(TECH) FORCE
	$(call checksum,$@,$(SLACK_ROUTE_STAGE) $(SLACK_DIR)/extracted.txt $(SDC) $(TECH) $(FLOW_COMMON) flow/layer_rc.tcl checks/slack_endpoints.tcl,)
$(SLACK_DIR)/route_stage.txt: $(SLACK_DIR)/route_stage.sha
	$(STAGE_ENV) FBC_IN=$(SLACK_ROUTE_STAGE) FBC_ENDPOINT_FILE=$(SLACK_DIR)/extracted.txt FBC_OUT=$@ \
	    $(PNR_RUN) $(@D)/route_stage.log checks/slack_endpoints.tcl

check-slack-correlation: $(SLACK_DIR)/extracted.txt $(SLACK_DIR)/estimated.txt $(SLACK_DIR)/route_stage.txt
	@$(SLACK_COMPARE) --estimated $(SLACK_DIR)/route_stage.txt --report $(SLACK_DIR)/eco_shift.rpt --figure-only \
	    > $(SLACK_DIR)/eco_shift.log
	@echo "the routing stage's estimate against the extraction, with the ECO between them:"
	@grep -E '^(PASS|FAIL) correlation|^figure only' $(SLACK_DIR)/eco_shift.log
	@$(SLACK_COMPARE) --estimated $(SLACK_DIR)/estimated.txt --report $(SLACK_DIR)/check_slack_correlation.rpt

check-slack-correlation-bad: $(SLACK_DIR)/extracted.txt $(SLACK_DIR)/estimated.txt
	@$(SLACK) shift --extracted $(SLACK_DIR)/extracted.txt --estimated $(SLACK_DIR)/estimated.txt \
	    --case tests/cases/slack_shift.txt --out $(SLACK_DIR)/estimated_bad.txt
	@if $(SLACK_COMPARE) --estimated $(SLACK_DIR)/estimated_bad.txt --report $(SLACK_DIR)/check_slack_correlation_bad.rpt \
	    > $(SLACK_DIR)/check_slack_correlation_bad.log 2>&1; then \
	    echo "check-slack-correlation-bad: the broken estimate passed"; exit 1; fi
	@for rank in $$(awk '$$1 ~ /^[0-9]+$$/ {print $$1}' tests/cases/slack_shift.txt); do \
	    grep -qE "^FAIL +$$rank " $(SLACK_DIR)/check_slack_correlation_bad.rpt || { echo "case not caught: rank $$rank"; exit 1; }; \
	done
	@for rank in $$(awk '$$2 == "drop" {print $$1}' tests/cases/slack_shift.txt); do \
	    grep -qE "^FAIL +$$rank .* estimated missing$$" $(SLACK_DIR)/check_slack_correlation_bad.rpt || { echo "unmatched endpoint not reported: rank $$rank"; exit 1; }; \
	done
	@grep -q '^check-slack-correlation: FAIL' $(SLACK_DIR)/check_slack_correlation_bad.log
	@echo "check-slack-correlation-bad: every changed endpoint was reported"

# FLOW AGAINST SIGN-OFF
# flow-signoff times the sign-off's worst endpoints in the flow, on the
# finish stage's parasitics, and tables the difference at each corner.
# SIGNOFF_TIMING is the sign-off's timing folder of the main mode, from a
# run with --only slack or a whole run on the same layout.
SIGNOFF_TIMING ?= build/signoff/timing/func
FLOW_SIGNOFF_DIR ?= $(BUILD)/flow_signoff
.PHONY: flow-signoff
flow-signoff:
	mkdir -p $(FLOW_SIGNOFF_DIR)
	python3 checks/flow_signoff.py asked --signoff $(SIGNOFF_TIMING) --count $(SLACK_ENDPOINTS) --out $(FLOW_SIGNOFF_DIR)/asked.tsv
	$(STAGE_ENV) FBC_IN=$(LAYOUT)/finish/final.odb FBC_SPEF_DIR=$(LAYOUT)/finish FBC_ASKED=$(FLOW_SIGNOFF_DIR)/asked.tsv \
	    FBC_ENDPOINTS=$(SLACK_ENDPOINTS) FBC_OUT=$(FLOW_SIGNOFF_DIR)/flow.tsv \
	    $(PNR_RUN) $(FLOW_SIGNOFF_DIR)/flow.log checks/flow_signoff.tcl
	python3 checks/flow_signoff.py compare --signoff $(SIGNOFF_TIMING) --flow $(FLOW_SIGNOFF_DIR)/flow.tsv \
	    --count $(SLACK_ENDPOINTS) --report $(FLOW_SIGNOFF_DIR)/flow_signoff.rpt
