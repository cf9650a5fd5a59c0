# PROJECT CHECKS
# Each check writes its report and log here, never beside its inputs, so
# that it can be pointed at a layout built elsewhere.
CHECKS_DIR ?= $(BUILD)/checks
CHECK_TECH ?= $(TECH)
