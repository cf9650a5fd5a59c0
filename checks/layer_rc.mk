# LAYER RC TABLE
# layer-rc-table extracts a routed layout with the nominal rules and writes
# flow/layer_rc.tcl, which set_wire_values sources. check-layer-rc holds that
# table to the extraction of the layout, layer by layer; check-layer-rc-bad
# runs it on the table with the changes of tests/cases/layer_rc_bad.txt and
# passes only if every layer that the case breaks is reported. LAYER_RC_TABLE
# names another layout's table.
LAYOUT ?= $(BUILD)
LAYER_RC_FINAL ?= $(LAYOUT)/finish/final.odb
LAYER_RC_RUN ?= $(LAYER_RC_FINAL)
LAYER_RC_DIR ?= $(BUILD)/layer_rc
LAYER_RC_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
LAYER_RC_NETS := $(LAYER_RC_DIR)/nets.tsv
LAYER_RC = python3 checks/layer_rc.py
LAYER_RC_TABLE ?= flow/layer_rc.tcl
tech_value = $$(sed -n 's/^set $1 //p' $(TECH))

.PHONY: layer-rc-table check-layer-rc check-layer-rc-bad

$(LAYER_RC_DIR)/inputs.sha: $(LAYER_RC_FINAL) $(TECH) FORCE
	$(call checksum,$@,$(LAYER_RC_FINAL) $(TECH) checks/layer_rc.tcl checks/layer_rc.py,$(LAYER_RC_LAYERS))
$(LAYER_RC_NETS): $(LAYER_RC_DIR)/inputs.sha
	mkdir -p $(@D)/rules
	$(LAYER_RC) rules --lef $(call tech_value,tech_lef) --rules $(call tech_value,rcx_rules) \
	    --layers $(LAYER_RC_LAYERS) --out $(@D)/rules
	$(STAGE_ENV) FBC_IN=$(LAYER_RC_FINAL) FBC_OUT=$(@D) FBC_LAYERS="$(LAYER_RC_LAYERS)" \
	    $(PNR_RUN) $(@D)/extract.log checks/layer_rc.tcl
	$(LAYER_RC) nets --lef $(call tech_value,tech_lef) --def $(@D)/final.def --spef $(@D)/nominal.spef \
	    --doubled $(foreach layer,$(LAYER_RC_LAYERS),$(layer)=$(@D)/doubled/$(layer).spef) \
	    --layers $(LAYER_RC_LAYERS) --out $@.new
	rm -rf $(@D)/doubled $(@D)/final.def
	mv $@.new $@

layer-rc-table: $(LAYER_RC_NETS)
	$(LAYER_RC) table --nets $< --run "$(LAYER_RC_RUN), $(notdir $(LAYER_RC_FINAL)) sha256 $$(sha256sum $(LAYER_RC_FINAL) | cut -c1-12)" \
	    --out $(LAYER_RC_TABLE) --report $(LAYER_RC_DIR)/table.rpt
	@cat $(LAYER_RC_DIR)/table.rpt

check-layer-rc: $(LAYER_RC_NETS)
	@$(LAYER_RC) check --nets $< --layout $(LAYER_RC_FINAL) --table $(LAYER_RC_TABLE) --layers $(LAYER_RC_LAYERS) \
	    --report $(LAYER_RC_DIR)/check_layer_rc.rpt

check-layer-rc-bad: $(LAYER_RC_NETS)
	@$(LAYER_RC) break --table $(LAYER_RC_TABLE) --case tests/cases/layer_rc_bad.txt --out $(LAYER_RC_DIR)/layer_rc_bad.tcl
	@if $(LAYER_RC) check --nets $< --layout $(LAYER_RC_FINAL) --table $(LAYER_RC_DIR)/layer_rc_bad.tcl --layers $(LAYER_RC_LAYERS) \
	    --report $(LAYER_RC_DIR)/check_layer_rc_bad.rpt > $(LAYER_RC_DIR)/check_layer_rc_bad.log 2>&1; then \
	    echo "check-layer-rc-bad: the broken table passed"; exit 1; fi
	@sed -n 's/^\([A-Za-z0-9]*\) \(resistance\|capacitance\) .*/\1 \2/p' tests/cases/layer_rc_bad.txt | while read layer quantity; do \
	    grep -q "^FAIL $$layer $$quantity: table" $(LAYER_RC_DIR)/check_layer_rc_bad.log || { echo "case not caught: $$layer $$quantity"; exit 1; }; \
	done
	@grep -q '^check-layer-rc: FAIL' $(LAYER_RC_DIR)/check_layer_rc_bad.log
	@echo "check-layer-rc-bad: every broken layer was reported"
