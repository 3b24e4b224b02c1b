# ============================================================================
# picture.tcl   Layout picture of a DEF
# ============================================================================

foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Supply nets are left out, so that cells and macros show through the grid.
# A routed layout is drawn with its clock nets alone, because its signal
# wires would cover everything else.
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
if {[info exists ::env(PICTURE_CLOCK_ONLY)] && $::env(PICTURE_CLOCK_ONLY)} {
    lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock true}
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_FILE)
