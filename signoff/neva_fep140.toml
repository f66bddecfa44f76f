# Release 2 at 140 MHz, the fast grade of the same layout: the limits of 2.0
# with the core clock at 140 MHz, in the included limits file. Its design file,
# design_140.json, is written from design.json by scripts/design_grade.py.
include = ["signoff/neva_fep140.limits.toml", "signoff/chip_2.toml", "signoff/decks_$decks.toml"]
name = "neva_fep140"
design = "design_140.json"
patience = 4

# routine: the main DRC rules; full: the extra rules too (signoff/decks_full.toml)
[vars]
decks = "routine"

# One set of constraints for both grades, with the core period as its variable
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "7.1427" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_NS = "7.1427" }

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]
vars = { CORE_PERIOD_NS = "7.1427" }
