# Release 1.3 with the power check at another corner: signoff run signoff/txd_spare_corner.toml --only power
# -D power_corner=SS (or FF). The limits come in through signoff/txd_spare.toml, which includes the locked ones.
include = "signoff/txd_spare.toml"

[vars]
power_corner = "SS"

[power]
corner = "$power_corner"
