# The kit's extra DRC rules and its density rules on the derivative's routed block, in a run of their
# own (make decks DESIGN=designs/muskie_sync_512.json)
name = "muskie_sync_512-decks"
include = ["signoff/muskie_sync_512.limits.toml", "signoff/muskie_sync_512.block.toml", "signoff/muskie_sync.modes.toml", "signoff/muskie_sync_512.power.toml"]

[decks]
extra_rules = true
density = true
