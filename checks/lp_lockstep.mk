# LOCKSTEP OF RELEASES 1.2 AND 2.0
# check-lp-lockstep runs 1.2's fbc_top and 2.0's side by side on one stimulus
# and compares fail_ready, rec_valid, rec_data and scan_out on every clk edge
# and reg_ack and reg_rdata on every reg_clk edge, x included. Both releases
# use the same module names, so 1.2's set is renamed in a generated copy. The
# stimulus is one run of directed tiles, one for each finding of design review
# rows R28 to R32 with resets and register port resets, and two runs of random
# tiles, side by side. rst_n is pulsed only while no register access is in
# flight, since 2.0's register port changes there on purpose.
# check-lp-lockstep-bad runs the directed tiles on a copy of lp/rtl with the
# record unit's broken gate enable of tests/cases/lp_equiv_bad.patch, and
# passes only if a difference is reported.
-include tools/rtl_sim.mk

LP_LOCKSTEP_DIR ?= build/lp_review/lockstep
LP_LOCKSTEP_TB := tests/lp_lockstep/lp_lockstep_tb.sv
LP_LOCKSTEP_TOP := lp_lockstep_tb
LP_LOCKSTEP_TIMEOUT := 600
LP_LOCKSTEP_BAD_CASE := tests/cases/lp_equiv_bad.patch
LP_LOCKSTEP_MODELS := $(addprefix $(KIT)/sg13g2_sram/verilog/, \
    RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    RM_IHPSG13_2P_256x16_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v) \
    $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
LP_LOCKSTEP_LIBRARY := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# Runs by name, with their plusargs (a slash stands for a space)
LP_LOCKSTEP_RUNS ?= directed:+runs=window,ready,label,line,edge,resets/+seed=1 \
    random1:+runs=random/+seed=1/+tiles=100 random2:+runs=random/+seed=2/+tiles=100
LP_LOCKSTEP_BAD_RUNS := directed:+runs=label,line/+seed=1

# $(call lp_lockstep_sources,FOLDER,2.0 FILES) renames 1.2's modules and writes the file list
define lp_lockstep_sources
	rm -rf $1 && mkdir -p $1
	python3 tests/lp_lockstep/rename_modules.py --prefix reference_ --output $1/reference \
	    --list $1/reference.f $(ECO_RTL_FILES)
	{ printf '%s\n' $(LP_LOCKSTEP_MODELS); cat $1/reference.f; printf '%s\n' $(abspath $2 $(LP_LOCKSTEP_TB)); } > $1/files.f
endef

# $(call lp_lockstep_runs,FOLDER,RUNS) runs side by side, one log each, and leaves the
# number of runs that failed to finish in FOLDER/unfinished
define lp_lockstep_runs
	@for run in $2; do \
	    name=$${run%%:*}; plusargs=$$(echo $${run#*:} | tr / ' '); \
	    ( timeout $(LP_LOCKSTEP_TIMEOUT) $(call rtl_sim,$(LP_LOCKSTEP_TOP),$1/files.f,$(LP_LOCKSTEP_LIBRARY),$1/cache_$$name,$$plusargs) \
	        > $1/$$name.log 2>&1; echo $$? > $1/$$name.status ) & \
	done; wait
	@unfinished=0; for run in $2; do \
	    name=$${run%%:*}; \
	    if [ "$$(cat $1/$$name.status)" != 0 ] || ! grep -q '^lockstep: .* compared' $1/$$name.log; then \
	        echo "lockstep $$name: did not finish (exit $$(cat $1/$$name.status)), see $1/$$name.log"; \
	        unfinished=$$((unfinished + 1)); fi; \
	done; echo $$unfinished > $1/unfinished
endef

# $(call lp_lockstep_verdict,FOLDER,RUNS,TARGET) prints each run's first differences and
# verdict and fails unless every run finished and passed
define lp_lockstep_verdict
	@status=0; for run in $2; do \
	    name=$${run%%:*}; log=$1/$$name.log; \
	    grep -v warning $$log | grep -m 10 'DIFFERENCE\|UNKNOWN\|BENCH ERROR\|watchdog'; \
	    if grep -q '^LOCKSTEP PASS' $$log && ! grep -q '^LOCKSTEP FAIL' $$log; then \
	        echo "lockstep $$name: pass, $$(sed -n 's/^lockstep: \(.* compared\).*/\1/p' $$log)"; \
	    else echo "lockstep $$name: FAIL, see $$log"; status=1; fi; \
	done; \
	if [ $$status = 0 ] && [ "$$(cat $1/unfinished)" = 0 ]; then echo "$3: pass"; \
	else echo "$3: FAIL"; exit 1; fi
endef

# $(call lp_lockstep_patched,FOLDER,CASE) copies lp/ into FOLDER/src with the case applied
define lp_lockstep_patched
	rm -rf $1/src && mkdir -p $1/src
	cp -r lp $1/src/
	patch -s -p1 -d $1/src < $2
endef

.PHONY: check-lp-lockstep check-lp-lockstep-bad lp-lockstep-case

check-lp-lockstep: $(ECO_SRC)/patched
	$(if $(value rtl_sim),,$(error check-lp-lockstep: tools/rtl_sim.mk gives no simulator command))
	$(call lp_lockstep_sources,$(LP_LOCKSTEP_DIR),$(LP_RTL_FILES))
	$(call lp_lockstep_runs,$(LP_LOCKSTEP_DIR),$(LP_LOCKSTEP_RUNS))
	$(call lp_lockstep_verdict,$(LP_LOCKSTEP_DIR),$(LP_LOCKSTEP_RUNS),check-lp-lockstep)

check-lp-lockstep-bad: $(ECO_SRC)/patched
	$(if $(value rtl_sim),,$(error check-lp-lockstep-bad: tools/rtl_sim.mk gives no simulator command))
	$(call lp_lockstep_patched,$(LP_LOCKSTEP_DIR)_bad,$(LP_LOCKSTEP_BAD_CASE))
	$(call lp_lockstep_sources,$(LP_LOCKSTEP_DIR)_bad/run,$(addprefix $(LP_LOCKSTEP_DIR)_bad/src/,$(LP_RTL_FILES)))
	$(call lp_lockstep_runs,$(LP_LOCKSTEP_DIR)_bad/run,$(LP_LOCKSTEP_BAD_RUNS))
	@test "$$(cat $(LP_LOCKSTEP_DIR)_bad/run/unfinished)" = 0 || { echo "check-lp-lockstep-bad: FAIL, the run did not finish"; exit 1; }
	@log=$(LP_LOCKSTEP_DIR)_bad/run/directed.log; \
	if grep -q '^LOCKSTEP FAIL' $$log && grep -q 'lockstep: DIFFERENCE' $$log; then \
	    grep -m 3 'lockstep: DIFFERENCE' $$log; grep 'lockstep: first difference' $$log; \
	    echo "check-lp-lockstep-bad: pass, the broken gate enable was found"; \
	else echo "check-lp-lockstep-bad: FAIL, no difference reported for the broken case, see $$log"; exit 1; fi

# The whole lockstep on a copy of lp/rtl with LP_LOCKSTEP_CASE applied, such as a hand-made
# mutant. It fails as the check does, on a difference or a run that does not finish.
LP_LOCKSTEP_CASE ?=
lp-lockstep-case: $(ECO_SRC)/patched
	$(if $(LP_LOCKSTEP_CASE),,$(error lp-lockstep-case: give LP_LOCKSTEP_CASE))
	$(if $(value rtl_sim),,$(error lp-lockstep-case: tools/rtl_sim.mk gives no simulator command))
	$(call lp_lockstep_patched,$(LP_LOCKSTEP_DIR)_case,$(LP_LOCKSTEP_CASE))
	$(call lp_lockstep_sources,$(LP_LOCKSTEP_DIR)_case/run,$(addprefix $(LP_LOCKSTEP_DIR)_case/src/,$(LP_RTL_FILES)))
	$(call lp_lockstep_runs,$(LP_LOCKSTEP_DIR)_case/run,$(LP_LOCKSTEP_RUNS))
	$(call lp_lockstep_verdict,$(LP_LOCKSTEP_DIR)_case/run,$(LP_LOCKSTEP_RUNS),lp-lockstep-case $(notdir $(LP_LOCKSTEP_CASE)))

# UNKNOWN STATE OF 2.0 AFTER THE CLEAR
# check-lp-reset-x starts both releases with both resets low from time zero, as the
# sign-off's bench does, waits for the clear, and dumps every signal. It fails on a
# signal of 2.0 that is unknown while its twin in 1.2 is known, and on any unknown
# output of 2.0 in the run. Timing-check notifiers are left out. check-lp-reset-x-bad
# runs it with the record FIFO entries of 2.0 without their reset and passes only if
# they are reported.
LP_RESET_X_BAD_CASE := tests/cases/lp_reset_x_bad.patch
LP_RESET_X_BAD_SIGNAL := u_record.g_fifo[0].entry

# $(call lp_reset_x_run,FOLDER) leaves the dump's verdict in the shell's status
lp_reset_x_run = timeout $(LP_LOCKSTEP_TIMEOUT) $(call rtl_sim,$(LP_LOCKSTEP_TOP),$1/files.f,$(LP_LOCKSTEP_LIBRARY),$1/cache_reset_x,+runs=none +dump=$(abspath $1)/after_clear.vcd) \
    > $1/reset_x.log 2>&1 && grep -q '^LOCKSTEP PASS' $1/reset_x.log \
    && python3 tests/lp_lockstep/unknown_state.py --instance lp_lockstep_tb.dut --twin lp_lockstep_tb.golden \
        --report $1/unknown_state.rpt $1/after_clear.vcd; status=$$?

.PHONY: check-lp-reset-x check-lp-reset-x-bad

check-lp-reset-x: $(ECO_SRC)/patched
	$(if $(value rtl_sim),,$(error check-lp-reset-x: tools/rtl_sim.mk gives no simulator command))
	$(call lp_lockstep_sources,$(LP_LOCKSTEP_DIR)_reset_x,$(LP_RTL_FILES))
	@$(call lp_reset_x_run,$(LP_LOCKSTEP_DIR)_reset_x); \
	    head -1 $(LP_LOCKSTEP_DIR)_reset_x/unknown_state.rpt 2>/dev/null; \
	    if [ $$status = 0 ]; then echo "check-lp-reset-x: pass"; \
	    else echo "check-lp-reset-x: FAIL, see $(LP_LOCKSTEP_DIR)_reset_x/reset_x.log"; exit 1; fi

check-lp-reset-x-bad: $(ECO_SRC)/patched
	$(if $(value rtl_sim),,$(error check-lp-reset-x-bad: tools/rtl_sim.mk gives no simulator command))
	$(call lp_lockstep_patched,$(LP_LOCKSTEP_DIR)_reset_x_bad,$(LP_RESET_X_BAD_CASE))
	$(call lp_lockstep_sources,$(LP_LOCKSTEP_DIR)_reset_x_bad/run,$(addprefix $(LP_LOCKSTEP_DIR)_reset_x_bad/src/,$(LP_RTL_FILES)))
	@$(call lp_reset_x_run,$(LP_LOCKSTEP_DIR)_reset_x_bad/run); \
	    if [ $$status = 0 ]; then echo "check-lp-reset-x-bad: FAIL, the case without the reset passed"; exit 1; fi
	@grep -qF 'UNKNOWN $(LP_RESET_X_BAD_SIGNAL)' $(LP_LOCKSTEP_DIR)_reset_x_bad/run/unknown_state.rpt \
	    || { echo "check-lp-reset-x-bad: FAIL, $(LP_RESET_X_BAD_SIGNAL) not reported"; exit 1; }
	@echo "check-lp-reset-x-bad: pass, $(LP_RESET_X_BAD_SIGNAL) without its reset is reported unknown"
