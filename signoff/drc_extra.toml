# ------------------------------------------------------------------
# drc_extra.toml : layout decks with the kit's extra DRC rules
# ------------------------------------------------------------------

# Included in place of drc_release.toml when drc_rules is "extra"
# (make drc-extra). Off by default, as at a release.
[decks]
extra_rules = true
