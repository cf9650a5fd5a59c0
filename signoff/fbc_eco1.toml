include = ["signoff/fbc.limits.toml", "signoff/fbc_common.toml", "signoff/fbc_eco1_frozen.toml"]
design = "eco/eco1/design.json"

[files]
synth = "build/fbc_eco1/synth/fbc.v"
def = "build/fbc_eco1/finish/final.def"
gds = "build/fbc_eco1/finish/final.gds"

# FROZEN
# Release 1.1 is a functional ECO on the signed-off 1.0 layout. It has no spare cells, so new cells are
# placed in the room that fill leaves, with every cell of 1.0 locked in place and size. The [frozen]
# table, with each removed cell and added register by name, is generated into signoff/fbc_eco1_frozen.toml.
# The goals were set from the patch's size before the first sign-off run: the trial layout of the ECO stage
# copied 610 cells of changed cones and swept 310, and its repair about doubled the cells added.
[[goal]]
figure = "cells_added"
max = 1500

[[goal]]
figure = "cells_removed"
max = 400

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2500

# DECKS
# As for 1.0, whole runs take the main deck alone; the extra rule sets run in signoff/fbc_eco1_decks.toml.
[decks]
extra_rules = false
