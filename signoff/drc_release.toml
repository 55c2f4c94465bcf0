# ------------------------------------------------------------------
# drc_release.toml : layout decks as at a release (the default)
# ------------------------------------------------------------------

# Over 10,000 cells a release runs the kit's main DRC rules only. Both
# sign-off configurations include this file unless drc_rules is set to
# "extra" (make drc-extra), which includes drc_extra.toml instead.
[decks]
extra_rules = false
