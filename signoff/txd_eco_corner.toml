# Release 1.1 with the power check at another corner: signoff run signoff/txd_eco_corner.toml --only power
# -D power_corner=SS (or FF). The limits come in through signoff/txd_eco.toml, which includes the locked ones.
include = "signoff/txd_eco.toml"

[vars]
power_corner = "SS"

[power]
corner = "$power_corner"
