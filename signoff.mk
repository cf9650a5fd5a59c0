# SIGN-OFF
SIGNOFF_CONFIG := signoff/fbc.toml
SIGNOFF_THREADS ?= $(THREADS)

.PHONY: signoff-ci signoff-design signoff-early
signoff-ci: signoff-design signoff-early

# Lock, design.json against the sources, every bench run on the RTL, and the mutants.
signoff-design:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff-ci -j $(SIGNOFF_THREADS)

# Both modes' constraints on the placed design, which has the scan ports stitched.
signoff-early: $(PLACE)
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/place.def --out build/signoff-early -j $(SIGNOFF_THREADS)
