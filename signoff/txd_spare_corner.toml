include = "signoff/txd_spare.toml"

[vars]
power_corner = "SS"

[power]
corner = "$power_corner"
