include = "signoff/txd_clear.toml"

[vars]
power_corner = "SS"

[power]
corner = "$power_corner"
