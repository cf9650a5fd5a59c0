# Testbench in the simulators: Poppy, and Verilator as the sign-off builds it.
# Every run of the design file's bench is made once, with the first clock's period
# appended, and passes when its log carries BENCH PASS and no BENCH FAIL.

BENCH_DIR   := $(BUILD)/bench
BENCH_JSON  := python3 -c 'import json, sys; bench = json.load(open("$(DESIGN)"))["bench"]; print(" ".join(eval(sys.argv[1])))'
BENCH_TOP   := $(shell $(BENCH_JSON) '[bench["top"]]')
BENCH_FILES := $(shell $(BENCH_JSON) 'bench["files"]')
BENCH_RUNS  := $(shell $(BENCH_JSON) '[entry.replace("+test=", "") for entry in bench["plusargs"]]')
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["clocks"][0]["period_ns"])')

# Listed misses: runs outside the sign-off's twelve that hold the engine to a rule it is known to
# miss, stall_rule the specification's stall rule (run record "Mutants and record timing"). Each is
# made and reported but does not fail the target; one that passes does, so that it is taken off the
# list, as ack_rdata was once the core's read data kept its value through a core reset.
BENCH_MISSES ?= stall_rule

# Runs outside the sign-off's twelve that must pass, made and reported beside them, since the
# twelve already take the sign-off's time budget.
BENCH_EXTRA ?= back_to_back stall_estimate half_latency eoc_start ack_rdata

# Kit models of the three SRAM macros and of the clock gate cell.
BENCH_MODELS := $(addprefix $(KIT)/sg13g2_sram/verilog/, \
    RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    RM_IHPSG13_2P_256x16_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v) \
    $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: bench-sim bench-verilator

$(BENCH_DIR)/files.f: $(DESIGN) $(RTL_FILES) $(BENCH_FILES)
	@mkdir -p $(@D)
	printf '%s\n' $(BENCH_MODELS) '-v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v' \
	    $(abspath $(RTL_FILES) $(BENCH_FILES)) > $@

# $(call bench_check,LOG) fails unless the run's log ends its verdict with a pass.
bench_check = grep -q '^BENCH PASS' $1 && ! grep -q '^BENCH FAIL' $1

bench-sim: $(BENCH_DIR)/files.f
	@mkdir -p $(BENCH_DIR)/poppy
	@status=0; for run in $(BENCH_RUNS) $(BENCH_EXTRA); do \
	    poppy sim -f $< --top $(BENCH_TOP) --timescale 1ns/1ps --threads $(THREADS) --cache $(BENCH_DIR)/poppy/cache \
	        +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/poppy/$$run.log 2>&1; \
	    if $(call bench_check,$(BENCH_DIR)/poppy/$$run.log); then echo "poppy $$run: pass"; \
	    else echo "poppy $$run: FAIL, see $(BENCH_DIR)/poppy/$$run.log"; status=1; fi; \
	done; \
	for run in $(BENCH_MISSES); do \
	    poppy sim -f $< --top $(BENCH_TOP) --timescale 1ns/1ps --threads $(THREADS) --cache $(BENCH_DIR)/poppy/cache \
	        +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/poppy/$$run.log 2>&1; \
	    if $(call bench_check,$(BENCH_DIR)/poppy/$$run.log); then echo "poppy $$run: passes, take it off BENCH_MISSES"; status=1; \
	    else echo "poppy $$run: FAIL, listed miss, see $(BENCH_DIR)/poppy/$$run.log"; fi; \
	done; exit $$status

$(BENCH_DIR)/verilator/sim: $(BENCH_DIR)/files.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(THREADS) \
	    --top $(BENCH_TOP) -Mdir $(@D) -o sim -f $< > $(BENCH_DIR)/verilator.log 2>&1 || { tail -20 $(BENCH_DIR)/verilator.log; exit 1; }

bench-verilator: $(BENCH_DIR)/verilator/sim
	@status=0; for run in $(BENCH_RUNS) $(BENCH_EXTRA); do \
	    $< +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/verilator/$$run.log 2>&1; \
	    if $(call bench_check,$(BENCH_DIR)/verilator/$$run.log); then echo "verilator $$run: pass"; \
	    else echo "verilator $$run: FAIL, see $(BENCH_DIR)/verilator/$$run.log"; status=1; fi; \
	done; \
	for run in $(BENCH_MISSES); do \
	    $< +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/verilator/$$run.log 2>&1; \
	    if $(call bench_check,$(BENCH_DIR)/verilator/$$run.log); then echo "verilator $$run: passes, take it off BENCH_MISSES"; status=1; \
	    else echo "verilator $$run: FAIL, listed miss, see $(BENCH_DIR)/verilator/$$run.log"; fi; \
	done; exit $$status

# Runs at 8 lanes: a copy of the RTL with LANES = 8 in its package, in Poppy.
# BENCH_LANES8_MISSES are listed misses there, as BENCH_MISSES are above.
BENCH_LANES8_RUNS ?= stall_rule stall_reserve stall_backlog stress stall_estimate
BENCH_LANES8_MISSES ?=
BENCH_LANES8 := $(BENCH_DIR)/lanes8
.PHONY: bench-lanes8
bench-lanes8: $(BENCH_DIR)/files.f
	rm -rf $(BENCH_LANES8) && mkdir -p $(BENCH_LANES8)/rtl
	cp $(filter %/fbc_pkg.sv,$(RTL_FILES)) $(BENCH_LANES8)/rtl/fbc_pkg.sv
	sed -i 's/parameter int LANES = 4;/parameter int LANES = 8;/' $(BENCH_LANES8)/rtl/fbc_pkg.sv
	grep -q 'parameter int LANES = 8;' $(BENCH_LANES8)/rtl/fbc_pkg.sv || { echo "bench-lanes8: LANES not set"; exit 1; }
	sed 's|^.*/fbc_pkg.sv$$|$(abspath $(BENCH_LANES8))/rtl/fbc_pkg.sv|' $< > $(BENCH_LANES8)/files.f
	@status=0; for run in $(BENCH_LANES8_RUNS); do \
	    poppy sim -f $(BENCH_LANES8)/files.f --top $(BENCH_TOP) --timescale 1ns/1ps --threads $(THREADS) --cache $(BENCH_LANES8)/cache \
	        +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_LANES8)/$$run.log 2>&1; \
	    if $(call bench_check,$(BENCH_LANES8)/$$run.log); then echo "poppy 8 lanes $$run: pass"; \
	    else echo "poppy 8 lanes $$run: FAIL, see $(BENCH_LANES8)/$$run.log"; status=1; fi; \
	done; \
	for run in $(BENCH_LANES8_MISSES); do \
	    poppy sim -f $(BENCH_LANES8)/files.f --top $(BENCH_TOP) --timescale 1ns/1ps --threads $(THREADS) --cache $(BENCH_LANES8)/cache \
	        +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_LANES8)/$$run.log 2>&1; \
	    if $(call bench_check,$(BENCH_LANES8)/$$run.log); then echo "poppy 8 lanes $$run: passes, take it off BENCH_LANES8_MISSES"; status=1; \
	    else echo "poppy 8 lanes $$run: FAIL, listed miss, see $(BENCH_LANES8)/$$run.log"; fi; \
	done; exit $$status
