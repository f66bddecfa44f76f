# Release 2 at 115 MHz, the drop-in grade: the limits of release 1.x unchanged
# and the flood power goal of the low-power respin, all in the included limits
# file, which also holds the power workload and its window.
include = ["signoff/neva_fep2.limits.toml", "signoff/chip_2.toml", "signoff/decks_$decks.toml"]
name = "neva_fep2"
design = "design.json"
patience = 4

# routine: the main DRC rules; full: the extra rules too (signoff/decks_full.toml)
[vars]
decks = "routine"

# One set of constraints for both grades, with the core period as its variable
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "8.6955" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_NS = "8.6955" }

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]
vars = { CORE_PERIOD_NS = "8.6955" }
