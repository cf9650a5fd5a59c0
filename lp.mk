# RELEASE 2.0
# The low-power implementation is laid out afresh from lp/rtl in a build
# folder of its own, by the stage rules above with 2.0's settings read after
# flow/config.tcl. Every clock gate of 2.0 is in its RTL, so synthesis infers
# none.
LP_BUILD := build/$(BLOCK)_lp
LP_SETTINGS := flow/config_lp.tcl
LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_BUILD) DESIGN=lp/design.json CLOCK_GATING=off \
    FLOW_SETTINGS=$(LP_SETTINGS)

# A build with settings of its own hands them to every stage, with the hooks
# that name extraction rules for estimates, and its stages also take the
# scripts of the reset tree and the spare cells.
FLOW_SETTINGS ?=
ifneq ($(FLOW_SETTINGS),)
FLOW_COMMON += $(FLOW_SETTINGS) $(ESTIMATE_HOOKS) flow/clock.tcl flow/reset.tcl flow/spare.tcl $(wildcard flow/pins_1.0.tcl)
STAGE_ENV += FBC_SETTINGS=$(abspath $(FLOW_SETTINGS)) FBC_HOOKS=$(abspath $(ESTIMATE_HOOKS))

# The timing ECO of 2.0 rebuilds the ways into bank pins that the router
# leaves with a jog at a pin's corner, by the edits of flow/pin_edits_lp.tcl,
# which only that stage reads.
ECO_STAGE_INPUTS := $(wildcard flow/pin_edits_lp.tcl)
STAGE_ENV += $(if $(ECO_STAGE_INPUTS),FBC_PIN_EDITS=$(abspath $(ECO_STAGE_INPUTS)))
endif

.PHONY: lp-synth lp-place lp-layout lp-views lp-check-views lp-checks
lp-synth:
	$(LP_MAKE) synth

lp-place:
	$(LP_MAKE) place

lp-layout:
	$(LP_MAKE) gds

lp-views: lp-layout
	$(LP_MAKE) views

# PROJECT CHECKS OF 2.0
# The slack correlation judges the estimate that the flow repaired on, the
# rules scaled for the slow corner, and the layer check 2.0's own table,
# written by make layer-rc-table from 2.0's layout. The GDS view is held to
# 2.0's own sign-off report.
LP_CHECKS := check-route equiv equiv-routed check-clock-tree check-outline check-layer-rc \
    check-slack-correlation scan-shift-final reset-x-final
LP_CHECK_VARS = SLACK_ESTIMATE_RULES=$(LP_BUILD)/estimate/slow.rules LAYER_RC_TABLE=flow/layer_rc_lp.tcl \
    SIGNOFF_REPORT=build/signoff_lp/report.json

lp-check-views: lp-views
	$(LP_MAKE) $(LP_CHECK_VARS) check-views

lp-checks: lp-layout
	@status=0; for check in $(LP_CHECKS); do \
	    $(call project_check,$$check,$(LP_MAKE) $(LP_CHECK_VARS),$(LP_BUILD),lp-$$check); \
	done; exit $$status
