# The compact stepping: the same block and function as the respin, with the
# area recovered. Every limit of the base holds, and the area is bounded.
include = "signoff/srr.limits.toml"

# GOALS
[[goal]]
figure = "synth_cells"             # synthesized cells: parity-shared solver multipliers, no copied requests, tags in the window buffer
max = 48000                        # from 55,335 in the base at release 1.0; planned 46,400

[[goal]]
figure = "die_area_um2"            # outline: 1.6:1 at 52% utilization of the routed layout with spares
max = 2950000                      # the base's routed cell area less the planned savings, with the 11 macros
