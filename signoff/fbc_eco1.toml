include = ["signoff/fbc.limits.toml", "signoff/fbc_common.toml", "signoff/fbc_eco1_frozen.toml"]
design = "eco/eco1/design.json"

# The synthesized netlist of release 1.1 is the ECO netlist: release 1.0's synthesized netlist with the
# changed cones copied from the patched RTL's resynthesis and the released cells left without load swept,
# by the same edits that the ECO stage makes on the layout. The equivalence check proves the ECO layout
# equal to it, and the rtl check proves the layout equal to the patched RTL. The patched resynthesis
# itself was tried here first: the check left 52 registers of the fail-count adders undecided, since
# the two syntheses build those adders differently (run signoff-eco1 in runs/eco-1.rst).
[files]
synth = "build/fbc_eco1/eco/netlist/fbc.v"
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

# READ DATA CROSSING
[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
reason = "read data is loaded when the core serves a request and is captured in reg_clk on the edge that raises reg_ack, at least two reg_clk edges after the acknowledge rose; an rst_n pulse during an access lets the core serve the held request again after the release and reload it within the window of the fall, a defect of this release that release 2.0 repairs"
