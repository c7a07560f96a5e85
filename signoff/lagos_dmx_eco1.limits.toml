# ECO 1 on the released top: the top's limits, unchanged
include = "signoff/lagos_dmx.limits.toml"
