include = "signoff/kf_observer_common.toml"

# DECKS
# The extra rules run on one core each and take over an hour at this size; a release of
# over 10,000 cells leaves them out too. signoff/kf_observer_extra_rules.toml runs them.
[decks]
extra_rules = false
