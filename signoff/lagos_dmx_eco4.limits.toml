# ECO 4: release 1.5's top with the repairs filed after it, the top's limits unchanged
include = "signoff/lagos_dmx.limits.toml"
