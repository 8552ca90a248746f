# Wellfleet-FEC compact derivative ECO 4 full DRC: the kit's extra rules on the final GDS
# (make full-drc-compact-eco4)

# The name and files stay those of the derivative's ECO 4 configuration, because an included file's
# entries can't be replaced. The run goes into its own folder, so it reads the very GDS that the ECO's
# sign-off reads.
include = "signoff/wellfleet_fec_compact_eco4.toml"

[decks]
extra_rules = true
