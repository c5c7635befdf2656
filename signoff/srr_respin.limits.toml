# The metal-only respin of srr is held to every limit and goal of the base.
include = "signoff/srr.limits.toml"
