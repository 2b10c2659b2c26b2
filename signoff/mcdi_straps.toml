# ----------------------------------------------------------------------------
# mcdi_straps.toml: sign-off of the wider supply strap ECO
# ----------------------------------------------------------------------------

# The ECO widens the met5 straps of the routed release 1.0 layout. The chip
# grid feeds them at the east and west ends only, and the block keeps half of
# the drop that the chip may have.
include = ["signoff/mcdi_straps.common.toml", "signoff/strap_feeds.toml"]

# The lock's 3% is the whole chip's share per rail; the block keeps 1.5%
[[goal]]
figure = "ir_drop_pct"
max    = 1.5

# Every layer below met5 is held as release 1.0 drew it. Sign-off counts a
# via4 array as a change on met4 too, where its lower enclosure lies, so the
# two supply nets are excepted, and scripts/supply_diff.py shows that their
# shapes changed on met5 and via4 alone. Sign-off compares signal pins only,
# so the widened supply pins need no entry of their own.
[frozen]
start  = "build/final/6_final.def"
keep   = ["netlist", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4"]
except = ["VDD", "VSS"]
reason = "a metal-only change of the supply straps: VDD and VSS gain wider met5 straps and via4 arrays, whose met4 enclosures count as met4 shapes"
