# Routine runs: the kit's main DRC rules. Over 10,000 cells a release run
# leaves out the extra rules as well, which take most of the deck time on
# this die.
[decks]
extra_rules = false
