# Sign-off of the revision trial 0x50 to 0x51 on the layout of the derivative of release 4.0, by metal alone:
# make eco-signoff DESIGN=designs/muskie_sync_512.json ECO=eco/revision_0x51_512.txt
#   ECO_DEFINES="MUSKIE_REVISION=8'h51 MUSKIE_SLOTS_32=1"
#   ECO_BENCH_DEFINES="EXPECTED_REVISION=8'h51" ECO_SIGNOFF_CONFIG=signoff/muskie_sync_512_eco40.toml
#   RELEASE_RECORD=... ECO_START=...
# with the release record of the 4.0 build and, for a build at hand, its folder as the start.
# It is judged against the limits of muskie_sync_512, at 140 MHz, with the main product's modes.
name = "muskie_sync_512-eco40"
include = ["signoff/muskie_sync_512.limits.toml", "signoff/muskie_sync_512.block.toml", "signoff/muskie_sync.modes.toml", "signoff/muskie_sync_512.power.toml"]

[decks]
extra_rules = false

# Only Metal1 to Metal5 and their vias may change. The layers listed here are the frozen ones, and
# everything below Metal1 is held by base_layers.
[frozen]
start = "$build/start/final.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a revision trial on the derivative muskie_sync_512 of release 4.0 on metal only: one revision bit goes from its tie-low to its tie-high through a spare buffer"

# The four nets that the stage routes for eco/revision_0x51_512.txt: bit 0's net, the idle net of its
# tie-high, the new net to the spare buffer and the tie net that the buffer's input leaves. The new
# net is not in the start's DEF, so the figure reads 3.
[[goal]]
figure = "nets_rerouted"
max = 4

[[goal]]
figure = "cells_added"
max = 0
