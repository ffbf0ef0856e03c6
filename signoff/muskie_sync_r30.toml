# Sign-off of release 3.0 on its layout rebuilt from its release record (make signoff-3.0), under a name
# and record rows of its own. The block, modes and power files are those of its commit, unpacked into
# the build, and the design file names that commit's RTL and bench.
name = "muskie_sync-r30"
include = ["signoff/muskie_sync.limits.toml", "$build/start_source/signoff/muskie_sync.block.toml", "$build/start_source/signoff/muskie_sync_140mhz.modes.toml", "$build/start_source/signoff/muskie_sync.power.toml"]

# Over 10,000 cells the kit's extra rules take over an hour, so the regular run leaves them out and
# make decks runs them with the density rules.
[decks]
extra_rules = false
