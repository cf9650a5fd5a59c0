# RTL EQUIVALENCE OF RELEASE 2.0
# 2.0's RTL is proved against 1.2's as a sequential machine: from the reset
# (rst_n and reg_rst_n low), with scan_en and test_mode held low, every output
# and every pin of every macro agrees in every cycle, for every input sequence
# on clk and reg_clk. eqcheck's mode reset frees the registers, so a register
# of 2.0 may load less often than its twin in 1.2 where the difference never
# shows, and it reads each sg13g2_slgcp_1 as the kit's cell (a latch that
# holds GATE while CLK is low, and GCLK = CLK and (latch or SCE)), so the
# clock gates are proved as they are, not as enables.
#
# The proof is split by unit. Each unit of LP_EQUIV_UNITS is its own top,
# every lane is its own top at the parameters that fbc_top gives it, and
# fbc_top is proved last with those instances as boxes, compared at their
# pins. A unit proof holds for every input sequence from the unit's reset,
# and fbc_top's reset resets every unit, so the parts together prove the
# whole. A unit that takes scan_en in 2.0 alone is given the same input in
# 1.2, unread, and held low like the top input.
LP_DESIGN ?= lp/design.json
LP_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LP_DESIGN))
LP_EQUIV ?= build/lp_equiv
LP_EQUIV_BUDGET ?= 1800
LP_EQUIV_TOP_BUDGET ?= 1800
LP_EQUIV_THREADS := 4
LP_EQUIV_UNITS := fbc_record fbc_count fbc_capture fbc_fail_in fbc_regs
LP_EQUIV_LANES := 0:LANE=0/FIRST_ROW=0/LAST_ROW=4 1:LANE=1/FIRST_ROW=5/LAST_ROW=5 \
    2:LANE=2/FIRST_ROW=6/LAST_ROW=6 3:LANE=3/FIRST_ROW=7/LAST_ROW=10
LP_EQUIV_PARTS = $(LP_EQUIV_UNITS) $(foreach lane,$(LP_EQUIV_LANES),fbc_lane_$(firstword $(subst :, ,$(lane)))) fbc_top
LP_EQUIV_LIBS = $(shell sed -n 's/^set libs_slow {\(.*\)}/\1/p' $(TECH))
LP_EQUIV_GOLDEN_FILES = $(subst $(ECO_SRC)/,$(LP_EQUIV_REFERENCE)/,$(ECO_RTL_FILES))
LP_EQUIV_CANDIDATE_FILES = $(LP_RTL_FILES)

# EDGE BUFFER READ PORTS
# 2.0 enables the edge buffer's read port only where a bitmap read can be
# issued, so the port's enable pin differs from 1.2's in the other cycles.
# The port is modelled in both releases (tools/lp_rtl.py, read-ports): the
# macro stays a box, compared at every other pin, and its output register is
# a register of the proof, loaded as the kit's model of the macro loads it.
LP_EQUIV_READ_PORTS := u_window.g_edge[0].u_sram.g_256x32.u_macro:A u_window.g_edge[1].u_sram.g_256x32.u_macro:A

.PHONY: lp-equiv-rtl lp-equiv-rtl-parts lp-equiv-rtl-bad
lp-equiv-rtl: $(ECO_SRC)/patched $(TECH)
	rm -rf $(LP_EQUIV) && mkdir -p $(LP_EQUIV)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j1 lp-equiv-rtl-parts; \
	echo "lp-equiv-rtl: $$(( $$(date +%s) - start )) s"
	python3 tools/lp_rtl.py summary --folder $(LP_EQUIV) --output $(LP_EQUIV)/summary.txt \
	    $(foreach lane,$(LP_EQUIV_LANES),--lane $(lane)) $(LP_EQUIV_PARTS)

lp-equiv-rtl-parts: $(foreach part,$(LP_EQUIV_PARTS),$(LP_EQUIV)/$(part)/status)

# REFERENCE
# 2.0 carries the register-port repair (record regport-1), so the reference is 1.2's
# patched RTL with the same repair, in a copy of its own.
LP_EQUIV_REFERENCE = $(LP_EQUIV)/reference
LP_EQUIV_REPAIR := lp/repair/regport_1.2.patch

$(LP_EQUIV_REFERENCE)/patched: $(ECO_SRC)/patched $(LP_EQUIV_REPAIR)
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(ECO_SRC)/rtl $(@D)/
	patch -s -p1 -d $(@D) < $(LP_EQUIV_REPAIR)
	touch $@

$(foreach part,$(LP_EQUIV_PARTS),$(LP_EQUIV)/$(part)/status): $(LP_EQUIV_REFERENCE)/patched

# ONE PART
# $(call lp_part,FOLDER,TOP,BOXES,PARAMETERS,READ PORTS,BUDGET)
# The reference of each release is one flat netlist of word-level cells. Its
# registers are named after the nets that they drive, which both releases
# share where the RTL kept a name. eqcheck reads word-level cells only in
# the golden, so 2.0's netlist is lowered to Yosys's gate cells, with its x
# set to 0; under golden_x: free, 2.0 must then agree with every value that
# an x of 1.2 can take.
define lp_part
	rm -rf $1 && mkdir -p $1/in
	gatesyn ref --top $2 $(foreach lib,$(LP_EQUIV_LIBS),--lib $(lib)) --threads 1 \
	    $(foreach box,$3,--blackbox $(box)) $(foreach parameter,$(subst /, ,$4),-G $(parameter)) \
	    -o $1/golden_words.v --findings $1/golden.findings $(LP_EQUIV_GOLDEN_FILES) > $1/golden.log 2>&1 \
	    || { tail -3 $1/golden.log; exit 1; }
	gatesyn ref --top $2 $(foreach lib,$(LP_EQUIV_LIBS),--lib $(lib)) --threads 1 \
	    $(foreach box,$3,--blackbox $(box)) $(foreach parameter,$(subst /, ,$4),-G $(parameter)) \
	    -o $1/candidate_words.v --findings $1/candidate.findings $(LP_EQUIV_CANDIDATE_FILES) > $1/candidate.log 2>&1 \
	    || { tail -3 $1/candidate.log; exit 1; }
	python3 tools/eco_rtl.py names $1/golden_words.v $1/golden_named.v $1/golden.registers
	python3 tools/eco_rtl.py names $1/candidate_words.v $1/candidate_named.v $1/candidate.registers
	cp $1/golden_words.v.boxes $1/in/golden.v.boxes
	cp $1/candidate_words.v.boxes $1/in/candidate.v.boxes
	python3 tools/lp_rtl.py inputs --top $2 --allow scan_en --list $1/inputs.txt \
	    --golden-boxes $1/in/golden.v.boxes --candidate-boxes $1/in/candidate.v.boxes $1/golden_named.v $1/candidate_named.v
	python3 tools/lp_rtl.py read-ports $(foreach port,$5,--port '$(port)') --list $1/read_ports.txt \
	    $1/golden_named.v $1/in/golden.v
	python3 tools/lp_rtl.py read-ports $(foreach port,$5,--port '$(port)') --list $1/read_ports.txt \
	    $1/candidate_named.v $1/candidate_ports.v
	yosys -q -l $1/lower.log -p 'read_verilog -icells $1/candidate_ports.v; hierarchy -top $2; proc; memory_map; techmap; setundef -zero; write_verilog -noattr -noexpr $1/candidate_gates.v'
	python3 tools/eco_rtl.py bits $1/candidate_gates.v $1/in/candidate.v
	python3 tools/lp_rtl.py job --top $2 --budget $6 --threads $(LP_EQUIV_THREADS) \
	    $(foreach lib,$(LP_EQUIV_LIBS),--lib $(lib)) $1/in/golden.v > $1/job.yaml
	cd $$(realpath $1) && { eqcheck --config job.yaml > eqcheck.log 2>&1; echo $$? > status; }
	@echo "$(notdir $1): eqcheck exit $$(cat $1/status)"
endef

$(LP_EQUIV)/%/status:
	$(call lp_part,$(@D),$*,,,,$(LP_EQUIV_BUDGET))

$(foreach lane,$(LP_EQUIV_LANES),$(eval $(LP_EQUIV)/fbc_lane_$(firstword $(subst :, ,$(lane)))/status: ; \
    $$(call lp_part,$$(@D),fbc_lane,,$(lastword $(subst :, ,$(lane))),,$$(LP_EQUIV_BUDGET))))

$(LP_EQUIV)/fbc_top/status:
	$(call lp_part,$(@D),fbc_top,$(LP_EQUIV_UNITS) fbc_lane,,$(LP_EQUIV_READ_PORTS),$(LP_EQUIV_TOP_BUDGET))

# BROKEN CASE
# The record unit with the pick left out of buffer 0's fail-bit gate, so that
# a picked fail bit is no longer cleared, must be found not equivalent with a
# trace from reset. Only that unit is run.
LP_EQUIV_BAD := build/lp_equiv_bad
LP_EQUIV_BAD_CASE := tests/cases/lp_equiv_bad.patch
lp-equiv-rtl-bad: $(ECO_SRC)/patched $(TECH)
	rm -rf $(LP_EQUIV_BAD) && mkdir -p $(LP_EQUIV_BAD)/src
	cp -r lp $(LP_EQUIV_BAD)/src/
	patch -s -p1 -d $(LP_EQUIV_BAD)/src < $(LP_EQUIV_BAD_CASE)
	@if $(MAKE) --no-print-directory lp-equiv-rtl LP_EQUIV=$(LP_EQUIV_BAD)/equiv \
	    LP_EQUIV_CANDIDATE_FILES="$(addprefix $(LP_EQUIV_BAD)/src/,$(LP_RTL_FILES))" \
	    LP_EQUIV_PARTS="$(shell sed -n 's/^# breaks: //p' $(LP_EQUIV_BAD_CASE))" LP_EQUIV_LANES=; then \
	    echo "lp-equiv-rtl-bad: the broken case passed"; exit 1; fi
	@for part in $$(sed -n 's/^# breaks: //p' $(LP_EQUIV_BAD_CASE)); do \
	    grep -q "^NOT EQUIVALENT $$part$$" $(LP_EQUIV_BAD)/equiv/summary.txt || { echo "case not caught: $$part"; exit 1; }; \
	done
	@echo "lp-equiv-rtl-bad: the broken gate enable was found not equivalent"
