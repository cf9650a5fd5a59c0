include = ["signoff/fbc.limits.toml", "signoff/fbc_common.toml"]
design = "eco/eco1/design.json"

# The 1.1 layout with the kit's extra DRC rule sets, which take one core each for hours at this size; run with
# --only drc and an output folder of its own, beside other work.
patience = 8

[files]
synth = "build/fbc_eco1/synth/fbc.v"
def = "build/fbc_eco1/finish/final.def"
gds = "build/fbc_eco1/finish/final.gds"

[decks]
extra_rules = true
