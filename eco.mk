# FUNCTIONAL ECO SOURCES
# A release after 1.0 changes the RTL and testbench only by the patches in
# eco/NAME/, applied to a copy under build/, so that rtl/, tb/ and model/
# stay as released and the released layout still rebuilds from them.
ECO_NAME ?= eco1
ECO_BUILD := build/$(BLOCK)_$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_DESIGN := eco/$(ECO_NAME)/design.json
ECO_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))

.PHONY: eco-src
eco-src: $(ECO_SRC)/patched

$(ECO_SRC)/inputs.sha: FORCE
	$(call checksum,$@,$(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.sv),$(ECO_NAME))
$(ECO_SRC)/patched: $(ECO_SRC)/inputs.sha
	rm -rf $(@D)/rtl $(@D)/tb $(@D)/model
	cp -r rtl tb model $(@D)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(@D) < $$patch || exit 1; done
	touch $@

# ECO LAYOUT AND BENCH
# The ECO's own build folder starts from the released final database; its
# synthesis infers no clock gates, as the released one inferred none. Its
# bench carries every run in the sign-off's twelve entries, so it has no
# listed misses and no extra runs.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) ECO_START=$(BUILD)/finish/final.odb CLOCK_GATING=off \
    DESIGN=$(ECO_DESIGN) BENCH_MISSES= BENCH_EXTRA=

# eco-layout-only makes the ECO layout without looking at the released
# stages, for callers that have made the released GDS already and may run
# beside another make of them.
.PHONY: eco-layout eco-layout-only eco-bench-sim eco-bench-verilator
eco-layout: $(GDS) $(ECO_SRC)/patched
	$(ECO_MAKE) gds

eco-layout-only: $(ECO_SRC)/patched
	$(ECO_MAKE) gds

eco-bench-sim eco-bench-verilator: $(ECO_SRC)/patched
	$(ECO_MAKE) $(subst eco-,,$@)

# The stall runs at 8 lanes, and the throughput tile, which misses the scan
# goal there (design review R27).
.PHONY: eco-lanes8
eco-lanes8: $(ECO_SRC)/patched
	$(ECO_MAKE) BENCH_LANES8_MISSES=workload bench-lanes8

# HAND-OFF VIEWS OF THE ECO LAYOUT
# The views are checked with the settings of the ECO's project checks: the
# GDS view against the ECO's own sign-off report, and the netlist view with
# 1.0's synthesis stages as hints, as equiv-routed proves the routed netlist,
# since the layout keeps 1.0's logic outside the patch's cones.
.PHONY: eco-views eco-check-views
eco-views: eco-layout
	$(ECO_MAKE) views
eco-check-views: eco-views
	$(ECO_MAKE) $(ECO_CHECK_VARS) check-views

# FROZEN TABLE
# The sign-off's [frozen] table lists by name each cell that the ECO removed
# and each register that it added, from the stage's change list.
.PHONY: eco-frozen
eco-frozen: eco-layout
	python3 flow/eco_frozen.py --changes $(ECO_BUILD)/eco/eco_changes.txt --start $(BUILD)/finish/final.def \
	    --name eco --out signoff/fbc_$(ECO_NAME)_frozen.toml

include tools/eco.mk
include tools/eco_rtl.mk
