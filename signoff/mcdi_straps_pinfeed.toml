# ----------------------------------------------------------------------------
# mcdi_straps_pinfeed.toml: the strap ECO fed over its pins
# ----------------------------------------------------------------------------

# The drop with the straps fed over their whole length, as release 1.0 was
# measured, for comparison with the end feed.
include = "signoff/mcdi_straps.common.toml"
