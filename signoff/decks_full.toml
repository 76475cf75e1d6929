# =============================================================================
# decks_full.toml  Deck set of the full DRC run on a final layout
# =============================================================================

# The kit's main and extra rules, chosen with -D decks=full and run with
# --only drc and an --out of its own.
[decks]
extra_rules = true
