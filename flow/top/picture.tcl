# ============================================================================
# picture.tcl   Top picture from a DEF, supply nets hidden
# ============================================================================

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The supply straps cover the whole die, so they are left out to show the
# cells of the spine.
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.1}]
save_image -resolution $resolution -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(IMAGE)
