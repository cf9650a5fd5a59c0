# RESET FROM UNKNOWN ON THE ROUTED NETLIST
# reset-x-final runs the finished netlist from an all-X start through both
# resets and idle cycles, and passes only if the testbench's verdict is a
# pass. reset-x-final-bad runs a copy in which a bit of the scan sequencer's
# state has lost its reset. That flop loads only on a state change, so it
# stays unknown, and so does rec_valid. CTRL.enable, the case until the
# start bit came in, no longer shows: fail_ready also waits for CTRL.start,
# which is still reset. The bad case passes only if the unknown is reported.
-include tools/netlist_sim.mk

FINAL_NETLIST ?= $(BUILD)/finish/final.v
RESET_X_DIR = $(BUILD)/reset_x
RESET_X_TB = tests/reset_x/reset_x_tb.sv
RESET_X_PRIMITIVES = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
RESET_X_LIBRARY = $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v) \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
RESET_X_BAD_FLOP = u_scan_ctrl.state[0]
RESET_X_BAD_OUTPUT = rec_valid

# $(call reset_x_run,NETLIST,LOG) leaves the run's exit status in the shell's status.
reset_x_run = $(call netlist_sim,reset_x_tb,$(RESET_X_TB) $1 $(RESET_X_PRIMITIVES),$(RESET_X_LIBRARY),$(RESET_X_DIR)/cache) \
    > $2 2>&1; status=$$?

.PHONY: reset-x-final reset-x-final-bad

reset-x-final:
	$(if $(value netlist_sim),,$(error reset-x-final: tools/netlist_sim.mk gives no simulator command))
	@test -f $(FINAL_NETLIST) || { echo "reset-x-final: no netlist at $(FINAL_NETLIST)"; exit 1; }
	@mkdir -p $(RESET_X_DIR)
	@$(call reset_x_run,$(FINAL_NETLIST),$(RESET_X_DIR)/reset_x.log); \
	    sed -n '/^reset-x: rst_n released/,/^RESET-X/p' $(RESET_X_DIR)/reset_x.log; \
	    if [ $$status -eq 0 ] && grep -q '^RESET-X PASS' $(RESET_X_DIR)/reset_x.log \
	        && ! grep -q 'RESET-X FAIL' $(RESET_X_DIR)/reset_x.log; then echo "reset-x-final: pass"; \
	    else echo "reset-x-final: FAIL (exit $$status), see $(RESET_X_DIR)/reset_x.log"; exit 1; fi

reset-x-final-bad:
	$(if $(value netlist_sim),,$(error reset-x-final-bad: tools/netlist_sim.mk gives no simulator command))
	@test -f $(FINAL_NETLIST) || { echo "reset-x-final-bad: no netlist at $(FINAL_NETLIST)"; exit 1; }
	@mkdir -p $(RESET_X_DIR)/bad
	python3 tests/cases/drop_reset.py --flop $(RESET_X_BAD_FLOP) $(FINAL_NETLIST) $(RESET_X_DIR)/bad/final.v
	@$(call reset_x_run,$(RESET_X_DIR)/bad/final.v,$(RESET_X_DIR)/bad/reset_x.log); \
	    if [ $$status -eq 0 ] || grep -q '^RESET-X PASS' $(RESET_X_DIR)/bad/reset_x.log; then \
	        echo "reset-x-final-bad: the netlist without the reset passed"; exit 1; fi
	@grep -q 'reset-x: $(RESET_X_BAD_OUTPUT) is x' $(RESET_X_DIR)/bad/reset_x.log \
	    && grep -q '^RESET-X FAIL' $(RESET_X_DIR)/bad/reset_x.log \
	    || { echo "reset-x-final-bad: no unknown $(RESET_X_BAD_OUTPUT) reported, see $(RESET_X_DIR)/bad/reset_x.log"; exit 1; }
	@grep -m 3 'reset-x: $(RESET_X_BAD_OUTPUT) is x' $(RESET_X_DIR)/bad/reset_x.log
	@echo "reset-x-final-bad: $(RESET_X_BAD_FLOP) without its reset gives an unknown $(RESET_X_BAD_OUTPUT), as it must"
