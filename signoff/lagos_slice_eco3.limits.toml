# ECO 3 on the released partition, where the repairs of release 1.5 reach it: the partition's limits, unchanged
include = "signoff/lagos_slice.limits.toml"
