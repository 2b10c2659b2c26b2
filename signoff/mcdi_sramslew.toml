# ----------------------------------------------------------------------------
# mcdi_sramslew.toml: sign-off of the SRAM input slew ECO
# ----------------------------------------------------------------------------

# The ECO adds repeaters and upsizes drivers on the routed layout of release
# 1.1. Supply feeds and the drop goal are those of release 1.1.
include = ["signoff/mcdi_sramslew.common.toml", "signoff/strap_feeds.toml"]

# The lock's 3% is the whole chip's share per rail; the block keeps 1.5%
[[goal]]
figure = "ir_drop_pct"
max    = 1.5

# Release 1.1 as it was signed off, but for the new buffers, the resized
# drivers and the signal wires that reach them. The supply straps and their
# via4 arrays are drawn only on met5 and via4, which are held. Sign-off does
# not count the fill and decap cells that the ECO takes out under each new
# or widened cell, so no exception is needed for them.
[frozen]
start  = "build/straps/6_final.def"
keep   = ["logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]
