# HAND-OFF VIEWS
# GDS from the merge, SPEF from the finish stage's extraction, and LEF,
# Liberty, netlist and SDC written from the finished database, each corner
# and mode in a session of its own.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_INPUTS := $(FINAL) flow/views.tcl $(SDC) $(FLOW_COMMON)
VIEW_ENV = $(STAGE_ENV) FBC_IN=$(FINAL) FBC_OUT=$(VIEWS) FBC_SPEF_DIR=$(BUILD)/finish

.PHONY: views check-views check-views-bad check-views-abstract check-views-liberty check-views-sdc check-views-gds \
    check-views-abstract-bad check-views-liberty-bad check-views-sdc-bad check-views-gds-bad
views: $(VIEWS)/fbc_top.gds $(VIEWS)/fbc_top.lef $(VIEWS)/fbc_top.v \
    $(foreach mode,$(VIEW_MODES),$(VIEWS)/fbc_top_$(mode).sdc) \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/fbc_top_$(corner).lib $(VIEWS)/fbc_top_$(corner).spef)
	@ls $(VIEWS)

$(BUILD)/finish/typ.spef $(BUILD)/finish/fast.spef: $(FINAL) ;

# The slow session also writes the abstract, the netlist and the functional
# constraints.
$(VIEWS)/fbc_top_slow.lib $(VIEWS)/fbc_top.lef $(VIEWS)/fbc_top.v $(VIEWS)/fbc_top_func.sdc &: $(VIEW_INPUTS) $(BUILD)/finish/slow.spef
	@mkdir -p $(VIEWS)
	$(VIEW_ENV) FBC_CORNER=slow FBC_MODE=func $(PNR_RUN) $(VIEWS)/views_slow.log flow/views.tcl

$(VIEWS)/fbc_top_typ.lib $(VIEWS)/fbc_top_fast.lib: $(VIEWS)/fbc_top_%.lib: $(VIEW_INPUTS) $(BUILD)/finish/%.spef
	@mkdir -p $(VIEWS)
	$(VIEW_ENV) FBC_CORNER=$* FBC_MODE=func $(PNR_RUN) $(VIEWS)/views_$*.log flow/views.tcl

$(VIEWS)/fbc_top_shift.sdc: $(VIEW_INPUTS) $(BUILD)/finish/slow.spef
	@mkdir -p $(VIEWS)
	$(VIEW_ENV) FBC_CORNER=slow FBC_MODE=shift $(PNR_RUN) $(VIEWS)/views_shift.log flow/views.tcl

$(VIEWS)/fbc_top.gds: $(GDS)
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/fbc_top_%.spef: $(BUILD)/finish/%.spef
	@mkdir -p $(VIEWS)
	@test -s $< || { echo "views: the finish stage wrote no $<"; exit 1; }
	cp $< $@

# CHECKS OF THE VIEWS
# Each view is read back in a fresh session. The abstract and the Liberty
# load beside the technology LEF alone, with one instance of the block at a
# top; the netlist loads with the corner's SPEF. Every port's slack at the
# model is held to the block's own at the same corner, under zero port
# delays, within VIEW_TOLERANCE. Each mode's written SDC is held to the
# project's constraints on the same netlist within a picosecond.
VIEW_CHECKS := $(VIEWS)/checks
VIEW_TOLERANCE ?= 0.010
SIGNOFF_REPORT ?= build/signoff/report.json
VIEW_CHECK = FBC_TECH=$(abspath $(CHECK_TECH)) $(PNR_CHECK) checks/views.tcl
VIEW_SCRIPTS := checks/views.tcl checks/views_ports.sdc
VIEWS_PY := python3 checks/views.py

# $(call view_session,LOG,ENVIRONMENT)
define view_session
	@mkdir -p $(VIEW_CHECKS)
	$2 $(VIEW_CHECK) > $1 2>&1 || { tail -5 $1; exit 1; }
endef

$(VIEW_CHECKS)/layout.txt: $(FINAL) $(VIEW_SCRIPTS)
	$(call view_session,$(VIEW_CHECKS)/layout.log,FBC_SIDE=layout FBC_CORNER=slow FBC_VIEWS=$(VIEWS) FBC_IN=$(FINAL) FBC_REPORT=$(VIEW_CHECKS)/layout)

$(VIEW_CHECKS)/model_%.txt $(VIEW_CHECKS)/model_%.abstract.txt &: $(VIEWS)/fbc_top_%.lib $(VIEWS)/fbc_top.lef $(VIEW_SCRIPTS)
	$(call view_session,$(VIEW_CHECKS)/model_$*.log,FBC_SIDE=model FBC_CORNER=$* FBC_VIEWS=$(VIEWS) FBC_CONSTRAINTS=checks/views_ports.sdc FBC_REPORT=$(VIEW_CHECKS)/model_$*)

$(VIEW_CHECKS)/block_%.txt $(VIEW_CHECKS)/block_%.ports.txt $(VIEW_CHECKS)/block_%.annotation.txt &: $(VIEWS)/fbc_top.v $(VIEWS)/fbc_top_%.spef $(VIEW_SCRIPTS)
	$(call view_session,$(VIEW_CHECKS)/block_$*.log,FBC_SIDE=block FBC_CORNER=$* FBC_VIEWS=$(VIEWS) FBC_CONSTRAINTS=checks/views_ports.sdc FBC_REPORT=$(VIEW_CHECKS)/block_$*)

$(VIEW_CHECKS)/sdc_source_%.txt: $(VIEWS)/fbc_top.v $(VIEWS)/fbc_top_slow.spef $(SDC) $(VIEW_SCRIPTS)
	$(call view_session,$(VIEW_CHECKS)/sdc_source_$*.log,FBC_SIDE=block FBC_CORNER=slow FBC_MODE=$* FBC_VIEWS=$(VIEWS) FBC_SDC=$(abspath $(SDC)) FBC_CONSTRAINTS=source FBC_REPORT=$(VIEW_CHECKS)/sdc_source_$*)

$(VIEW_CHECKS)/sdc_written_%.txt: $(VIEWS)/fbc_top.v $(VIEWS)/fbc_top_slow.spef $(VIEWS)/fbc_top_%.sdc $(VIEW_SCRIPTS)
	$(call view_session,$(VIEW_CHECKS)/sdc_written_$*.log,FBC_SIDE=block FBC_CORNER=slow FBC_MODE=$* FBC_VIEWS=$(VIEWS) FBC_CONSTRAINTS=$(VIEWS)/fbc_top_$*.sdc FBC_REPORT=$(VIEW_CHECKS)/sdc_written_$*)

check-views: check-views-abstract check-views-liberty check-views-sdc check-views-gds check-views-netlist

check-views-abstract: $(VIEW_CHECKS)/layout.txt $(VIEW_CHECKS)/model_slow.abstract.txt $(VIEW_CHECKS)/block_slow.ports.txt
	$(VIEWS_PY) abstract --layout $(VIEW_CHECKS)/layout.txt --abstract $(VIEW_CHECKS)/model_slow.abstract.txt \
	    --ports $(VIEW_CHECKS)/block_slow.ports.txt --interface doc/interface.rst --config flow/config.tcl \
	    > $(VIEW_CHECKS)/abstract.rpt; status=$$?; cat $(VIEW_CHECKS)/abstract.rpt; exit $$status

check-views-liberty: $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECKS)/model_$(corner).txt $(VIEW_CHECKS)/block_$(corner).txt)
	@status=0; for corner in $(VIEW_CORNERS); do \
	    $(VIEWS_PY) arcs --corner $$corner --block $(VIEW_CHECKS)/block_$$corner.txt --model $(VIEW_CHECKS)/model_$$corner.txt \
	        --annotation $(VIEW_CHECKS)/block_$$corner.annotation.txt --tolerance $(VIEW_TOLERANCE) \
	        > $(VIEW_CHECKS)/liberty_$$corner.rpt || status=1; cat $(VIEW_CHECKS)/liberty_$$corner.rpt; \
	done; exit $$status

check-views-sdc: $(foreach mode,$(VIEW_MODES),$(VIEW_CHECKS)/sdc_source_$(mode).txt $(VIEW_CHECKS)/sdc_written_$(mode).txt)
	@status=0; for mode in $(VIEW_MODES); do \
	    $(VIEWS_PY) sdc --mode $$mode --sdc $(VIEWS)/fbc_top_$$mode.sdc --source $(VIEW_CHECKS)/sdc_source_$$mode.txt \
	        --written $(VIEW_CHECKS)/sdc_written_$$mode.txt --tolerance 0.001 \
	        > $(VIEW_CHECKS)/sdc_$$mode.rpt || status=1; cat $(VIEW_CHECKS)/sdc_$$mode.rpt; \
	done; exit $$status

# The GDS view must be the file whose digest the sign-off's report holds,
# from a report in which DRC and LVS passed.
check-views-gds: $(VIEWS)/fbc_top.gds
	@mkdir -p $(VIEW_CHECKS)
	$(VIEWS_PY) gds --gds $< --report $(SIGNOFF_REPORT) > $(VIEW_CHECKS)/gds.rpt; status=$$?; cat $(VIEW_CHECKS)/gds.rpt; exit $$status

# BROKEN VIEWS
# Each -bad target reads a view broken by its case in tests/cases and passes
# only if the check fails and names every rule that the case breaks.
VIEW_BAD := $(VIEW_CHECKS)/bad

# $(call expect_failure,REPORT,CASE)
define expect_failure
	@if grep -q ': PASS$$' $1; then echo "$(notdir $1): the broken view passed"; exit 1; fi
	@for rule in $$(sed -n 's/^# breaks: //p' $2); do \
	    grep -q "^FAIL $$rule" $1 || { echo "case not caught: $$rule"; exit 1; }; \
	done
	@echo "$(notdir $1): every broken rule was reported"
endef

check-views-bad: check-views-abstract-bad check-views-liberty-bad check-views-sdc-bad check-views-gds-bad check-views-netlist-bad

check-views-abstract-bad: $(VIEW_CHECKS)/layout.txt $(VIEW_CHECKS)/block_slow.ports.txt $(VIEWS)/fbc_top.lef
	@mkdir -p $(VIEW_BAD)/abstract
	python3 tests/cases/views_lef_bad.py $(VIEWS)/fbc_top.lef $(VIEW_BAD)/abstract/fbc_top.lef
	cp $(VIEWS)/fbc_top_slow.lib $(VIEW_BAD)/abstract/
	$(call view_session,$(VIEW_BAD)/abstract/model.log,FBC_SIDE=model FBC_CORNER=slow FBC_VIEWS=$(VIEW_BAD)/abstract FBC_CONSTRAINTS=checks/views_ports.sdc FBC_REPORT=$(VIEW_BAD)/abstract/model)
	-$(VIEWS_PY) abstract --layout $(VIEW_CHECKS)/layout.txt --abstract $(VIEW_BAD)/abstract/model.abstract.txt \
	    --ports $(VIEW_CHECKS)/block_slow.ports.txt --interface doc/interface.rst --config flow/config.tcl \
	    > $(VIEW_BAD)/abstract.rpt
	$(call expect_failure,$(VIEW_BAD)/abstract.rpt,tests/cases/views_lef_bad.py)

check-views-liberty-bad: $(VIEW_CHECKS)/block_slow.txt $(VIEWS)/fbc_top_slow.lib $(VIEWS)/fbc_top.lef
	@mkdir -p $(VIEW_BAD)/liberty
	python3 tests/cases/views_liberty_bad.py $(VIEWS)/fbc_top_slow.lib $(VIEW_BAD)/liberty/fbc_top_slow.lib
	cp $(VIEWS)/fbc_top.lef $(VIEW_BAD)/liberty/
	$(call view_session,$(VIEW_BAD)/liberty/model.log,FBC_SIDE=model FBC_CORNER=slow FBC_VIEWS=$(VIEW_BAD)/liberty FBC_CONSTRAINTS=checks/views_ports.sdc FBC_REPORT=$(VIEW_BAD)/liberty/model)
	-$(VIEWS_PY) arcs --corner slow --block $(VIEW_CHECKS)/block_slow.txt --model $(VIEW_BAD)/liberty/model.txt \
	    --annotation $(VIEW_CHECKS)/block_slow.annotation.txt --tolerance $(VIEW_TOLERANCE) > $(VIEW_BAD)/liberty.rpt
	$(call expect_failure,$(VIEW_BAD)/liberty.rpt,tests/cases/views_liberty_bad.py)
	@for port in $$(sed -n 's/^# ports: //p' tests/cases/views_liberty_bad.py); do \
	    grep -q "$$port" $(VIEW_BAD)/liberty.rpt || { echo "port not named: $$port"; exit 1; }; \
	done

check-views-sdc-bad: $(VIEW_CHECKS)/sdc_source_func.txt $(VIEWS)/fbc_top_func.sdc
	@mkdir -p $(VIEW_BAD)/sdc
	python3 tests/cases/views_sdc_bad.py $(VIEWS)/fbc_top_func.sdc $(VIEW_BAD)/sdc/fbc_top_func.sdc
	$(call view_session,$(VIEW_BAD)/sdc/written.log,FBC_SIDE=block FBC_CORNER=slow FBC_MODE=func FBC_VIEWS=$(VIEWS) FBC_CONSTRAINTS=$(VIEW_BAD)/sdc/fbc_top_func.sdc FBC_REPORT=$(VIEW_BAD)/sdc/written)
	-$(VIEWS_PY) sdc --mode func --sdc $(VIEW_BAD)/sdc/fbc_top_func.sdc --source $(VIEW_CHECKS)/sdc_source_func.txt \
	    --written $(VIEW_BAD)/sdc/written.txt --tolerance 0.001 > $(VIEW_BAD)/sdc.rpt
	$(call expect_failure,$(VIEW_BAD)/sdc.rpt,tests/cases/views_sdc_bad.py)

check-views-gds-bad: $(VIEWS)/fbc_top.gds
	@mkdir -p $(VIEW_BAD)
	python3 tests/cases/views_gds_bad.py $< $(VIEW_BAD)/fbc_top.gds
	-$(VIEWS_PY) gds --gds $(VIEW_BAD)/fbc_top.gds --report $(SIGNOFF_REPORT) > $(VIEW_BAD)/gds.rpt
	$(call expect_failure,$(VIEW_BAD)/gds.rpt,tests/cases/views_gds_bad.py)

# Proof of the netlist view against the RTL, and its broken case.
include tools/views.mk
