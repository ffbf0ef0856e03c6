name = "muskie_sync_512"
include = ["signoff/muskie_sync_512.limits.toml", "signoff/muskie_sync_512.block.toml", "signoff/muskie_sync.modes.toml", "signoff/muskie_sync_512.power.toml"]

# As for the main product, the kit's extra rules stay out of the regular run.
[decks]
extra_rules = false
