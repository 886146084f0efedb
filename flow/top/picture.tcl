# ============================================================================
# picture.tcl   Top picture from a DEF, supply nets hidden
# ============================================================================

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The supply straps cover the whole die, so they are left out to show the
# cells of the spine.
save_image -resolution 0.1 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(IMAGE)
