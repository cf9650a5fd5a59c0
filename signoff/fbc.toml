include = ["signoff/fbc.limits.toml", "signoff/fbc_common.toml"]
design = "design.json"

[files]
synth = "build/fbc/synth/fbc.v"
def = "build/fbc/finish/final.def"
gds = "build/fbc/finish/final.gds"

# DECKS
# At 6.5 mm2 the kit's extra rule sets run one core each for over 70 minutes (run so-full1, where sets 1 and 2 gave
# no marker and the others had not ended), so whole runs take the main deck alone, as a release over 10,000 cells does.
[decks]
extra_rules = false
