# The kit's extra DRC rules and its density rules on the routed block, in a run of their own
# (make decks), since together they take over an hour
name = "muskie_sync-decks"
include = ["signoff/muskie_sync.limits.toml", "signoff/muskie_sync.block.toml", "signoff/muskie_sync.modes.toml", "signoff/muskie_sync.power.toml"]

[decks]
extra_rules = true
density = true
