include = "signoff/txd_eco.toml"

[vars]
power_corner = "SS"

[power]
corner = "$power_corner"
