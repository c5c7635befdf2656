# The tall-outline derivative: the merged-memory derivative's block, function,
# clocks, macros, power bound and die bound, laid out in a 1:1.6 outline
# (width to height) with the same pin sides.
include = "signoff/srr_merged.limits.toml"
