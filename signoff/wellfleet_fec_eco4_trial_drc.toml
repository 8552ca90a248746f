# Wellfleet-FEC ECO 4 decap trial: the sign-off's DRC deck on the layout with decaps on every free site
# (signoff run signoff/wellfleet_fec_eco4_trial_drc.toml -D layout=eco4_trial --only drc)

# The main rules alone, as in the release run's sign-off, since rule M1.b is one of them
include = "signoff/wellfleet_fec_eco4.toml"

[decks]
extra_rules = false
