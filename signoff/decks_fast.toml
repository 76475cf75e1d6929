# =============================================================================
# decks_fast.toml  Deck set of every sign-off run
# =============================================================================

# The kit's extra rules run on one core for over an hour at this die size;
# a release of over 10,000 cells leaves them out as well. They run once on
# each revision's final layout with -D decks=full.
[decks]
extra_rules = false
