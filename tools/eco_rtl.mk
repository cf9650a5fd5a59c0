# RTL EQUIVALENCE OF THE ECO
# Every module of release 1.0 is its own top, with its default parameters,
# and is compared register by register with release 1.1. Where the sequencer
# is instantiated it is a black box, compared at its pins, and its own run
# lists the points that differ. eqcheck reads only the golden as word-level
# cells, so the 1.1 reference is lowered to Yosys's gates with its x set to 0.
# Under golden_x: free, 1.1 must still agree with every value that an x of
# 1.0 can take.
ECO_RTL_CHANGED := fbc_scan_ctrl
ECO_RTL_EQUIV := $(ECO_BUILD)/rtl_equiv
ECO_RTL_MODULE_LIST = $(shell sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $1)
ECO_RTL_MODULES = $(call ECO_RTL_MODULE_LIST,$(RTL_FILES))
ECO_RTL_LIBS = $(shell sed -n 's/^set libs_slow {\(.*\)}/\1/p' $(TECH))

.PHONY: eco-equiv-rtl eco-equiv-rtl-runs
eco-equiv-rtl: $(ECO_SRC)/patched $(TECH)
	@test "$(call ECO_RTL_MODULE_LIST,$(RTL_FILES))" = "$(call ECO_RTL_MODULE_LIST,$(ECO_RTL_FILES))" \
	    || { echo "eco-equiv-rtl: the releases have different modules"; exit 1; }
	rm -rf $(ECO_RTL_EQUIV) && mkdir -p $(ECO_RTL_EQUIV)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j$(THREADS) eco-equiv-rtl-runs; \
	echo "eco-equiv-rtl: $$(( $$(date +%s) - start )) s"
	python3 tools/eco_rtl.py summary --folder $(ECO_RTL_EQUIV) --changed $(ECO_RTL_CHANGED) \
	    --output $(ECO_RTL_EQUIV)/summary.txt $(ECO_RTL_MODULES)

eco-equiv-rtl-runs: $(foreach module,$(ECO_RTL_MODULES),$(ECO_RTL_EQUIV)/$(module)/status)

# ONE MODULE
# The runs go on past a module that fails (make -k), and the summary fails
# every module whose status or report is missing or undecided.
$(ECO_RTL_EQUIV)/%/status:
	rm -rf $(@D) && mkdir -p $(@D)/in
	gatesyn ref --top $* $(foreach lib,$(ECO_RTL_LIBS),--lib $(lib)) --threads 1 \
	    $(if $(filter $*,$(ECO_RTL_CHANGED)),,--blackbox $(ECO_RTL_CHANGED)) \
	    -o $(@D)/in/released_cells.v --findings $(@D)/released.findings $(RTL_FILES) > $(@D)/released.log 2>&1 \
	    || { tail -3 $(@D)/released.log; exit 1; }
	gatesyn ref --top $* $(foreach lib,$(ECO_RTL_LIBS),--lib $(lib)) --threads 1 \
	    $(if $(filter $*,$(ECO_RTL_CHANGED)),,--blackbox $(ECO_RTL_CHANGED)) \
	    -o $(@D)/patched_cells.v --findings $(@D)/patched.findings $(ECO_RTL_FILES) > $(@D)/patched.log 2>&1 \
	    || { tail -3 $(@D)/patched.log; exit 1; }
	mv $(@D)/in/released_cells.v.boxes $(@D)/in/released.v.boxes
	mv $(@D)/patched_cells.v.boxes $(@D)/in/patched.v.boxes
	python3 tools/eco_rtl.py names $(@D)/in/released_cells.v $(@D)/in/released.v $(@D)/released.registers
	python3 tools/eco_rtl.py names $(@D)/patched_cells.v $(@D)/patched_named.v $(@D)/patched.registers
	rm $(@D)/in/released_cells.v
	python3 tools/eco_rtl.py pair $(@D)/in/released.v $(@D)/patched_named.v \
	    $(@D)/released.registers $(@D)/patched.registers $(@D)/one_sided.txt
	yosys -q -l $(@D)/lower.log -p 'read_verilog -icells $(@D)/patched_named.v; hierarchy -top $*; proc; memory_map; techmap; setundef -zero; write_verilog -noattr -noexpr $(@D)/patched_gates.v'
	python3 tools/eco_rtl.py bits $(@D)/patched_gates.v $(@D)/in/patched.v
	{ echo "input_paths:"; \
	  echo "  - ['in/released.v', 'in/released.v.boxes']"; \
	  echo "  - ['in/patched.v', 'in/patched.v.boxes']"; \
	  echo "verilog_design1_top: '$*'"; \
	  echo "verilog_design2_top: '$*'"; \
	  echo "liberty_files: [$(shell echo $(ECO_RTL_LIBS) | sed "s/\([^ ]*\)/'\1'/g; s/' '/', '/g")]"; \
	  echo "registers: paired"; \
	  echo "coarse_cells: true"; \
	  echo "fine_cells: both"; \
	  echo "golden_x: free"; \
	  echo "clock: [$$(sed -n 's/^ *input \([A-Za-z_]*clk[A-Za-z_]*\);/'"'"'\1'"'"'/p' $(@D)/in/released.v | paste -sd, | sed 's/,/, /g')]"; \
	  echo "max_reported_differences: 100000"; \
	  echo "budget_wall_s: 1800"; \
	  echo "threads: 1"; \
	  echo "report_json: 'report.json'"; \
	} > $(@D)/job.yaml
	cd $$(realpath $(@D)) && eqcheck --config job.yaml > eqcheck.log 2>&1; echo $$? > status; \
	    echo "$*: eqcheck exit $$(cat status)"

# BROKEN CASE
# A lane descrambler with a fault, on top of release 1.1, must fail its own
# comparison and the target. Only it and the sequencer are run.
ECO_RTL_BAD := $(ECO_BUILD)/rtl_equiv_bad
ECO_RTL_BAD_CASE := tests/cases/eco_rtl_bad.patch
.PHONY: eco-equiv-rtl-bad
eco-equiv-rtl-bad: $(ECO_SRC)/patched $(TECH)
	rm -rf $(ECO_RTL_BAD) && mkdir -p $(ECO_RTL_BAD)/src
	cp -r $(ECO_SRC)/rtl $(ECO_RTL_BAD)/src/
	patch -s -p1 -d $(ECO_RTL_BAD)/src < $(ECO_RTL_BAD_CASE)
	@if $(MAKE) --no-print-directory eco-equiv-rtl ECO_RTL_EQUIV=$(ECO_RTL_BAD)/equiv \
	    ECO_RTL_FILES="$(subst $(ECO_SRC)/,$(ECO_RTL_BAD)/src/,$(ECO_RTL_FILES))" \
	    ECO_RTL_MODULES="$(sort $(shell sed -n 's/^# breaks: //p' $(ECO_RTL_BAD_CASE)) $(ECO_RTL_CHANGED))"; then \
	    echo "eco-equiv-rtl-bad: the broken case passed"; exit 1; fi
	@for module in $$(sed -n 's/^# breaks: //p' $(ECO_RTL_BAD_CASE)); do \
	    grep -q "^FAIL $$module (not equal" $(ECO_RTL_BAD)/equiv/summary.txt || { echo "case not caught: $$module"; exit 1; }; \
	done
	@grep -q '^DIFF $(ECO_RTL_CHANGED): [1-9]' $(ECO_RTL_BAD)/equiv/summary.txt
	@echo "eco-equiv-rtl-bad: every broken module was reported"
