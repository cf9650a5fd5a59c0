include = ["signoff/fbc.limits.toml", "signoff/fbc_lp.limits.toml", "signoff/fbc_common.toml"]
design = "lp/design.json"

# Release 2.0 is laid out afresh from its own RTL in 1.0's outline and pins. Its bench is 1.2's, from the
# patched copy that make eco-src writes, so that copy is made before a run.
[files]
synth = "build/fbc_lp/synth/fbc.v"
def = "build/fbc_lp/finish/final.def"
gds = "build/fbc_lp/finish/final.gds"

# DECKS
# As for 1.0, whole runs take the main deck alone.
[decks]
extra_rules = false
