BLOCK   := fbc
TOP     := fbc_top
BUILD   ?= build/$(BLOCK)
THREADS ?= 4
SDC     ?= constraints/fbc.sdc
CLOCK_GATING ?= on
DESIGN  ?= design.json
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN))

FLOW_COMMON := flow/setup.tcl flow/config.tcl flow/layer_rc.tcl
TECH := $(BUILD)/tech/tech.tcl
NETLIST := $(BUILD)/synth/fbc.v
FLOORPLAN := $(BUILD)/floorplan/floorplan.odb
PLACE := $(BUILD)/place/place.odb
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
KIT_FILES := $(wildcard $(KIT)/sg13g2_stdcell/lef/*.lef $(KIT)/sg13g2_stdcell/lib/*.lib \
    $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef $(KIT)/sg13g2_sram/lib/$(macro)_*.lib) \
    $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules)

.PHONY: ci-flow ci-design
.PHONY: all setup synth floorplan place cts route finish gds views eco equiv check-tools check-floorplan check-floorplan-bad picture picture-routed readme-picture ci clean FORCE
all: place

# STAGE CHECKSUMS
# Each stage depends on a checksum file, which is rewritten only when the sums
# of the stage's inputs differ from those it holds, so a stage is redone when
# the content of an input changes and never for a date alone.
# $(call checksum,STAMP,FILES,WORDS)
define checksum
	@mkdir -p $(dir $1)
	@{ sha256sum $2 | sed 's/ .*\// /'; echo '$3'; } > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi
endef

# Environment of the place-and-route stages.
STAGE_ENV = FBC_TECH=$(abspath $(TECH)) FBC_SDC=$(abspath $(SDC)) FBC_BUILD=$(BUILD)

include tools/flow.mk
include tools/checks.mk
-include tools/bench.mk

# TECHNOLOGY SET-UP
setup: $(TECH)
$(BUILD)/tech/inputs.sha: FORCE
	$(call checksum,$@,flow/tech.tcl $(KIT_FILES),$(MACROS))
$(TECH): $(BUILD)/tech/inputs.sha
	tclsh flow/tech.tcl $(@D) $(MACROS)

# SYNTHESIS (recipe in tools/flow.mk)
synth: $(NETLIST)
$(BUILD)/synth/inputs.sha: $(TECH) FORCE
	$(call checksum,$@,$(RTL_FILES) $(SDC) $(SYNTH_SCRIPTS) $(TECH),$(TOP) $(CLOCK_GATING))

# FLOORPLAN AND POWER GRID
floorplan: $(FLOORPLAN)
$(BUILD)/floorplan/inputs.sha: $(NETLIST) $(TECH) FORCE
	$(call checksum,$@,$(NETLIST) $(SDC) $(TECH) $(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl,)
$(FLOORPLAN): $(BUILD)/floorplan/inputs.sha
	$(STAGE_ENV) FBC_NETLIST=$(NETLIST) FBC_OUT=$(@D) $(PNR_RUN) $(@D)/floorplan.log flow/floorplan.tcl

# PLACEMENT AND SCAN
place: $(PLACE)
$(BUILD)/place/inputs.sha: $(FLOORPLAN) FORCE
	$(call checksum,$@,$(FLOORPLAN) $(SDC) $(TECH) $(FLOW_COMMON) flow/place.tcl flow/scan.tcl,)
$(PLACE): $(BUILD)/place/inputs.sha
	$(STAGE_ENV) FBC_IN=$(FLOORPLAN) FBC_OUT=$(@D) $(PNR_RUN) $(@D)/place.log flow/place.tcl

# CLOCK TREE
CTS := $(BUILD)/cts/cts.odb
cts: $(CTS)
$(BUILD)/cts/inputs.sha: $(PLACE) FORCE
	$(call checksum,$@,$(PLACE) $(SDC) $(TECH) $(FLOW_COMMON) flow/cts.tcl flow/clock.tcl,)
$(CTS): $(BUILD)/cts/inputs.sha
	$(STAGE_ENV) FBC_IN=$(PLACE) FBC_OUT=$(@D) $(PNR_RUN) $(@D)/cts.log flow/cts.tcl

# ROUTING
ROUTE := $(BUILD)/route/route.odb
route: $(ROUTE)
$(BUILD)/route/inputs.sha: $(CTS) FORCE
	$(call checksum,$@,$(CTS) $(SDC) $(TECH) $(FLOW_COMMON) flow/route.tcl,)
$(ROUTE): $(BUILD)/route/inputs.sha
	$(STAGE_ENV) FBC_IN=$(CTS) FBC_OUT=$(@D) $(PNR_RUN) $(@D)/route.log flow/route.tcl

# TIMING ECO
# The last misses are repaired against the routed design's own extraction,
# and only the nets of new or changed cells are routed again.
ECO := $(BUILD)/eco/eco.odb
eco: $(ECO)
ifeq ($(ECO_START),)
$(BUILD)/eco/inputs.sha: $(ROUTE) FORCE
	$(call checksum,$@,$(ROUTE) $(SDC) $(TECH) $(FLOW_COMMON) flow/eco.tcl flow/clock.tcl $(ECO_STAGE_INPUTS),)
$(ECO): $(BUILD)/eco/inputs.sha
	$(STAGE_ENV) FBC_IN=$(ROUTE) FBC_OUT=$(@D) $(PNR_RUN) $(@D)/eco.log flow/eco.tcl
endif

# FINISH
FINAL := $(BUILD)/finish/final.odb
finish: $(FINAL)
$(BUILD)/finish/inputs.sha: $(ECO) FORCE
	$(call checksum,$@,$(ECO) $(SDC) $(TECH) $(FLOW_COMMON) flow/finish.tcl,)
$(FINAL): $(BUILD)/finish/inputs.sha
	$(STAGE_ENV) FBC_IN=$(ECO) FBC_OUT=$(@D) $(PNR_RUN) $(@D)/finish.log flow/finish.tcl

# GDS MERGE (KLayout)
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
GDS := $(BUILD)/finish/final.gds
gds: $(GDS)
$(GDS): $(FINAL) flow/gds.py
	python3 flow/gds.py --def $(BUILD)/finish/final.def --top $(TOP) --out $@ \
	    --lyt $(KLAYOUT_TECH)/sg13g2.lyt --map $(KLAYOUT_TECH)/sg13g2.map \
	    --lef $(BUILD)/tech/lef/sg13g2_tech.lef --lef $(BUILD)/tech/lef/sg13g2_stdcell.lef \
	    $(foreach macro,$(MACROS),--lef $(BUILD)/tech/lef/$(macro).lef --gds $(KIT)/sg13g2_sram/gds/$(macro).gds) \
	    --gds $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds > $(@D)/gds.log 2>&1 || { tail -5 $(@D)/gds.log; exit 1; }
	@if grep -q Warning $(@D)/gds.log; then grep Warning $(@D)/gds.log | sort | uniq -c | head; exit 1; fi
	@tail -1 $(@D)/gds.log

# HAND-OFF VIEWS AND THEIR CHECKS
include views.mk

# FUNCTIONAL ECO OF RELEASE 1.1
include eco.mk

# RTL EQUIVALENCE OF RELEASE 2.0
include tools/lp_rtl.mk

# RELEASE 2.0
include lp.mk

# PROJECT CHECKS AND PICTURE
# check-floorplan holds the placed design to the floorplan and scan targets
# of the flow's settings; check-floorplan-bad runs it on a broken copy of the
# design from tests/cases and passes only if every rule that the case breaks
# is reported.
CHECK = $(STAGE_ENV) FBC_PLACED=$(BUILD)/place/place.def FBC_FLOORPLAN=$(BUILD)/floorplan/floorplan.def \
    openroad -no_init -no_splash -exit flow/check_floorplan.tcl
check-floorplan: $(PLACE)
	$(CHECK) > $(BUILD)/place/check_floorplan.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|check-floorplan)' $(BUILD)/place/check_floorplan.log; exit $$status
check-floorplan-bad: $(PLACE)
	@if FBC_CASE=tests/cases/floorplan_bad.tcl $(CHECK) > $(BUILD)/place/check_floorplan_bad.log 2>&1; then \
	    echo "check-floorplan-bad: the broken case passed"; exit 1; fi
	@for rule in $$(sed -n 's/^# breaks: //p' tests/cases/floorplan_bad.tcl); do \
	    grep -q "^FAIL $$rule" $(BUILD)/place/check_floorplan_bad.log || { echo "case not caught: $$rule"; exit 1; }; \
	done
	@grep -q '^check-floorplan: FAIL' $(BUILD)/place/check_floorplan_bad.log
	@echo "check-floorplan-bad: every broken rule was reported"

picture: $(BUILD)/place/place.png
$(BUILD)/place/place.png: $(PLACE) flow/picture.tcl
	$(STAGE_ENV) FBC_DEF=$(BUILD)/place/place.def FBC_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(@D)/picture.log 2>&1

# The routed layout, with the signal wires drawn.
picture-routed: $(BUILD)/finish/final.png
$(BUILD)/finish/final.png: $(FINAL) flow/picture.tcl
	$(STAGE_ENV) FBC_DEF=$(BUILD)/finish/final.def FBC_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(@D)/picture.log 2>&1

# The README's pictures are these, made smaller (ImageMagick).
readme-picture: $(BUILD)/place/place.png $(BUILD)/finish/final.png
	convert $(BUILD)/place/place.png -resize 640x -colors 32 PNG8:doc/place.png
	convert $(BUILD)/finish/final.png -resize 640x -colors 64 PNG8:doc/route.png

# CONTINUOUS INTEGRATION
# The flow runs at full size through detailed routing and the finish stage
# beside the sign-off's testbench, coverage and mutants, 8 threads and 6.
# Once the released layout is finished, release 1.2's ECO stage and its
# routing check run beside the released layout's checks, and the digests of
# both layouts are compared with the signed-off ones. Release 2.0 is then laid
# out afresh and its routing checked. The design groups of the three releases
# and the register-port and lockstep benches of 2.0 run beside the flow.
.PHONY: ci-routed ci-eco ci-lp
ci:
	$(MAKE) check-tools
	$(MAKE) eco-src
	$(MAKE) -j2 ci-flow ci-design

ci-flow:
	$(MAKE) -j1 THREADS=8 synth place equiv check-floorplan check-floorplan-bad signoff-early
	$(MAKE) -j1 THREADS=8 gds eco-src
	$(MAKE) -j2 ci-routed ci-eco
	$(MAKE) -j1 check-digests check-digests-bad
	$(MAKE) -j1 ci-lp

ci-routed:
	$(MAKE) -j1 THREADS=4 CHECK_THREADS=2 check-route check-route-bad equiv-routed

ci-eco:
	$(MAKE) -j1 THREADS=8 eco-layout-only
	$(ECO_MAKE) $(ECO_CHECK_VARS) THREADS=4 check-route

ci-lp:
	$(MAKE) -j1 THREADS=8 lp-layout
	$(LP_MAKE) $(LP_CHECK_VARS) THREADS=8 check-route

ci-design:
	$(MAKE) -j1 SIGNOFF_THREADS=6 signoff-design signoff-design-eco signoff-design-lp
	$(MAKE) -j1 check-regport-reset check-regport-reset-bad check-lp-lockstep check-lp-lockstep-bad

clean:
	rm -rf $(BUILD)

FORCE:

# Sign-off targets, kept beside the Makefile by their owners.
-include signoff.mk

# The project's own checks of the layout and netlists, one file each.
-include $(sort $(wildcard checks/*.mk))
