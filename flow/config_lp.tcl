# WIRE ESTIMATES
# From placement on, wires are estimated by the kit's extraction rules at
# each corner's scale; the per-layer table stays the hand-off's wire values.
set fbc(estimate)        rules

