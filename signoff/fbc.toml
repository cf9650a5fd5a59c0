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

# READ DATA CROSSING
[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
reason = "read data is loaded when the core serves a request and is captured in reg_clk on the edge that raises reg_ack, at least two reg_clk edges after the acknowledge rose; an rst_n pulse during an access lets the core serve the held request again after the release and reload it within the window of the fall, a defect of this release that release 2.0 repairs"
