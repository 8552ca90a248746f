# ECO hooks

# Leave the nets ahead of reset pins as the planned tree drew them. The repair's noise cures would cut
# each long run into short pieces, several levels deeper than the tree may be.
proc skip_noise_cures {} {
  set_signoff_parts -noise_cures 0
}
