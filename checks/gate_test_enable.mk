# CLOCK GATE TEST ENABLES
# check-gate-test-enable reads a flat netlist and passes only if every
# sg13g2_slgcp_1 takes its SCE from scan_en, directly or through buffers,
# delay cells or pairs of inverters, so that shift clocks every register.
# GATE_NETLIST may point at another run's netlist. check-gate-test-enable-bad
# runs it on a copy in which one gate's SCE is tied low, and passes only if
# that gate is the one reported.
GATE_NETLIST ?= $(NETLIST)
GATE_TEST_DIR = $(CHECKS_DIR)/gate_test_enable
GATE_TEST_BAD_GATE = u_scan_clock_gate.u_cell

.PHONY: check-gate-test-enable check-gate-test-enable-bad

check-gate-test-enable:
	@mkdir -p $(GATE_TEST_DIR)
	python3 checks/gate_test_enable.py --report $(GATE_TEST_DIR)/gates.rpt $(GATE_NETLIST)

check-gate-test-enable-bad:
	@mkdir -p $(GATE_TEST_DIR)/bad
	python3 tests/cases/cut_gate_test_enable.py --gate $(GATE_TEST_BAD_GATE) $(GATE_NETLIST) $(GATE_TEST_DIR)/bad/fbc.v
	@if python3 checks/gate_test_enable.py --report $(GATE_TEST_DIR)/bad/gates.rpt $(GATE_TEST_DIR)/bad/fbc.v \
	    > $(GATE_TEST_DIR)/bad/check.log 2>&1; then \
	    echo "check-gate-test-enable-bad: the tied gate passed"; exit 1; fi
	@grep -q '^FAIL $(GATE_TEST_BAD_GATE): SCE gate_case_low' $(GATE_TEST_DIR)/bad/gates.rpt \
	    || { echo "check-gate-test-enable-bad: $(GATE_TEST_BAD_GATE) not reported, see $(GATE_TEST_DIR)/bad/check.log"; exit 1; }
	@test "$$(grep -c '^FAIL' $(GATE_TEST_DIR)/bad/gates.rpt)" = 1 \
	    || { echo "check-gate-test-enable-bad: other gates reported, see $(GATE_TEST_DIR)/bad/gates.rpt"; exit 1; }
	@tail -1 $(GATE_TEST_DIR)/bad/check.log
	@echo "check-gate-test-enable-bad: the tied gate $(GATE_TEST_BAD_GATE) fails as it must"
