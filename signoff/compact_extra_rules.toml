# The kit's extra DRC rules on the compact derivative's final layout, apart from the sign-off (make
# compact-extra-drc), on a copy of the layout's folder

include = "signoff/wellfleet_fec_compact.toml"

[decks]
extra_rules = true
