# The kit's main and extra DRC rules, for a run of the decks alone:
# signoff run signoff/neva_fep2.toml -D decks=full --only drc --out build/signoff/drc_full
[decks]
extra_rules = true
