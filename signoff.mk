# SIGN-OFF
SIGNOFF_CONFIG := signoff/fbc.toml
SIGNOFF_THREADS ?= $(THREADS)

.PHONY: signoff-ci signoff-design signoff-early
signoff-ci: signoff-design signoff-early

# Lock, design.json against the sources, every bench run on the RTL, the mutants and coverage.
signoff-design:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-ci -j $(SIGNOFF_THREADS)

# Both modes' constraints on the placed design, which has the scan ports stitched.
signoff-early: $(PLACE)
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/place.def --out build/signoff-early -j $(SIGNOFF_THREADS)

# WHOLE SIGN-OFF
# Every stage to GDS, the sign-off command on it, and the project's own
# checks of the layout and netlists, which run beside the sign-off; the
# margin table waits for its report. A check that fails is open when
# signoff/pending lists its name as a key, and fails the target otherwise.
# SIGNOFF_FLAGS=--release runs the sign-off under the release bars, where
# nothing may stay open.
PROJECT_CHECKS := check-route equiv-routed check-clock-tree check-outline check-layer-rc \
    check-slack-correlation scan-shift-final reset-x-final
SIGNOFF_FLAGS ?=

# $(call project_check,CHECK)
define project_check
	if $(MAKE) --no-print-directory $1 > $(BUILD)/$1.log 2>&1; then echo "PASS $1"; \
	elif grep -q "^$1 " signoff/pending; then echo "OPEN $1: see $(BUILD)/$1.log"; \
	else echo "FAIL $1: see $(BUILD)/$1.log"; status=1; fi
endef

.PHONY: signoff
signoff: $(GDS)
	@status=0; \
	{ signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff -j $(SIGNOFF_THREADS) > $(BUILD)/signoff.log 2>&1; \
	  echo $$? > $(BUILD)/signoff.status; } & \
	for check in $(PROJECT_CHECKS); do $(call project_check,$$check); done; \
	wait; \
	grep -E '^(PASS|FAIL|OPEN|N/A|ERROR|SIGNOFF)|^ +(fail|error)' $(BUILD)/signoff.log; \
	[ "$$(cat $(BUILD)/signoff.status)" = 0 ] || status=1; \
	$(call project_check,margin-table); \
	exit $$status
