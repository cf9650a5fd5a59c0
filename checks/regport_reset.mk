# REGISTER PORT AFTER A SHORT CORE RESET
# check-regport-reset runs the register port reset bench on release 2.0's RTL,
# one run for each sweep, one after another, and passes only if every run
# ends in BENCH PASS. check-regport-reset-1.2 runs it on release 1.2's RTL,
# the copy that make eco-src patches. check-regport-reset-bad runs it on two
# broken copies of 2.0's RTL and passes only if every run ends in BENCH FAIL.
# The first has tests/cases/regport_unmended.patch applied, which takes its
# register port, register file and top back to their text before the mend,
# and runs every sweep. The second has tests/cases/regport_tag_kept.patch
# applied, which leaves the front end's answered tag without a reset, and runs
# only the tag sweep, the one written for that fault.
-include tools/rtl_sim.mk

REGPORT_RESET_DIR := build/regport_reset
REGPORT_RESET_TB := tests/regport_reset/regport_reset_tb.sv
REGPORT_RESET_TOP := regport_reset_tb
REGPORT_RESET_SWEEPS ?= read write once tag
REGPORT_RESET_TAG_SWEEPS := tag
REGPORT_RESET_TIMEOUT := 300
REGPORT_RESET_PERIOD := $(shell python3 -c 'import json; print(json.load(open("lp/design.json"))["clocks"][0]["period_ns"])')
REGPORT_RESET_BAD_CASE := tests/cases/regport_unmended.patch
REGPORT_RESET_TAG_CASE := tests/cases/regport_tag_kept.patch
REGPORT_RESET_MODELS := $(addprefix $(KIT)/sg13g2_sram/verilog/, \
    RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    RM_IHPSG13_2P_256x16_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v) \
    $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
REGPORT_RESET_LIBRARY := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

regport_reset_design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $1)

# $(call regport_reset_runs,FOLDER,RTL FILES,SWEEPS) runs each sweep and writes its
# verdict, PASS, FAIL or NONE for a run that ended without one, to FOLDER/SWEEP.verdict
define regport_reset_runs
	@mkdir -p $1
	@for file in $2 $(REGPORT_RESET_MODELS) $(REGPORT_RESET_LIBRARY); do \
	    test -f $$file || { echo "regport-reset: no file $$file"; exit 1; }; done
	@printf '%s\n' $(REGPORT_RESET_MODELS) $(abspath $2 $(REGPORT_RESET_TB)) > $1/files.f
	@for sweep in $3; do \
	    start=$$(date +%s); \
	    timeout $(REGPORT_RESET_TIMEOUT) $(call rtl_sim,$(REGPORT_RESET_TOP),$1/files.f,$(REGPORT_RESET_LIBRARY),$1/cache, \
	        +sweep=$$sweep +period_ns=$(REGPORT_RESET_PERIOD)) > $1/$$sweep.log 2>&1; status=$$?; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $1/$$sweep.log | tail -n 1 | cut -d' ' -f2); \
	    if [ $$status -ne 0 ] || [ -z "$$verdict" ]; then verdict=NONE; fi; \
	    if grep -q '^BENCH FAIL' $1/$$sweep.log; then verdict=FAIL; fi; \
	    echo $$verdict > $1/$$sweep.verdict; \
	    grep '^regport-reset: ' $1/$$sweep.log | grep -v 'FAILED at' | sed "s/^regport-reset:/  $$sweep:/"; \
	    echo "regport-reset $$sweep: $$verdict (exit $$status, $$(( $$(date +%s) - start )) s), see $1/$$sweep.log"; \
	done
endef

# $(call regport_reset_verdict,TARGET,FOLDER,WANTED,SWEEPS) passes only if every sweep's verdict is WANTED
define regport_reset_verdict
	@count=0; for sweep in $4; do \
	    test "$$(cat $2/$$sweep.verdict)" = $3 && count=$$((count + 1)); done; \
	if [ $$count = $(words $4) ]; then echo "$1: pass, $$count of $$count sweeps $3"; \
	else echo "$1: FAIL, $$count of $(words $4) sweeps $3"; exit 1; fi
endef

.PHONY: check-regport-reset check-regport-reset-1.2 check-regport-reset-bad

check-regport-reset:
	$(if $(value rtl_sim),,$(error check-regport-reset: tools/rtl_sim.mk gives no simulator command))
	$(call regport_reset_runs,$(REGPORT_RESET_DIR)/lp,$(call regport_reset_design_files,lp/design.json),$(REGPORT_RESET_SWEEPS))
	$(call regport_reset_verdict,check-regport-reset,$(REGPORT_RESET_DIR)/lp,PASS,$(REGPORT_RESET_SWEEPS))

check-regport-reset-1.2: $(ECO_SRC)/patched
	$(if $(value rtl_sim),,$(error check-regport-reset-1.2: tools/rtl_sim.mk gives no simulator command))
	$(call regport_reset_runs,$(REGPORT_RESET_DIR)/eco1,$(call regport_reset_design_files,$(ECO_DESIGN)),$(REGPORT_RESET_SWEEPS))
	$(call regport_reset_verdict,check-regport-reset-1.2,$(REGPORT_RESET_DIR)/eco1,PASS,$(REGPORT_RESET_SWEEPS))

check-regport-reset-bad:
	$(if $(value rtl_sim),,$(error check-regport-reset-bad: tools/rtl_sim.mk gives no simulator command))
	rm -rf $(REGPORT_RESET_DIR)/bad/src && mkdir -p $(REGPORT_RESET_DIR)/bad/src
	cp -r lp $(REGPORT_RESET_DIR)/bad/src/
	patch -s -p1 -d $(REGPORT_RESET_DIR)/bad/src < $(REGPORT_RESET_BAD_CASE)
	$(call regport_reset_runs,$(REGPORT_RESET_DIR)/bad,$(addprefix $(REGPORT_RESET_DIR)/bad/src/,$(call regport_reset_design_files,lp/design.json)),$(REGPORT_RESET_SWEEPS))
	$(call regport_reset_verdict,check-regport-reset-bad on the unmended copy,$(REGPORT_RESET_DIR)/bad,FAIL,$(REGPORT_RESET_SWEEPS))
	rm -rf $(REGPORT_RESET_DIR)/bad_tag/src && mkdir -p $(REGPORT_RESET_DIR)/bad_tag/src
	cp -r lp $(REGPORT_RESET_DIR)/bad_tag/src/
	patch -s -p1 -d $(REGPORT_RESET_DIR)/bad_tag/src < $(REGPORT_RESET_TAG_CASE)
	$(call regport_reset_runs,$(REGPORT_RESET_DIR)/bad_tag,$(addprefix $(REGPORT_RESET_DIR)/bad_tag/src/,$(call regport_reset_design_files,lp/design.json)),$(REGPORT_RESET_TAG_SWEEPS))
	$(call regport_reset_verdict,check-regport-reset-bad on the tag-kept copy,$(REGPORT_RESET_DIR)/bad_tag,FAIL,$(REGPORT_RESET_TAG_SWEEPS))
