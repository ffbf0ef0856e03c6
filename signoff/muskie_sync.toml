include = ["signoff/muskie_sync.limits.toml", "signoff/muskie_sync.block.toml", "signoff/muskie_sync.modes.toml", "signoff/muskie_sync.power.toml"]

# Over 10,000 cells the kit's extra rules take over an hour, so the regular run leaves them out and
# signoff/muskie_sync_decks.toml runs them with the density rules (make decks).
[decks]
extra_rules = false
