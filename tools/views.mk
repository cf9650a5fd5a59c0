# NETLIST VIEW
# The netlist view is proved equal to the RTL by the job of equiv-routed, in
# a folder of its own; its broken case swaps one gate and must not be proved.
.PHONY: check-views-netlist check-views-netlist-bad
check-views-netlist: $(VIEWS)/eqcheck/result.txt
$(VIEWS)/eqcheck/result.txt: $(VIEWS)/fbc_top.v $(RTL_FILES) tools/flow.mk
	@mkdir -p $(@D)
	$(call equivalence,$(VIEWS)/fbc_top.v,$(realpath $(VIEWS))/eqcheck,$(CHECK_TECH),$(ROUTED_STAGES))

check-views-netlist-bad: $(VIEWS)/fbc_top.v
	@mkdir -p $(VIEWS)/checks/bad/eqcheck
	python3 tests/cases/views_netlist_bad.py $< $(VIEWS)/checks/bad/fbc_top.v
	@if $(MAKE) --no-print-directory views-netlist-bad-proof > $(VIEWS)/checks/bad/eqcheck.log 2>&1; then \
	    echo "check-views-netlist-bad: the broken netlist was proved equal"; exit 1; fi
	@grep -q 'eqcheck exit 1' $(VIEWS)/checks/bad/eqcheck.log || { tail -5 $(VIEWS)/checks/bad/eqcheck.log; \
	    echo "check-views-netlist-bad: the proof did not end in a counterexample"; exit 1; }
	@echo "check-views-netlist-bad: the swapped gate was found"

.PHONY: views-netlist-bad-proof
views-netlist-bad-proof:
	$(call equivalence,$(realpath $(VIEWS))/checks/bad/fbc_top.v,$(realpath $(VIEWS))/checks/bad/eqcheck,$(CHECK_TECH),$(ROUTED_STAGES))
