# SIGN-OFF
SIGNOFF_CONFIG := signoff/fbc.toml
SIGNOFF_THREADS ?= $(THREADS)

.PHONY: signoff-ci signoff-design signoff-early
signoff-ci: signoff-design signoff-early

# Lock, design.json against the sources, every bench run on the RTL, the mutants and coverage.
signoff-design:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-ci -j $(SIGNOFF_THREADS)

# Lock, the ECO's design file against its patched sources, and its bench on the patched RTL.
.PHONY: signoff-design-eco
signoff-design-eco: $(ECO_SRC)/patched
	signoff run signoff/fbc_$(ECO_NAME).toml --only lock,design,bench --out build/signoff-ci-$(ECO_NAME) -j $(SIGNOFF_THREADS)

# Release 2.0's lock, design file, bench, mutants and coverage; its bench is 1.2's patched copy.
.PHONY: signoff-design-lp
signoff-design-lp: $(ECO_SRC)/patched
	signoff run signoff/fbc_lp.toml --only lock,design,bench,mutants,coverage --out build/signoff-ci-lp -j $(SIGNOFF_THREADS)

# Both modes' constraints on the placed design, which has the scan ports stitched.
signoff-early: $(PLACE)
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/place.def --out build/signoff-early -j $(SIGNOFF_THREADS)

# WHOLE SIGN-OFF
# A whole sign-off runs the sign-off command on a finished layout with the
# project's own checks of the layout and netlists beside it; the margin table
# waits for its report. A check that fails is open when signoff/pending lists
# its name as a key, and fails the target otherwise.
# SIGNOFF_FLAGS=--release runs the sign-off under the release bars, where
# nothing may stay open.
PROJECT_CHECKS := check-route equiv-routed check-clock-tree check-outline check-layer-rc \
    check-slack-correlation scan-shift-final reset-x-final
SIGNOFF_FLAGS ?=
ECO_SIGNOFF_CONFIG := signoff/fbc_$(ECO_NAME).toml
# The ECO layout keeps release 1.0's floorplan, so the outline check reads
# that, and the ECO's sign-off holds outline and pins to it (frozen). Its
# netlist is 1.0's synthesis but for the changed cones, so the routed-netlist
# proof takes 1.0's synthesis stages as hints (with the patched synthesis's
# stages beside them it ran out of its budget); the slack correlation's ECO
# shift is taken from 1.0's routing stage, and its estimate uses the rules
# that the ECO stage estimated by.
ECO_CHECK_VARS = SLACK_ROUTE_STAGE=$(BUILD)/route/global_route.odb OUTLINE_DEF=$(BUILD)/floorplan/floorplan.def \
    SLACK_ESTIMATE_RULES=$(ECO_BUILD)/eco/slow.rules \
    ROUTED_STAGES=$(BUILD)/synth/stages EQUIV_BUDGET=3600 \
    MARGIN_REPORTS="place=$(BUILD)/place/timing.rpt cts=$(BUILD)/cts/timing.rpt route=$(BUILD)/route/global_timing.rpt" \
    MARGIN_OUT=doc/setup_margins_$(ECO_NAME).rst SIGNOFF_REPORT=build/signoff_$(ECO_NAME)/report.json

# $(call project_check,CHECK,MAKE,LOG FOLDER,PENDING KEY)
define project_check
	if $2 --no-print-directory $1 > $3/$1.log 2>&1; then echo "PASS $4"; \
	elif grep -q "^$4 " signoff/pending; then echo "OPEN $4: see $3/$1.log"; \
	else echo "FAIL $4: see $3/$1.log"; status=1; fi
endef

# $(call whole_signoff,CONFIG,OUT,LOG FOLDER,MAKE,KEY PREFIX[,CHECKS])
define whole_signoff
	{ signoff run $1 $(SIGNOFF_FLAGS) --out $2 -j $(SIGNOFF_THREADS) > $3/signoff.log 2>&1; \
	  echo $$? > $3/signoff.status; } & \
	for check in $(or $6,$(PROJECT_CHECKS)); do $(call project_check,$$check,$4,$3,$5$$check); done; \
	wait; \
	grep -E '^(PASS|FAIL|OPEN|N/A|ERROR|SIGNOFF)|^ +(fail|error)' $3/signoff.log; \
	[ "$$(cat $3/signoff.status)" = 0 ] || status=1; \
	$(call project_check,margin-table,$4,$3,$5margin-table)
endef

.PHONY: signoff signoff-1.2 signoff-released signoff-eco
# RELEASE 2.0
# make signoff builds 2.0 from its RTL and signs it off whole, with the
# project's checks beside the sign-off and the margin table after it. The pin
# check holds 2.0's abstract to 1.0's, so 1.0's layout and abstract are made
# beside 2.0's layout first; the bench of 2.0 is 1.2's, from the patched copy.
LP_SIGNOFF_CONFIG := signoff/fbc_lp.toml
LP_SIGNOFF_VARS = $(LP_CHECK_VARS) MARGIN_OUT=doc/setup_margins_lp.rst GATE_NETLIST=$(LP_BUILD)/finish/final.v
# 2.0 adds the test enables of its clock gates on the routed netlist, the
# register-port reset bench, the lockstep with 1.2 and the sequential proof
# against 1.2 with the register-port repair.
LP_PROJECT_CHECKS = $(PROJECT_CHECKS) check-gate-test-enable check-regport-reset check-lp-lockstep lp-equiv-rtl
LP_PINS_VARS = PINS_LEF=$(LP_BUILD)/views/fbc_top.lef PINS_REFERENCE_LEF=$(BUILD)/views/fbc_top.lef

.PHONY: signoff-lp-inputs signoff-lp-layout signoff-lp-reference
signoff: signoff-lp-inputs
	@status=0; \
	echo "== $(LP_SIGNOFF_CONFIG)"; \
	$(call whole_signoff,$(LP_SIGNOFF_CONFIG),build/signoff_lp,$(LP_BUILD),$(LP_MAKE) $(LP_SIGNOFF_VARS),lp-,$(LP_PROJECT_CHECKS)); \
	$(call project_check,check-pins,$(MAKE) $(LP_PINS_VARS),$(LP_BUILD),lp-check-pins); \
	exit $$status

signoff-lp-inputs: $(ECO_SRC)/patched
	@$(MAKE) --no-print-directory -j2 signoff-lp-layout signoff-lp-reference

signoff-lp-layout:
	@$(LP_MAKE) gds $(LP_BUILD)/views/fbc_top.lef

signoff-lp-reference:
	@$(MAKE) --no-print-directory $(VIEWS)/fbc_top.lef

# RELEASES 1.0 AND 1.2
# The two whole sign-offs run one after the other unless SIGNOFF_SIDE_BY_SIDE=1:
# side by side they took up to all 47 GB of the build machine, and the system
# stopped one of them for want of memory (run record release-3). The ECO
# layout is made beside the first sign-off, which needs far less memory.
SIGNOFF_SIDE_BY_SIDE ?= 0
signoff-1.2: $(GDS) $(ECO_SRC)/patched
	@status=0; \
	mkdir -p $(ECO_BUILD); \
	if [ "$(SIGNOFF_SIDE_BY_SIDE)" = 1 ]; then eco_target=signoff-eco-only; else eco_target=eco-layout-only; fi; \
	{ $(MAKE) --no-print-directory $$eco_target > $(ECO_BUILD)/signoff-eco.out 2>&1; echo $$? > $(ECO_BUILD)/signoff-eco.status; } & \
	$(MAKE) --no-print-directory signoff-released || status=1; \
	wait; \
	cat $(ECO_BUILD)/signoff-eco.out; \
	[ "$$(cat $(ECO_BUILD)/signoff-eco.status)" = 0 ] || status=1; \
	if [ "$(SIGNOFF_SIDE_BY_SIDE)" != 1 ]; then $(MAKE) --no-print-directory signoff-eco-only || status=1; fi; \
	exit $$status

# Release 1.0, as signed off.
signoff-released: $(GDS)
	@status=0; \
	echo "== $(SIGNOFF_CONFIG)"; \
	$(call whole_signoff,$(SIGNOFF_CONFIG),build/signoff,$(BUILD),$(MAKE),); \
	exit $$status

# Release 1.1, the functional ECO on release 1.0's layout; signoff-eco-only
# takes the released layout as it stands.
.PHONY: signoff-eco-only
signoff-eco: eco-layout
	@$(MAKE) --no-print-directory signoff-eco-only

signoff-eco-only: eco-layout-only
	@status=0; \
	echo "== $(ECO_SIGNOFF_CONFIG)"; \
	$(call whole_signoff,$(ECO_SIGNOFF_CONFIG),build/signoff_$(ECO_NAME),$(ECO_BUILD),$(ECO_MAKE) $(ECO_CHECK_VARS),$(ECO_NAME)-); \
	exit $$status

# The project's checks on the ECO layout alone, while working.
.PHONY: eco-checks
eco-checks: eco-layout
	@status=0; for check in $(PROJECT_CHECKS); do $(call project_check,$$check,$(ECO_MAKE) $(ECO_CHECK_VARS),$(ECO_BUILD),$(ECO_NAME)-$$check); done; \
	exit $$status
