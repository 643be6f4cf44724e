include = "signoff/txd_power.toml"

[vars]
power_corner = "SS"

[power]
corner = "$power_corner"
