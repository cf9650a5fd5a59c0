kind = "block"
kit = "ihp-sg13g2"

# Low-power implementation of release 1.2's function, in release 1.0's outline, pins and targets:
# configuration fbc_lp includes signoff/fbc.limits.toml as well as this file.

[[goal]]
figure = "power_mw"                # workload power at the typical corner: 15% below release 1.2's 139.9 mW
max = 119
