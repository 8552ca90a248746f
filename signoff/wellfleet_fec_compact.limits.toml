# Wellfleet-FEC compact derivative: the main block's limits with its own outline.
# Same level, clocks, modes and port prefixes as wellfleet_fec.

include = "signoff/wellfleet_fec.limits.toml"

# Outline: 1:1 on the die at 65% utilization. Release 1.1's synthesized netlist has 431,428 um2 of
# standard cells and 4,802,260 um2 of macros, so the core is 8,051,828 um2 and, with release 1.0's
# margins (20.16 um west and east, 22.68 um south, 60.48 um north), the die is 2,899.4 um a side.
# The bound is a 2,900 um square.
[[goal]]
figure = "die_area_um2"
max = 8410000
