# The top before its partitions have views, for the early run in CI: the
# partitions stand as black boxes with the ports of their RTL.
name = "atc_top"
include = ["signoff/atc_top.limits.toml", "signoff/atc_top_base.toml"]

[[macro]]
name = "atc_slice"

[[macro]]
name = "atc_table"
