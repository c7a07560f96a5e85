# ECO 4 on release 1.5's partition, where the repairs filed after it reach it: the partition's limits, unchanged
include = "signoff/lagos_slice.limits.toml"
