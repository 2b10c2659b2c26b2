# ----------------------------------------------------------------------------
# mcdi_endfeed.toml: release 1.0 layout fed at its strap ends
# ----------------------------------------------------------------------------

# Sign-off of the release 1.0 layout with each supply net fed only at the
# east and west ends of its met5 straps, where the chip grid can reach them.
include = ["signoff/mcdi.toml", "signoff/strap_feeds.toml"]
