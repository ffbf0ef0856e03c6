# Sign-off of the revision change 0x40 to 0x41 on the layout of release 3.0, by metal alone:
# make eco-signoff ECO=eco/revision_0x41.txt ECO_DEFINES="MUSKIE_REVISION=8'h41"
#   ECO_BENCH_DEFINES="EXPECTED_REVISION=8'h41" ECO_SIGNOFF_CONFIG=signoff/muskie_sync_eco30.toml
#   RELEASE_RECORD=runs/release_record_3.0.toml
# It is judged against the main limits, which release 3.0 is signed off under, at 140 MHz.
name = "muskie_sync-eco30"
include = ["signoff/muskie_sync.limits.toml", "signoff/muskie_sync.block.toml", "signoff/muskie_sync_140mhz.modes.toml", "signoff/muskie_sync.power.toml"]

[decks]
extra_rules = false

# Only Metal1 to Metal5 and their vias may change. The layers listed here are the frozen ones, and
# everything below Metal1 is held by base_layers.
[frozen]
start = "$build/start/final.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a revision change of release 3.0 on metal only: one revision bit goes from its tie-low to its tie-high through a spare buffer"

# The four nets of the change list (eco/revision_0x41.txt), and no other: bit 0's net, the idle
# net of its tie-high, the new net to the spare buffer and the tie net that the buffer's input
# leaves
[[goal]]
figure = "nets_rerouted"
max = 4

[[goal]]
figure = "cells_added"
max = 0
