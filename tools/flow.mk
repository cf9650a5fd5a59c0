SYNTH_SCRIPTS := tools/synth.tcl

# $(PNR_RUN) LOG SCRIPT
PNR_RUN = laypnr -exit -no_splash -threads $(THREADS) -log

# TEAM TOOLS
check-tools:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	    command -v $$tool > /dev/null || { echo "check-tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "check-tools: gatesyn laypnr poppy eqcheck found"

# SYNTHESIS
SYNTH_ENV = FBC_TOP=$(TOP) FBC_OUT=$(abspath $(@D)) FBC_TECH=$(abspath $(TECH)) FBC_THREADS=$(THREADS) \
    FBC_SDC=$(abspath $(SDC)) FBC_FILES="$(RTL_FILES)" FBC_CLOCK_GATING=$(CLOCK_GATING)
$(NETLIST): $(BUILD)/synth/inputs.sha
	$(SYNTH_ENV) gatesyn tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	$(SYNTH_ENV) gatesyn tools/synth.tcl units > $(@D)/units.log 2>&1 || { tail -20 $(@D)/units.log; exit 1; }
	@grep -E 'FLOW-040|scan flops' $(@D)/synth.log

# EQUIVALENCE
# eqcheck refuses paths through links and inputs in its working folder, so
# the job runs in the real build folder with its inputs one level below.
# Scan outputs are tied low in the RTL and taken off both sides; scan_en is
# held low. With two clocks the control rule is off, so glitches and
# crossings are left to the sign-off's crossing check. Where the reference's
# findings name an x (a read past an end, say), an x of the RTL may take any
# value in the netlist, as synthesis is free to choose it; the findings are
# printed so that each such run shows why.
# $(call equivalence,NETLIST,FOLDER,TECH,STAGES[,MORE STAGES])
# MORE STAGES, a second synthesis's stages, also guide the search where the
# netlist holds logic of two syntheses, as a functional ECO's does.
EQUIV_BUDGET ?= 1800
comma := ,
define equivalence
	rm -rf $2/in $2/result.txt && mkdir -p $2/in
	gatesyn ref --top $(TOP) $(foreach lib,$(shell sed -n 's/^set libs_slow {\(.*\)}/\1/p' $3),--lib $(lib)) \
	    --remove-port scan_out -o $2/in/ref.v --findings $2/in/findings.txt $(RTL_FILES) > $2/ref.log 2>&1
	perl -0pe 's/,\s*scan_out\);/);/; s/\boutput (\[\d+:0\] )?scan_out;/wire $$1scan_out;/' $1 > $2/in/net.v
	cp -r $4 $2/in/stages
	$(if $5,cp -r $5 $2/in/stages_more)
	@if grep -qE '^(x|undriven|full_case|parallel_case) ' $2/in/findings.txt; then \
	    echo dont_care > $2/golden_x; grep -E '^(x|undriven|full_case|parallel_case) ' $2/in/findings.txt; \
	else echo free > $2/golden_x; fi
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(shell sed -n 's/^set libs_slow {\(.*\)}/\1/p' $3 | sed "s/\([^ ]*\)/'\1'/g; s/' '/', '/g")]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$(cat $2/golden_x)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'reg_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages'$(if $5,$(comma) 'in/stages_more')]"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'report.json'"; \
	} > $2/job.yaml
	cd $2 && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	    tail -5 eqcheck.log; echo "eqcheck exit $$status" > result.new; \
	    if [ $$status -eq 0 ]; then mv result.new result.txt; else cat result.new; exit 1; fi
endef

equiv: $(BUILD)/eqcheck/result.txt
$(BUILD)/eqcheck/inputs.sha: $(NETLIST) FORCE
	$(call checksum,$@,$(NETLIST) $(RTL_FILES) $(TECH) tools/flow.mk,$(TOP))
$(BUILD)/eqcheck/result.txt: $(BUILD)/eqcheck/inputs.sha
	$(call equivalence,$(NETLIST),$(realpath $(BUILD))/eqcheck,$(TECH),$(BUILD)/synth/stages)

# ROUTED NETLIST
# equiv-routed runs the same job on the finish stage's netlist, with its
# clock tree, repair and hold buffers, antenna and fill cells and stitched
# scan chains. ROUTED_NETLIST may point at another run's netlist, with
# CHECK_TECH at its technology set-up and ROUTED_STAGES at the synthesis
# stages of that run.
ROUTED_NETLIST ?= $(BUILD)/finish/final.v
ROUTED_STAGES ?= $(BUILD)/synth/stages
ROUTED_MORE_STAGES ?=
.PHONY: equiv-routed
equiv-routed: $(BUILD)/eqcheck_routed/result.txt
$(BUILD)/finish/final.v: $(FINAL) ;
$(BUILD)/eqcheck_routed/inputs.sha: $(ROUTED_NETLIST) FORCE
	$(call checksum,$@,$(ROUTED_NETLIST) $(RTL_FILES) $(CHECK_TECH) tools/flow.mk,$(TOP))
$(BUILD)/eqcheck_routed/result.txt: $(BUILD)/eqcheck_routed/inputs.sha
	$(call equivalence,$(ROUTED_NETLIST),$(realpath $(BUILD))/eqcheck_routed,$(CHECK_TECH),$(ROUTED_STAGES),$(ROUTED_MORE_STAGES))
