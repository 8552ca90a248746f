# Wellfleet-FEC revision 2 full DRC: the kit's extra rules on the final GDS (make full-drc-rev2)

# The name and files stay those of revision 2's configuration, because an included file's entries can't be
# replaced. The run goes into its own folder, so it reads the very GDS that revision 2's sign-off reads.
include = "signoff/wellfleet_fec_rev2.toml"

[decks]
extra_rules = true
