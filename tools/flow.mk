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
    FBC_SDC=$(abspath $(SDC)) FBC_FILES="$(RTL_FILES)"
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
EQ_DIR = $(realpath $(BUILD))/eqcheck
equiv: $(BUILD)/eqcheck/result.txt
$(BUILD)/eqcheck/inputs.sha: $(NETLIST) FORCE
	$(call checksum,$@,$(NETLIST) $(RTL_FILES) $(TECH) tools/flow.mk,$(TOP))
$(BUILD)/eqcheck/result.txt: $(BUILD)/eqcheck/inputs.sha
	rm -rf $(EQ_DIR)/in && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(TOP) $(foreach lib,$(shell sed -n 's/^set libs_slow {\(.*\)}/\1/p' $(TECH)),--lib $(lib)) \
	    --remove-port scan_out -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/findings.txt $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
	perl -0pe 's/,\s*scan_out\);/);/; s/\boutput (\[\d+:0\] )?scan_out;/wire $$1scan_out;/' $(NETLIST) > $(EQ_DIR)/in/net.v
	cp -r $(BUILD)/synth/stages $(EQ_DIR)/in/stages
	@if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/findings.txt; then \
	    echo dont_care > $(EQ_DIR)/golden_x; grep -E '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/findings.txt; \
	else echo free > $(EQ_DIR)/golden_x; fi
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(shell sed -n 's/^set libs_slow {\(.*\)}/\1/p' $(TECH) | sed "s/\([^ ]*\)/'\1'/g; s/' '/', '/g")]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$(cat $(EQ_DIR)/golden_x)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'reg_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 1800"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'report.json'"; \
	} > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	    tail -5 eqcheck.log; echo "eqcheck exit $$status" > result.new; \
	    if [ $$status -eq 0 ]; then mv result.new result.txt; else cat result.new; exit 1; fi
