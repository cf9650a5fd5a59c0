include = ["signoff/fbc.limits.toml", "signoff/fbc_common.toml"]
design = "eco/eco1/design.json"

[files]
synth = "build/fbc_eco1/synth/fbc.v"
def = "build/fbc_eco1/finish/final.def"
gds = "build/fbc_eco1/finish/final.gds"

# FROZEN
# Release 1.1 is a functional ECO on the signed-off 1.0 layout. It has no spare cells, so new cells are
# placed in the room that fill leaves, with every cell of 1.0 locked in place and size.
[frozen]
start = "build/fbc/finish/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# DECKS
# As for 1.0, whole runs take the main deck alone; the extra rule sets run in signoff/fbc_eco1_decks.toml.
[decks]
extra_rules = false
