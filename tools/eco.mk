# FUNCTIONAL ECO STAGE
# Run in the ECO's own build folder, with ECO_START at the released final
# database and ECO_LAYOUT at the netlist written from it: the edits come from
# the patched RTL's netlist against that layout, and the router applies them.
ifneq ($(ECO_START),)
ECO_LAYOUT ?= $(dir $(ECO_START))final.v
ECO_EDITS := $(BUILD)/eco/edits.tcl
ECO_LIBS = $(shell sed -n 's/^set libs_slow {\(.*\)}/\1/p' $(TECH))

$(BUILD)/eco/edits.sha: $(NETLIST) $(TECH) FORCE
	$(call checksum,$@,$(NETLIST) $(ECO_RELEASED_NETLIST) $(ECO_LAYOUT) $(TECH) flow/eco_cones.py tools/eco.mk,$(ECO_NAME))
$(ECO_EDITS): $(BUILD)/eco/changed.txt
	mkdir -p $(@D)/solver
	python3 flow/eco_cones.py --patched $(NETLIST) --layout $(ECO_LAYOUT) $(addprefix --liberty ,$(ECO_LIBS)) \
	    --changed $(BUILD)/eco/changed.txt \
	    --prefix $(ECO_NAME)_ --work $(@D)/solver --tcl $@.new --report $(@D)/cones.rpt > $(@D)/cones.log 2>&1 \
	    || { tail -5 $(@D)/cones.log; exit 1; }
	mv $@.new $@
	@tail -1 $(@D)/cones.log

$(BUILD)/eco/inputs.sha: $(ECO_EDITS) FORCE
	$(call checksum,$@,$(ECO_START) $(ECO_EDITS) $(SDC) $(TECH) $(FLOW_COMMON) flow/eco_function.tcl flow/eco_edits.tcl $(ESTIMATE_HOOKS),)
$(ECO): $(BUILD)/eco/inputs.sha
	$(STAGE_ENV) FBC_IN=$(ECO_START) FBC_EDITS=$(abspath $(ECO_EDITS)) FBC_OUT=$(@D) FBC_HOOKS=$(abspath $(ESTIMATE_HOOKS)) \
	    $(PNR_RUN) $(@D)/eco.log flow/eco_function.tcl

# ECO NETLIST
# The same edits on the released synthesized netlist: edits are drawn against
# it as against the layout, and applied by the same script. The sign-off's
# equivalence check proves the ECO layout equal to this netlist, whose logic
# is the released synthesis but for the changed cones; its rtl check proves
# the layout equal to the patched RTL.
ECO_NETLIST := $(BUILD)/eco/netlist/fbc.v
gds: $(ECO_NETLIST)
$(BUILD)/eco/netlist/inputs.sha: $(BUILD)/eco/changed.txt FORCE
	$(call checksum,$@,$(NETLIST) $(ECO_RELEASED_NETLIST) $(BUILD)/eco/changed.txt $(TECH) flow/eco_cones.py flow/eco_edits.tcl flow/eco_netlist.tcl tools/eco.mk,$(ECO_NAME))
$(ECO_NETLIST): $(BUILD)/eco/netlist/inputs.sha
	mkdir -p $(@D)/solver
	python3 flow/eco_cones.py --patched $(NETLIST) --layout $(ECO_RELEASED_NETLIST) $(addprefix --liberty ,$(ECO_LIBS)) \
	    --changed $(BUILD)/eco/changed.txt \
	    --prefix $(ECO_NAME)_ --work $(@D)/solver --tcl $(@D)/edits.tcl --report $(@D)/cones.rpt > $(@D)/cones.log 2>&1 \
	    || { tail -5 $(@D)/cones.log; exit 1; }
	@tail -1 $(@D)/cones.log
	$(STAGE_ENV) FBC_NETLIST=$(ECO_RELEASED_NETLIST) FBC_EDITS=$(abspath $(@D)/edits.tcl) FBC_OUT=$@.new \
	    $(PNR_RUN) $(@D)/netlist.log flow/eco_netlist.tcl
	@grep -E '^eco( netlist)?:' $(@D)/netlist.log
	mv $@.new $@
endif

# CHANGED POINTS
# The equivalence checker compares the released and the patched synthesized
# netlists register by register, with each register that only the patched
# one has made an input of both. On a design of this size it lists only the
# points near the first difference it finds, so the points it lists are made
# inputs of both netlists and it runs again, until it finds the two equal or
# finds no difference within ECO_POINT_SECONDS; the proof that the list was
# whole is then left to the equivalence checks of the finished layout.
ECO_POINT_SECONDS ?= 300
ifneq ($(ECO_START),)
ECO_RELEASED_NETLIST ?= $(dir $(ECO_START))../synth/fbc.v
ECO_POINTS = $(realpath $(BUILD))/eco/points
ECO_POINT_ROUNDS := 8
$(BUILD)/eco/changed.txt: $(BUILD)/eco/edits.sha
	rm -rf $(ECO_POINTS) && mkdir -p $(ECO_POINTS) && : > $@.new
	@for round in $$(seq 1 $(ECO_POINT_ROUNDS)); do \
	    rm -rf $(ECO_POINTS)/in && mkdir -p $(ECO_POINTS)/in && cp -r $(dir $(ECO_RELEASED_NETLIST))stages $(ECO_POINTS)/in/stages_released \
	        && cp -r $(dir $(NETLIST))stages $(ECO_POINTS)/in/stages_patched || exit 1; \
	    python3 flow/eco_cones.py cut --released $(ECO_RELEASED_NETLIST) --patched $(NETLIST) \
	        $(addprefix --liberty ,$(ECO_LIBS)) --points $@.new --out $(ECO_POINTS)/in || exit 1; \
	    { echo "input_paths: ['in/released.v', 'in/patched.v']"; \
	      echo "verilog_design1_top: '$(TOP)'"; \
	      echo "verilog_design2_top: '$(TOP)'"; \
	      echo "liberty_files: [$(shell echo $(ECO_LIBS) | sed "s/\([^ ]*\)/'\1'/g; s/' '/', '/g")]"; \
	      echo "registers: paired"; \
	      echo "clock: ['clk', 'reg_clk']"; \
	      echo "control_rule: off"; \
	      echo "constants: {scan_en: 0}"; \
	      echo "max_reported_differences: 100000"; \
	      echo "hints: ['in/stages_released', 'in/stages_patched']"; \
	      echo "budget_wall_s: $(ECO_POINT_SECONDS)"; \
	      echo "threads: $(THREADS)"; \
	      echo "report_json: 'report.json'"; \
	    } > $(ECO_POINTS)/job.yaml; \
	    (cd $(ECO_POINTS) && eqcheck --config job.yaml > eqcheck_$$round.log 2>&1); status=$$?; \
	    if [ $$status -gt 2 ]; then tail -5 $(ECO_POINTS)/eqcheck_$$round.log; echo "eqcheck exit $$status"; exit 1; fi; \
	    python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	        points = [entry["candidate"] for entry in report["comparison"]["differences"]]; \
	        assert report["verdict"] in ("EQUIVALENT", "NOT-EQUIVALENT", "INCONCLUSIVE"), report["verdict"]; \
	        assert (report["verdict"] == "NOT-EQUIVALENT") == bool(points), "verdict and list disagree"; \
	        lines = [point[:-5] + " D" if point.endswith(":data") else point.rsplit(".", 1)[0] + " " + point.rsplit(".", 1)[1] for point in points]; \
	        assert all(":" not in line and " " in line for line in lines), "point not understood"; \
	        print("\n".join(lines))' $(ECO_POINTS)/report.json > $(ECO_POINTS)/round_$$round.txt || exit 1; \
	    echo "eco points: round $$round, $$(grep -c . $(ECO_POINTS)/round_$$round.txt) more points differ"; \
	    if [ $$status -eq 2 ]; then echo "eco points: no further difference found in $(ECO_POINT_SECONDS) s, not proved"; fi; \
	    if [ $$status -ne 1 ]; then sort -u -o $@.new $@.new; mv $@.new $@; exit 0; fi; \
	    cat $(ECO_POINTS)/round_$$round.txt >> $@.new; \
	done; echo "eco points: still not equal after $(ECO_POINT_ROUNDS) rounds"; exit 1
endif
