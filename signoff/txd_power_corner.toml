# Release 1.2 with the power check at another corner: signoff run signoff/txd_power_corner.toml --only power
# -D power_corner=SS (or FF). The limits come in through signoff/txd_power.toml, which includes the locked ones.
include = "signoff/txd_power.toml"

[vars]
power_corner = "SS"

[power]
corner = "$power_corner"
