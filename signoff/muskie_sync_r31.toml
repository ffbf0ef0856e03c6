# Sign-off of release 3.1, the decoder's ratio floor and new threshold defaults built on metal alone on
# the layout of release 3.0 (make signoff-3.1). It is judged against the main limits, which release 3.0
# is signed off under, at 140 MHz, with the design file of the patched source at revision 0x42. The
# block, modes and power files are those of release 3.0's commit, unpacked into the build.
name = "muskie_sync-r31"
include = ["signoff/muskie_sync.limits.toml", "$build/start_source/signoff/muskie_sync.block.toml", "$build/start_source/signoff/muskie_sync_140mhz.modes.toml", "$build/start_source/signoff/muskie_sync.power.toml"]

[decks]
extra_rules = false

# Only Metal1 to Metal5 and their vias may change. The layers listed here are the frozen ones, and
# everything below Metal1 is held by base_layers.
[frozen]
start = "$build/start/final.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 3.1 changes the function of release 3.0 on metal only, with spare gates: a thresholds packet with a timing or frequency ratio of 16 or less is rejected, and four threshold registers keep their release 3.0 reset values and store the bits of the new defaults inverted"

# The 77 nets that the stage routes for eco/release_3.1.txt, and no other: the 59 that it names (30 of
# them new) and the 18 tie nets that its spares' inputs leave. The idle net that revision bit 1's
# tie-low takes over carries no wire, so the figure reads one less.
[[goal]]
figure = "nets_rerouted"
max = 77

[[goal]]
figure = "cells_added"
max = 0
