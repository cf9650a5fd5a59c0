# LAYOUT CHECKS
# Checks that read the place-and-route tool's own databases run in it, at a
# thread count of their own so that they can run beside a stage.
CHECK_THREADS ?= 2
PNR_CHECK = laypnr -exit -no_splash -threads $(CHECK_THREADS)

# ESTIMATES
# The ECO stage and its slack correlation name extraction rules for the
# estimates from here.
ESTIMATE_HOOKS := tools/estimate.tcl

# ROUTED LAYOUT
# check-route takes the place-and-route tool's own wiring check from here.
ROUTE_CHECK_HOOKS := tools/route_check.tcl
