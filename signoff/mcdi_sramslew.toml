# ----------------------------------------------------------------------------
# mcdi_sramslew.toml: sign-off of the product, the slew stage's layout
# ----------------------------------------------------------------------------

# The product's layout: the SRAM input slew stage and its timing repair on
# the strap stage's layout. Supply feeds and the drop goal are the strap
# stage's.
include = ["signoff/mcdi_sramslew.common.toml", "signoff/strap_feeds.toml"]

# The lock's 3% is the whole chip's share per rail; the block keeps 1.5%
[[goal]]
figure = "ir_drop_pct"
max    = 1.5
