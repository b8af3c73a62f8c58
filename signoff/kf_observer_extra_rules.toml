# The DRC with the kit's extra rules, run once on a release's layout:
#   signoff run signoff/kf_observer_extra_rules.toml --only drc --out build/signoff/extra_rules
name = "kf_observer"
include = "signoff/kf_observer_common.toml"

[decks]
extra_rules = true
