# ============================================================================
# picture.tcl   Layout picture of a DEF
# ============================================================================

foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Supply nets are left out, so that cells and macros show through the grid.
save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_FILE)
