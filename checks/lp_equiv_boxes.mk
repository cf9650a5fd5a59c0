# WINDOW ROW GATES UNDER THE BOXES OF THE FBC_TOP PART
# The fbc_top part of lp-equiv-rtl has the record unit and the macros as boxes,
# so the end-of-tile acknowledge may come on any edge and a macro may return any
# word. lp-equiv-boxes runs 2.0's fbc_top beside 1.2's with the register-port
# repair (the part's reference), drives both with the same such values at the
# end of one tile, and compares the window's view, which the part compares at
# the lane boxes. The run with the end alone must show no difference and the
# run with another word for the last read must show one, or the target fails.
# lp-equiv-boxes-bad opens the window's row gates (1.2's loading) and passes
# only if the target then fails.
LP_BOXES_DIR ?= build/lp_equiv_boxes
LP_BOXES_TB := tests/lp_equiv_boxes/lp_equiv_boxes_tb.sv
LP_BOXES_TOP := lp_equiv_boxes_tb
LP_BOXES_CASE := tests/cases/lp_window_gates_open.patch
LP_BOXES_REFERENCE := $(LP_BOXES_DIR)/reference_src
LP_BOXES_FILES ?= $(LP_RTL_FILES)

.PHONY: lp-equiv-boxes lp-equiv-boxes-bad

lp-equiv-boxes: $(ECO_SRC)/patched
	$(if $(value rtl_sim),,$(error lp-equiv-boxes: tools/rtl_sim.mk gives no simulator command))
	rm -rf $(LP_BOXES_DIR)/run && mkdir -p $(LP_BOXES_DIR)/run $(LP_BOXES_REFERENCE)
	rm -rf $(LP_BOXES_REFERENCE)/rtl && cp -r $(ECO_SRC)/rtl $(LP_BOXES_REFERENCE)/
	patch -s -p1 -d $(LP_BOXES_REFERENCE) < $(LP_EQUIV_REPAIR)
	python3 tests/lp_lockstep/rename_modules.py --prefix reference_ --output $(LP_BOXES_DIR)/run/reference \
	    --list $(LP_BOXES_DIR)/run/reference.f $(subst $(ECO_SRC)/,$(LP_BOXES_REFERENCE)/,$(ECO_RTL_FILES))
	{ printf '%s\n' $(LP_LOCKSTEP_MODELS); cat $(LP_BOXES_DIR)/run/reference.f; \
	    printf '%s\n' $(abspath $(LP_BOXES_FILES) $(LP_BOXES_TB)); } > $(LP_BOXES_DIR)/run/files.f
	@for word in 0 1; do \
	    timeout 600 $(call rtl_sim,$(LP_BOXES_TOP),$(LP_BOXES_DIR)/run/files.f,$(LP_LOCKSTEP_LIBRARY),$(LP_BOXES_DIR)/run/cache,+other_word=$$word) \
	        > $(LP_BOXES_DIR)/run/word$$word.log 2>&1; \
	    grep '^boxes:' $(LP_BOXES_DIR)/run/word$$word.log; \
	done
	@grep -q '^BOXES SAME' $(LP_BOXES_DIR)/run/word0.log && grep -q '^BOXES DIFFERENT' $(LP_BOXES_DIR)/run/word1.log \
	    || { echo "lp-equiv-boxes: FAIL, the view must match with the early end alone and differ with the other word, see $(LP_BOXES_DIR)/run"; exit 1; }
	@echo "lp-equiv-boxes: pass, the boxes let the window's view of 2.0 differ from 1.2's"

lp-equiv-boxes-bad: $(ECO_SRC)/patched
	rm -rf $(LP_BOXES_DIR)_bad && mkdir -p $(LP_BOXES_DIR)_bad/src
	cp -r lp $(LP_BOXES_DIR)_bad/src/
	patch -s -p1 -d $(LP_BOXES_DIR)_bad/src < $(LP_BOXES_CASE)
	@if $(MAKE) --no-print-directory lp-equiv-boxes LP_BOXES_DIR=$(LP_BOXES_DIR)_bad/run \
	    LP_BOXES_FILES="$(addprefix $(LP_BOXES_DIR)_bad/src/,$(LP_RTL_FILES))"; then \
	    echo "lp-equiv-boxes-bad: FAIL, the view differed with the row gates open"; exit 1; fi
	@echo "lp-equiv-boxes-bad: pass, with the row gates open the view did not differ"
