# Sign-off of the revision change 0x11 to 0x12 on the layout of release 1.1, by metal alone:
# make eco-signoff ECO=eco/NAME.txt ECO_DEFINES="MUSKIE_REVISION=8'h12"
name = "muskie_sync-eco"
include = ["signoff/muskie_sync_r11.limits.toml", "signoff/muskie_sync.block.toml", "signoff/muskie_sync_115mhz.modes.toml", "signoff/muskie_sync_outline1.power.toml"]

[decks]
extra_rules = false

# Only Metal1 to Metal5 and their vias may change. The layers listed here are the frozen ones, and
# everything below Metal1 is held by base_layers.
[frozen]
start = "$build/start/final.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a revision change of release 1.1 on metal only: two revision bits move between their tie cells and one goes through a spare buffer"

# The seven nets of the change list (eco/revision_0x12.txt): bit 0's net and the idle net of its
# tie-low; bit 1's net, the idle net of its tie-high, the new net to the spare buffer and the tie
# net that the buffer's input leaves; and the clock leaf net that ran over the tie-low's pin
[[goal]]
figure = "nets_rerouted"
max = 7

[[goal]]
figure = "cells_added"
max = 0
