# SCAN SHIFT ON THE ROUTED NETLIST
# scan-shift-final runs tests/scan_shift on the finished netlist, whose
# fillers, antenna cells, clock buffers and hold buffers the Liberty cell
# models cover. scan-shift-final-bad runs it on a copy in which the middle
# flop of one chain shifts in a constant, and passes only if that chain is
# the one reported.
FINAL_NETLIST ?= $(BUILD)/finish/final.v
SCAN_FINAL_DIR = $(BUILD)/scan_shift_final
SCAN_CUT_CHAIN = 11

# $(call scan_shift_run,NETLIST,OUTDIR)
scan_shift_run = $(MAKE) --no-print-directory -C tests/scan_shift run NETLIST=$(abspath $1) BUILD=$(abspath $2) JOBS=$(THREADS)

.PHONY: scan-shift-final scan-shift-final-bad

scan-shift-final:
	@test -f $(FINAL_NETLIST) || { echo "scan-shift-final: no netlist at $(FINAL_NETLIST)"; exit 1; }
	$(call scan_shift_run,$(FINAL_NETLIST),$(SCAN_FINAL_DIR))
	@grep -q '^scan shift: PASS' $(SCAN_FINAL_DIR)/fbc/shift.log \
	    || { echo "scan-shift-final: no pass in $(SCAN_FINAL_DIR)/fbc/shift.log"; exit 1; }

scan-shift-final-bad:
	@test -f $(FINAL_NETLIST) || { echo "scan-shift-final-bad: no netlist at $(FINAL_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_FINAL_DIR)/cut
	python3 tests/cases/cut_scan_chain.py --chain $(SCAN_CUT_CHAIN) $(FINAL_NETLIST) $(SCAN_FINAL_DIR)/cut/final.v
	@if $(call scan_shift_run,$(SCAN_FINAL_DIR)/cut/final.v,$(SCAN_FINAL_DIR)/cut) > $(SCAN_FINAL_DIR)/cut/run.log 2>&1; then \
	    echo "scan-shift-final-bad: the cut chain passed"; exit 1; fi
	@grep -q '^FAIL both clocks: chain $(SCAN_CUT_CHAIN) does not carry' $(SCAN_FINAL_DIR)/cut/fbc/shift.log \
	    || { echo "scan-shift-final-bad: chain $(SCAN_CUT_CHAIN) not reported, see $(SCAN_FINAL_DIR)/cut/run.log"; exit 1; }
	@grep '^FAIL' $(SCAN_FINAL_DIR)/cut/fbc/shift.log
	@echo "scan-shift-final-bad: the cut chain $(SCAN_CUT_CHAIN) fails as it must"
