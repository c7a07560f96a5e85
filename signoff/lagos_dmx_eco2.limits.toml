# ECO 2: the released top with the changed partition, the top's limits unchanged
include = "signoff/lagos_dmx.limits.toml"
