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

# REGISTER PORT CROSSINGS
[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
reason = "read data loads only when the core performs an access, at least two reg_clk edges before the edge that raises reg_ack captures it; after a core reset a held request is performed again no earlier than the twelfth clk edge after the release, when the window of the fall has closed"

[[crossing]]
scheme = "qualified"
from = ["u_regport.core_tag"]
reason = "the request tag toggles only on the reg_clk edge that takes a request and is held with the address, so the core samples it as it samples the address"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.answered_q"]
reason = "the tag of the last answered request crosses into clk through the two-flop synchronizer u_regport.u_answered_sync, read by the core only from the twelfth clk edge after the release of the core reset"

# EXTRA BENCHES
# The register-port reset bench sweeps a short rst_n pulse over an access and its acknowledge.
[[extra_bench]]
top = "regport_reset_tb"
files = ["tests/regport_reset/regport_reset_tb.sv"]
plusargs = ["+sweep=read", "+sweep=write", "+sweep=once", "+sweep=tag"]
