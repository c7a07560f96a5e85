# ECO 3: the released top with the repairs of release 1.5, the top's limits unchanged
include = "signoff/lagos_dmx.limits.toml"
