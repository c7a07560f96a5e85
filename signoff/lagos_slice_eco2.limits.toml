# ECO 2 on the released partition: the partition's limits, unchanged
include = "signoff/lagos_slice.limits.toml"
