ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
BUILD ?= $(ROOT)/build/scan_shift
CASES := $(ROOT)/tests/cases

# The flow's routed netlist, with the chains stitched
NETLIST ?= $(ROOT)/build/fbc/finish/final.v

.PHONY: run cases clean

run:
	@test -f "$(NETLIST)" || { echo "scan shift: no netlist at $(NETLIST)"; exit 1; }
	./scan_shift.sh $(NETLIST) $(BUILD)/fbc

# The good case must pass and the cut chain must fail.
cases:
	./scan_shift.sh $(CASES)/scan_chains.v $(BUILD)/scan_chains
	@if ./scan_shift.sh $(CASES)/scan_chains_broken.v $(BUILD)/scan_chains_broken; then \
	  echo "scan shift: the cut chain was not found"; exit 1; \
	else \
	  echo "scan shift: the cut chain fails as it must"; \
	fi

clean:
	rm -rf $(BUILD)
