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
# checks of the layout and netlists. A check that fails is open when
# signoff/pending lists its name as a key, and fails the target otherwise.
PROJECT_CHECKS := check-route equiv-routed check-clock-tree check-outline check-layer-rc \
    check-slack-correlation margin-table scan-shift-final reset-x-final

.PHONY: signoff
signoff: $(GDS)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff -j $(SIGNOFF_THREADS) || status=1; \
	for check in $(PROJECT_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check > $(BUILD)/$$check.log 2>&1; then echo "PASS $$check"; \
	    elif grep -q "^$$check " signoff/pending; then echo "OPEN $$check: see $(BUILD)/$$check.log"; \
	    else echo "FAIL $$check: see $(BUILD)/$$check.log"; status=1; fi; \
	done; exit $$status
